source flow/setup.tcl
load_libraries
read_db $build/floorplan.odb
read_constraints flow/constraints/uoc_func.sdc
load_parasitics
check_constraints
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

# GLOBAL PLACEMENT
# The cells take under a third of the core that the macros leave free, so the target density
# keeps them clustered instead of spread over the whole core.
global_placement -timing_driven -density 0.60
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# On the extracted wires of layout R3, sign-off found slews up to 0.384 ns where the estimates had
# stayed under the 0.32 ns limit, so every repair here and after aims 20% under it.
repair_design -slew_margin 20
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
write_db $build/place.odb
