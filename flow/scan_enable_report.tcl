source flow/setup.tcl
source flow/backend.tcl
set database [expr {[info exists ::env(SCAN_ENABLE_DATABASE)] ? $::env(SCAN_ENABLE_DATABASE) : "$build/scan.odb"}]
set report [expr {[info exists ::env(SCAN_ENABLE_REPORT)] ? $::env(SCAN_ENABLE_REPORT) : "$build/scan_enable.rpt"}]
load_libraries
read_db $database
read_constraints flow/constraints/uoc_func.sdc
load_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# The functional constraints hold scan_en at 0. Freed without the flow's false path, it is timed
# against clk into every load, which gives each load's arrival and slew at each corner.
unset_case_analysis [get_ports scan_en]

# TREE AND LOADS
# The net is followed from the port through every buffer, level by level.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set levels {}
set loads {}
set nets [get_nets scan_en]
while {[llength $nets]} {
    set masters {}
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
            dict incr masters $master
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend loads $pin
        }
    }
    if {[dict size $masters]} {
        lappend levels $masters
    }
    set nets $next
}
set enable_pins 0
set other_pins {}
set is_load {}
foreach pin $loads {
    dict set is_load [get_full_name $pin] 1
    if {[get_property $pin lib_pin_name] eq "SE" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr enable_pins
    } else {
        lappend other_pins [get_full_name $pin]
    }
}

# ARRIVAL AND SLEW
proc load_slew {point corner} {
    set vertex [lindex [[$point pin] vertices] 0]
    set edge [string map {^ rise v fall} [$point edge]]
    return [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3]
}

# The insertion delay runs from the port to the latest load, late at each corner.
set rows {}
foreach corner [dict keys $corners] {
    set paths [find_timing_paths -from [get_ports scan_en] -through $loads -corner $corner -path_delay max \
        -group_path_count [expr {2 * [llength $loads]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set latest ""
    set earliest ""
    set worst_slew 0.0
    set reached 0
    foreach path $paths {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set load_point ""
        foreach point $points {
            if {[dict exists $is_load [get_full_name [get_property $point pin]]]} {
                set load_point $point
                break
            }
        }
        if {$load_point eq ""} continue
        incr reached
        set pin [get_full_name [get_property $load_point pin]]
        set delay [expr {[get_property $load_point arrival] - $start}]
        set slew [load_slew $load_point $corner]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$latest eq "" || $delay > [lindex $latest 1]} {
            set latest [list $pin $delay $slew]
        }
        if {$earliest eq "" || $delay < $earliest} {
            set earliest $delay
        }
    }
    if {$reached != [llength $loads]} {
        error "scan enable report: $reached of [llength $loads] loads timed at $corner"
    }
    lappend rows [list $corner {*}$latest $earliest $worst_slew]
}

# REPORT
set file [open $report w]
puts $file [format "scan_en from the port at (%.2f, %.2f) um, %s" [expr {[$port_box xMin] / $micron}] [expr {[$port_box yMin] / $micron}] $database]
puts $file "loads: $enable_pins scan flop SE pins, [llength $other_pins] other pins[expr {[llength $other_pins] ? " ([join $other_pins {, }])" : ""}]"
set level 0
foreach masters $levels {
    incr level
    set text {}
    dict for {master count} $masters {
        lappend text "$count $master"
    }
    puts $file "buffers at depth $level from the port: [join $text {, }]"
}
puts $file [format "%-6s %14s %14s %14s %16s  %s" corner "insertion ps" "slew there ps" "earliest ps" "worst slew ps" "latest load"]
foreach row $rows {
    lassign $row corner pin delay slew earliest worst_slew
    puts $file [format "%-6s %14.1f %14.1f %14.1f %16.1f  %s" $corner $delay $slew $earliest $worst_slew $pin]
}
close $file
puts [exec cat $report]
