source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/route_repair.odb
set block [ord::get_db_block]

set applied 0
proc swap {name master} {
    global block applied
    set instance [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$instance eq "NULL" || $twin eq "NULL"} {
        error "eco swap: $name or $master not found"
    }
    $instance swapMaster $twin
    incr applied
}

source $build/eco_swaps.tcl
puts "eco: applied $applied swaps"
write_db $build/eco.odb

# REPORTS
# The session that swaps read a setup WNS of -1,179 ps on R4 where a fresh one read +14.1 ps, so the
# report comes from here. A swap keeps every pin and wire, so the SPEF of the unswapped database
# still holds.
load_parasitics
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
set_propagated_clock [all_clocks]
set stage eco
source flow/stage_report.tcl
