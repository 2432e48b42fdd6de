source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/detailed_route.odb
load_parasitics
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/detailed_route.spef
}
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
free_test_controls
set_propagated_clock [all_clocks]
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]

proc report_slack {label} {
    puts [format "route repair %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at SS, %.1f ps at FF" $label \
        [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ss -min] \
        [worst_slack -corner ff -min]]
    report_check_types -max_slew -violators
}
report_slack extracted

# SNAPSHOT
# Each net's pins and each cell's master and place are kept, so that afterwards only the nets that
# repair touched lose their wires.
proc net_pins {net} {
    set pins {}
    foreach terminal [$net getITerms] {
        lappend pins [[$terminal getInst] getName]/[[$terminal getMTerm] getName]
    }
    foreach terminal [$net getBTerms] {
        lappend pins [$terminal getName]
    }
    return [lsort $pins]
}

set net_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_before [$net getName] [net_pins $net]
}
set cell_before [dict create]
foreach instance [$block getInsts] {
    dict set cell_before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}

# ROUTING LAYERS
# The same layers and adjustments as the global route, for the nets that repair opens again.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 0] 0.25
set_global_routing_layer_adjustment M3-[lindex $signal_layers end] 0.10

# REPAIR
# Slew, setup and hold are repaired on the extracted wires. A net that repair creates or changes
# has no extraction yet and is taken as a wire of no length until the next stage extracts again.
# The margins are 0, since extraction leaves no estimate to cover, and every added cell risks the
# routed neighbours below.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0

# LEGALIZATION
# Cells that repair neither added nor resized are locked, so that only the new and resized ones
# move and the routed wires of the rest stay valid.
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $cell_before $name]} continue
    if {[lindex [dict get $cell_before $name] 0] ne [[$instance getMaster] getName]} continue
    if {[$instance getPlacementStatus] ne "PLACED"} continue
    $instance setPlacementStatus LOCKED
    lappend locked $instance
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

# DIRTY NETS
set dirty {}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach 1000
set changed_rows {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] {*}[$instance getLocation]]
    if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq $now} continue
    foreach terminal [$instance getITerms] {
        set net [$terminal getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
    set box [$instance getBBox]
    dict lappend changed_rows [expr {[$box yMin] / $row_height}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}

# NEIGHBOURS
# A new or moved cell can take the access points of the pins beside it, and the router then stops
# with DRT-1231 on a net that repair never touched. The nets of every cell within a micron of a
# changed cell in its row or the rows next to it lose their wires too, clock nets aside, and are
# routed again along their guides.
set neighbours 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set near 0
    foreach nearby_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $changed_rows $nearby_row]} continue
        foreach span [dict get $changed_rows $nearby_row] {
            if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
                set near 1
                break
            }
        }
        if {$near} break
    }
    if {!$near} continue
    incr neighbours
    foreach terminal [$instance getITerms] {
        set net [$terminal getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set dirty [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route repair: [llength $locked] cells locked, $neighbours cells beside changed ones, [dict size $dirty] nets to route again"

# ROUTE AGAIN
global_route -end_incremental -congestion_report_file $build/route_repair_congestion.rpt
global_connect
check_supplies
# Where the router still finds a pin without access, that pin's net loses its wires and the route
# runs again, up to twice.
set_thread_count 8
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $build/route_repair_drc.rpt -droute_end_iter 64 -verbose 1 \
        -save_guide_updates} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt > 2 || ![llength $pins]} {
        error "route repair: detailed route failed: $message"
    }
    foreach {line pin} $pins {
        # the router prints the name with its brackets escaped
        set slash [string last / $pin]
        set instance_name [string range $pin 0 [expr {$slash - 1}]]
        set instance [$block findInst $instance_name]
        if {$instance eq "NULL"} {
            set instance [$block findInst [string map {\\ {}} $instance_name]]
        }
        if {$instance eq "NULL"} {
            error "route repair: pin $pin of DRT-1231 not found"
        }
        set net [[$instance findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "route repair: attempt $attempt stopped at $pin, net [$net getName] routed again"
    }
}
check_antennas -report_file $build/route_repair_antenna.rpt
set_thread_count 4

# REPORTS
report_slack "repaired, estimated on changed nets"
write_db $build/route_repair.odb
