source flow/setup.tcl
load_libraries
read_db $build/global_route.odb
# Detailed routing alone runs at twelve threads, fixed so that runs repeat.
set_thread_count 12

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers end]
detailed_route -output_drc $build/detailed_route_drc.rpt -droute_end_iter 64 -verbose 1 -save_guide_updates
check_antennas -report_file $build/detailed_route_antenna.rpt
write_db $build/detailed_route.odb
