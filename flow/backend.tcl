# TEST CONTROLS
# Sign-off holds scan_en and the BIST select by case analysis in each mode. The flow repairs all three
# modes in one session, so it frees both after reading the functional constraints and then sees the
# shift paths and the BIST collar paths too. The two controls are constant in every mode, so the
# paths that start at them are not timed here. Sign-off times scan_en in shift mode, where it is 1.
proc free_test_controls {} {
    set select [get_cells -quiet {bist_select$* u_bist_controller.bist_select$*}]
    if {[llength $select] != 1} {
        error "BIST select register not found"
    }
    set select_pin [get_pins -of_objects $select -filter "direction == output"]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis $select_pin
    set_false_path -from [get_ports scan_en]
    set_false_path -through $select_pin
}
