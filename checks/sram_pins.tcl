set margin 30.0
set database $::env(CHECKS_DATABASE)
set spef [expr {[info exists ::env(CHECKS_SPEF)] ? $::env(CHECKS_SPEF) : ""}]
set report $::env(CHECKS_REPORT)

proc verdict {text} {
    puts "check-sram-pins: $text"
    exit [expr {[string match PASS* $text] ? 0 : 1}]
}

foreach file [list $database $spef] {
    if {$file ne "" && ![file exists $file]} {
        verdict "FAIL cannot run: $file not found"
    }
}

# DESIGN AND PARASITICS
source flow/setup.tcl
load_libraries
set_thread_count 2
read_db $database
# CLOCKS
# A routed database is timed as the flow times it after the clock tree, with propagated clocks, so
# each macro's own clock buffer and the derate on the clock paths count, and the port budgets take
# the mean clock arrival. The placed stand-in has no tree, so its clocks stay ideal.
if {$spef ne ""} {
    read_spef -corner ss $spef
    set ::clock_tree_built 1
    read_constraints flow/constraints/uoc_func.sdc
    set_propagated_clock [all_clocks]
    set parasitics "extracted $spef, propagated clocks"
} else {
    read_constraints flow/constraints/uoc_func.sdc
    load_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}

# A test case may damage the timing here, to show that the check fails on it.
if {[info exists ::env(CHECKS_CASE)]} {
    source $::env(CHECKS_CASE)
}

# MACRO PINS
set block [ord::get_db_block]
set inputs {}
set outputs {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {$master ni $macro_masters} continue
    foreach terminal [$instance getITerms] {
        set mterm [$terminal getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
        set name [$instance getName]/[$mterm getName]
        if {[$terminal isOutputSignal]} {
            lappend outputs $name
        } else {
            lappend inputs $name
        }
    }
}
if {![llength $inputs] || ![llength $outputs]} {
    verdict "FAIL cannot run: no macro pin found in $database"
}

# SLACK BY PIN
# Each input pin is an endpoint, so one search returns its worst path at SS. A path out of a macro
# starts at the macro's clock pin, so an output pin needs a search of its own, which takes about 0.15 s.
# The slack of a pin over both corners is never above its slack at SS, so only the output pins whose
# slack over both corners is under the margin, and the ten lowest, are searched at SS.
proc path_slack {path} {
    if {![llength $path]} {
        return ""
    }
    set slack [get_property [lindex $path 0] slack]
    return [expr {$slack eq "INF" || $slack > 1e29 ? "" : $slack}]
}

set slack_of {}
foreach path [find_timing_paths -path_delay max -corner ss -to [get_pins $inputs] -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $inputs]}] -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [path_slack [list $path]]
    if {$slack ne "" && (![dict exists $slack_of $pin] || $slack < [dict get $slack_of $pin])} {
        dict set slack_of $pin $slack
    }
}
set bounds {}
foreach pin $outputs {
    set bound [get_property [get_pins $pin] slack_max]
    lappend bounds [list $pin [expr {$bound eq "INF" ? 1e30 : $bound}]]
}
set searched 0
foreach entry [lsort -real -index 1 $bounds] {
    lassign $entry pin bound
    if {$bound >= $margin && $searched >= 10} {
        dict set slack_of $pin [expr {$bound > 1e29 ? "" : "at least $bound"}]
        continue
    }
    set slack [path_slack [find_timing_paths -path_delay max -corner ss -through [get_pins $pin]]]
    if {$slack ne ""} {
        dict set slack_of $pin $slack
        if {$slack < $bound - 0.01} {
            verdict "FAIL cannot run: $pin has $slack ps at SS, below its slack of $bound ps over both corners"
        }
    }
    incr searched
}

# WORST AND COUNT
set file [open $report w]
puts $file [format "%-60s %-4s %10s" pin side "slack ps"]
set under 0
set untimed {}
set worst [dict create into {"" inf} out {"" inf}]
foreach {side pins} [list into $inputs out $outputs] {
    foreach pin $pins {
        set slack [expr {[dict exists $slack_of $pin] ? [dict get $slack_of $pin] : ""}]
        if {$slack eq ""} {
            lappend untimed $pin
            puts $file [format "%-60s %-4s %10s" $pin $side untimed]
        } elseif {[string match "at least*" $slack]} {
            puts $file [format "%-60s %-4s %10s" $pin $side ">= [format %.1f [lindex $slack 2]]"]
        } else {
            puts $file [format "%-60s %-4s %10.1f" $pin $side $slack]
            if {$slack < $margin} {
                incr under
            }
            if {$slack < [lindex [dict get $worst $side] 1]} {
                dict set worst $side [list $pin $slack]
            }
        }
    }
}
close $file

lassign [dict get $worst into] into_pin into_slack
lassign [dict get $worst out] out_pin out_slack
if {$into_pin eq "" || $out_pin eq ""} {
    verdict "FAIL cannot run: no timed path into or out of the macros"
}
set total [expr {[llength $inputs] + [llength $outputs]}]
set summary [format "into %.1f ps at %s, out of %.1f ps at %s, %d of %d pins under %.0f ps, %d untimed (%s, %s)" \
    $into_slack $into_pin $out_slack $out_pin $under $total $margin [llength $untimed] $database $parasitics]
if {$under == 0} {
    verdict "PASS $summary"
}
verdict "FAIL $summary"
