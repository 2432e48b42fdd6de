source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/clock_repair.odb
load_parasitics
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

# ROUTING LAYERS
# Signals use M2 to M7 and the clock M4 to M7. The reserved M7 tracks are obstructions already, so M7
# needs no extra adjustment for them. With the kit's 0.25 on every layer the route overflowed by up to
# four tracks at the 1,060 tag macro pins of the lookup channel, at 19% usage overall. M2 keeps 0.25
# for pin access and the layers above take 0.10, which routed with no overflow.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 0] 0.25
set_global_routing_layer_adjustment M3-[lindex $signal_layers end] 0.10

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS
# The port budgets count from the mean clock arrival, here on the routed estimate of the tree.
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
free_test_controls
set_propagated_clock [all_clocks]

# TIMING REPAIR
global_route -start_incremental
repair_design -slew_margin 20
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
