source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/clock_repair.odb
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
free_test_controls
set_propagated_clock [all_clocks]
load_parasitics
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

# ROUTING LAYERS
# Signals use M2 to M7 and the clock M4 to M7. The reserved M7 tracks are obstructions already, so M7
# needs no extra adjustment.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers end]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# The two tag macros bring 1,060 pins to the lookup channel, and the tag data fans out south and east
# of it. The first global route overflowed there only, by at most four tracks a cell, at 22% usage
# overall. The derating for pin access is therefore lifted over the channel and 12 um around it.
set block [ord::get_db_block]
set tags {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "fakeram7_64x256"} {
        lappend tags [$instance getBBox]
    }
}
if {[llength $tags] != 2} {
    error "expected two tag macros, found [llength $tags]"
}
set margin 12000
set left [expr {min([[lindex $tags 0] xMax], [[lindex $tags 1] xMax]) - $margin}]
set right [expr {max([[lindex $tags 0] xMin], [[lindex $tags 1] xMin]) + $margin}]
set bottom [expr {min([[lindex $tags 0] yMin], [[lindex $tags 1] yMin]) - 2 * $margin}]
set top [expr {max([[lindex $tags 0] yMax], [[lindex $tags 1] yMax])}]
set region [lmap value [list $left $bottom $right $top] {expr {$value / 1000.0}}]
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.05
}
puts "lookup channel region: $region"

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_incremental_congestion.rpt
global_connect
check_placement -verbose
check_supplies

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so the check finds nothing
# to repair. It runs anyway, so that a later kit change shows here.
check_antennas -report_file $build/global_route_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
set stage global_route
source flow/stage_report.tcl
write_db $build/global_route.odb
