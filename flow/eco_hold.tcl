source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $::env(ECO_DATABASE)
load_parasitics
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_$mode.sdc
set_propagated_clock [all_clocks]

# HOLD INSIDE THE BLOCK
# Paths from input ports and to output ports keep the budgets of the constraints, so they are left
# out here. Every other path, register or macro to register or macro, needs the margin at FF.
set hold_margin 6.0
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

set paths [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
set endpoints {}
foreach path $paths {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}

# SETUP OF THE SAME ENDPOINTS
# A delay cell in front of an endpoint takes its setup slack at SS too.
set file [open $::env(ECO_LIST) w]
set worst 1e9
foreach entry $endpoints {
    lassign $entry pin hold start
    set late [find_timing_paths -path_delay max -corner ss -to [get_pins $pin] -group_path_count 1]
    set setup [expr {[llength $late] ? [get_property [lindex $late 0] slack] : 1e9}]
    puts $file [format "%s %.2f %.2f %s" $pin $hold $setup $start]
    set worst [expr {min($worst, $hold)}]
}
close $file
set all [find_timing_paths -path_delay min -corner ff -group_path_count 1]
puts [format "eco hold %s: %d endpoints under %.1f ps at FF inside the block, worst %s ps, worst hold of the mode %.2f ps" \
    $mode [llength $endpoints] $hold_margin [expr {[llength $endpoints] ? [format %.2f $worst] : "none"}] \
    [expr {[llength $all] ? [get_property [lindex $all 0] slack] : 1e9}]]
