source flow/setup.tcl
read_db $build/detailed_route.odb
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
