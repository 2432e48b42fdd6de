source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/route_repair.odb
load_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The extraction annotates no corner by itself. The kit has one set of rules, so both corners read
# the same SPEF.
write_spef $build/eco.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/eco.spef
}
# Sign-off counts the port budgets from the mean clock arrival on the extracted wires, so the
# constraints are read only once the SPEF is in.
set ::clock_tree_built 1
read_constraints flow/constraints/uoc_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set sram_margin 30.0
set eco_margin 8.0
set hold_guard 25.0
set rounds 6

# SRAM PIN PATHS
# The paths into and out of the macros need 30 ps at SS. The last of them, and any setup miss on
# the extracted wires, are mended by swapping their cells to the SLVT flavour of the
# same size, which keeps every footprint and pin, so the routed wires stay as they are.
set macro_inputs {}
set macro_outputs {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach terminal [$instance getITerms] {
        set term [$terminal getMTerm]
        if {[$term getSigType] ne "SIGNAL" || [$term getName] eq "clk"} continue
        set pin [get_pins [$instance getName]/[$term getName]]
        if {[$terminal isOutputSignal]} {
            lappend macro_outputs $pin
        } else {
            lappend macro_inputs $pin
        }
    }
}

proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Path objects live only until the next search, so each search's cells are collected at once.
proc path_cells {paths} {
    set instances {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} {
                lappend instances [get_cells -of_objects $pin]
            }
        }
    }
    return $instances
}

proc short_path_cells {} {
    global macro_inputs macro_outputs sram_margin eco_margin
    set limit [expr {$sram_margin + $eco_margin}]
    set into [find_timing_paths -path_delay max -corner ss -to $macro_inputs -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $limit]
    set count [llength $into]
    set instances [path_cells $into]
    set out_of [find_timing_paths -path_delay max -corner ss -through $macro_outputs -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $limit]
    incr count [llength $out_of]
    lappend instances {*}[path_cells $out_of]
    # setup misses
    set late [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $eco_margin]
    incr count [llength $late]
    lappend instances {*}[path_cells $late]
    return [list $count [lsort -unique $instances]]
}

# SLEW
# The fast corner's Liberty gives many inputs more capacitance than the slow one, so a driver that the
# route repair sized against the slow corner can pass 0.32 ns at FF alone. R6 had a BUFx10 with 62
# loads at 0.326 ns there. Each driver of a pin over the guard at any corner takes its SLVT twin, which
# keeps the footprint and the routed wires. The drivers are found before any swap, since after a swap this
# session's timing no longer sees the wires, and swapped after the setup rounds.
set slew_guard 300.0
set_max_transition $slew_guard [current_design]
set drivers {}
foreach corner [dict keys $corners] {
    with_output_to_variable report "report_check_types -max_slew -violators -corner $corner"
    foreach line [split $report \n] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
                lappend drivers [get_cells -of_objects $driver]
            }
        }
    }
}
set slew_drivers [lsort -unique $drivers]

# HOLD INSIDE THE BLOCK
# Route repair aims 6 ps of hold over the estimate of the nets it changed, and a few paths come out
# of extraction just under it. Each path inside the block under the margin and a guard gives one cell
# its RVT twin of the same size, the slowest flavour, which keeps the footprint and the routed wires.
# The cell is the one on the path, launching flop included, with the most setup slack at SS, and it
# must keep the SRAM margin and the ECO margin there. The paths are found before any swap, as the
# slew drivers are, and their cells have too little hold for the setup rounds to swap them back.
set hold_margin 6.0
set hold_target [expr {$hold_margin + 2.0}]
set hold_swaps {}
set hold_paths {}
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $hold_target] {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
        continue
    }
    set outputs {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend outputs [get_full_name $pin]
        }
    }
    lappend hold_paths $outputs
}
foreach outputs $hold_paths {
    set best ""
    set best_setup 0.0
    foreach name $outputs {
        set pin [get_pins $name]
        set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$instance getMaster] isBlock]} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$instance getMaster] getName] -> base]} continue
        set setup [get_property $pin slack_max]
        if {$setup > $best_setup} {
            set best [list [$instance getName] ${base}_ASAP7_75t_R]
            set best_setup $setup
        }
    }
    if {$best ne "" && $best_setup > $sram_margin + $eco_margin} {
        dict set hold_swaps {*}$best
    }
}

set swapped 0
set swaps {}
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [short_path_cells] count instances
    if {!$count} break
    # A faster cell shortens the hold side too, and the hold buffers in front of the macros lie on
    # these paths. A cell whose output has less than the guard of hold slack keeps its flavour.
    set changed 0
    set kept 0
    foreach cell $instances {
        set instance [sta::sta_to_db_inst $cell]
        if {[[$instance getMaster] isBlock]} continue
        set twin [slvt_twin [$instance getMaster]]
        if {$twin eq "NULL"} continue
        set hold [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_min]
        if {$hold < $hold_guard} {
            incr kept
            continue
        }
        $instance swapMaster $twin
        lappend swaps [list swap [$instance getName] [$twin getName]]
        incr changed
    }
    incr swapped $changed
    puts [format "eco round %d: %d paths under %.0f ps or late, %d cells swapped to SLVT, %d kept for hold" $round $count \
        [expr {$sram_margin + $eco_margin}] $changed $kept]
    if {!$changed} break
}
puts "eco: $swapped cells swapped"

set slew_swaps 0
foreach cell $slew_drivers {
    set instance [sta::sta_to_db_inst $cell]
    set twin [slvt_twin [$instance getMaster]]
    if {$twin eq "NULL"} continue
    $instance swapMaster $twin
    lappend swaps [list swap [$instance getName] [$twin getName]]
    incr slew_swaps
}
puts "eco slew: [llength $slew_drivers] drivers of pins over $slew_guard ps, $slew_swaps swapped to SLVT"

set slowed 0
dict for {name master} $hold_swaps {
    set instance [$block findInst $name]
    $instance swapMaster [[ord::get_db] findMaster $master]
    lappend swaps [list swap $name $master]
    incr slowed
}
puts [format "eco hold: %d paths inside the block under %.1f ps at FF, %d cells swapped to RVT" [llength $hold_paths] \
    $hold_target $slowed]


# SWAP LIST
# Extraction drops the router's patches from the database in memory, so this session writes only
# the list of swaps, and eco_apply.tcl makes them on the routed database as it was written.
set file [open $build/eco_swaps.tcl w]
puts $file [join $swaps \n]
close $file
