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
# The setup margin is 0, since extraction leaves no estimate to cover, and every added cell risks
# the routed neighbours below. Hold keeps 6 ps inside the block, the margin that flat timing at the
# top takes from a block.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 6

# SLEW AT EACH CORNER
# repair_design judges a net that it changes without wires, and R6 kept a placement buffer, a BUFx10
# with 62 loads, at 0.326 ns at FF on the extracted wires. Each net with a pin over 0.30 ns at either
# corner gives the half of its loads farthest from the driver to a new buffer at their centre.
set slew_guard 300.0
set_max_transition $slew_guard [current_design]
set split_nets {}
foreach corner [dict keys $corners] {
    with_output_to_variable report "report_check_types -max_slew -violators -corner $corner"
    foreach line [split $report \n] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            dict set split_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
foreach name [dict keys $split_nets] {
    set net [$block findNet $name]
    set driver NULL
    set loads {}
    foreach terminal [$net getITerms] {
        if {[$terminal isOutputSignal]} {
            set driver [$terminal getInst]
        } else {
            lappend loads $terminal
        }
    }
    if {$driver eq "NULL" || [llength $loads] < 4} {
        puts "route repair slew: $name has no cell driver or under 4 loads, left as it is"
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distances {}
    foreach terminal $loads {
        lassign [[$terminal getInst] getLocation] x y
        lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $terminal $x $y]
    }
    set far [lrange [lsort -integer -index 0 $distances] [expr {[llength $distances] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry distance terminal x y
        lappend pins [get_pins [[$terminal getInst] getName]/[[$terminal getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {double($sum_x) / [llength $far] / $dbu}]
    set centre_y [expr {double($sum_y) / [llength $far] / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $centre_x $centre_y] \
        -buffer_name slew_split -net_name slew_split_net
    puts [format "route repair slew: %s, %d loads, %d moved to a BUFx6f at (%.1f, %.1f)" $name \
        [llength $loads] [llength $pins] $centre_x $centre_y]
    incr split_buffers
}
puts "route repair slew: [dict size $split_nets] nets over $slew_guard ps, $split_buffers split"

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
puts "route repair: [llength $locked] cells locked, [dict size $dirty] nets with new guides"

# ROUTE AGAIN
global_route -end_incremental -congestion_report_file $build/route_repair_congestion.rpt
global_connect
check_supplies
# The incremental route of R3 and of R4 stopped with DRT-1231 on the scan enable pin of a line
# builder flop that repair had not touched, and R3's retry with that net destroyed did not converge.
# Every signal wire is therefore destroyed and the whole block routed again along its guides, as
# the detailed route stage routed it, which converged there.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_thread_count 12
detailed_route -output_drc $build/route_repair_drc.rpt -droute_end_iter 64 -verbose 1 -save_guide_updates
check_antennas -report_file $build/route_repair_antenna.rpt
set_thread_count 4

# REPORTS
report_slack "repaired, estimated on changed nets"
write_db $build/route_repair.odb
