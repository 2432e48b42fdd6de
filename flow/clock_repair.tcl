source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/clock.odb
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now. The
# constraints are read after the wire estimate, so that the arrival includes the tree's wires.
load_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
free_test_controls
set_propagated_clock [all_clocks]
source flow/clock_report.tcl

# TIMING REPAIR
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set stage clock_repair
source flow/stage_report.tcl
write_db $build/clock_repair.odb
