# CLOCK TREE REPORT
# Latencies are the arrival of the rising edge at each sink, late at SS and early at FF, so the spread
# of each column is the global skew of that corner.
set clock_summary [open $build/clock_tree.summary w]

proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "min %.1f max %.1f mean %.1f skew %.1f" $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

foreach clock {clk ring_clk} {
    set late {flops {} macros {}}
    set early {flops {} macros {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macros" : "flops"}]
        set rise_late [get_property $pin arrival_max_rise]
        set rise_early [get_property $pin arrival_min_rise]
        if {$rise_late eq "" || $rise_early eq ""} {
            error "clock pin [get_full_name $pin] has no arrival"
        }
        dict lappend late $kind $rise_late
        dict lappend early $kind $rise_early
    }
    foreach kind {flops macros} {
        set count [llength [dict get $late $kind]]
        if {!$count} continue
        puts $clock_summary "$clock $kind $count: late [spread [dict get $late $kind]] ps; early [spread [dict get $early $kind]] ps"
    }
}

set tree_buffers 0
foreach instance [[ord::get_db_block] getInsts] {
    set output [$instance findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] eq "CLOCK" && [regexp {^BUF|^INV} [[$instance getMaster] getName]]} {
        incr tree_buffers
    }
}
puts $clock_summary "clock tree buffers: $tree_buffers"
close $clock_summary
puts [exec cat $build/clock_tree.summary]
