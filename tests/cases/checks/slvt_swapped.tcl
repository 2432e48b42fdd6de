# Every RVT logic cell that has an SLVT twin takes it, as a leakage-blind repair would.
set database_handle [ord::get_db]
set swapped 0
foreach instance [$block getInsts] {
    set name [[$instance getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF)} $name]} continue
    set twin [$database_handle findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $instance swapMaster $twin
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
