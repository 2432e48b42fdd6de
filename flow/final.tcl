source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/eco.odb

# FILL
# Every row gap gets a decap where one fits and a filler cell elsewhere, so that the wells and rails
# run unbroken from tap to tap.
# Each flavour's rows take fill of their own implant, so every flavour's masters are given.
set fill_masters {}
foreach flavour $threshold_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# PARASITICS AND TIMING
load_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/final.spef
}
# The constraints follow the SPEF, as in the ECO stage, so the port budgets match sign-off's.
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
set_propagated_clock [all_clocks]
set stage final
source flow/stage_report.tcl
write_sdc -no_timestamp $build/final.sdc
