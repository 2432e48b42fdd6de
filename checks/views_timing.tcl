set views $::env(CHECKS_VIEWS)
set mode $::env(CHECKS_VIEWS_MODE)
set corner $::env(CHECKS_VIEWS_CORNER)
set spef $::env(CHECKS_VIEWS_SPEF)
set work $::env(CHECKS_VIEWS_WORK)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set constraints $views/uoc_${mode}_$corner.sdc

foreach file [list $views/uoc.v $spef $constraints] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing or empty view $file"
    }
}

# LIBRARIES
# As sign-off reads them: the first file of each group at the corner in RVT, LVT and SLVT, then the
# macros' typical views.
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {![llength $files]} {
            error "no $group $flavour Liberty at $corner in $kit"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro $::env(CHECKS_VIEWS_MACROS) {
    read_liberty $kit/$macro.lib
}

# NETLIST
read_verilog $views/uoc.v
link_design uoc
set unbound 0
foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        incr unbound
    }
}
if {$unbound} {
    error "$unbound instances of $views/uoc.v have no Liberty cell"
}
puts "netlist: [llength [sta::network_leaf_instances]] instances, each with its Liberty cell"

# CONSTRAINTS
# A name that matches nothing is only a warning, so the read is captured and any such warning fails.
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error "$constraints: $message"
}
set unmatched [regexp -all -line -nocase {warning.*not found} $log]
if {$unmatched} {
    error "$constraints: $unmatched names match nothing"
}

# Sign-off also times recovery, removal and clock gating. These are settings of the timer, not of the SDC.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# Every driver with a load must be annotated, since a net left out would be timed without its wire. The
# tree's dummy loads drive no net and have nothing to annotate.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> count listed partial]} {
    puts -nonewline $annotation
    error "cannot read report_parasitic_annotation"
}
set listed [split [string trim $listed] \n]
if {[llength $listed] != $count} {
    error "report_parasitic_annotation counts $count unannotated drivers and lists [llength $listed]"
}
set unloaded 0
set unannotated {}
foreach name $listed {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend unannotated $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
puts "parasitics: $unloaded unannotated drivers without a load, [llength $unannotated] with one, $partial partly annotated"
if {[llength $unannotated] || $partial} {
    error "$spef leaves [llength $unannotated] loaded drivers unannotated, such as [lindex $unannotated 0], and $partial partly"
}

# TIMING
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 > $work/${mode}_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 4 > $work/${mode}_${corner}_hold.rpt
puts [format "view %s %s: setup %.6f ns, hold %.6f ns" $mode $corner $setup $hold]

# CONSTRAINTS AS READ
# Written as sign-off writes its own, in ns, so that the two compare line by line.
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $work/${mode}_${corner}_read.sdc
puts "constraints: written to $work/${mode}_${corner}_read.sdc"
