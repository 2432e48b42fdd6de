source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/scan.odb
read_constraints flow/constraints/uoc_func.sdc
free_test_controls
load_parasitics
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]

set root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# MACRO CLOCK PINS
# The tree builder would give the 18 macros a tree of their own, clocked well before the flops. Their
# clock pins are taken off the net here and hung on the register tree once it is built.
set macro_clocks {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set terminal [$instance findITerm clk]
    if {[$terminal getNet] eq "NULL" || [[$terminal getNet] getName] ne "clk"} {
        error "macro [$instance getName] is not clocked by clk"
    }
    $terminal disconnect
    lappend macro_clocks $terminal
}
puts "macro clock pins: [llength $macro_clocks]"

# CLOCK TREES
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Each macro gets a buffer of its own beside the leaf buffer nearest to its clock pin, driven from the
# same net as that leaf, so that it sees the latency of the flops around it.
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach terminal [$net getITerms] {
            if {[$terminal isOutputSignal]} {
                set driver [$terminal getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

set core_leaves {}
foreach net [$block getNets] {
    set driver NULL
    set sinks 0
    foreach terminal [$net getITerms] {
        if {[$terminal isOutputSignal]} {
            set driver [$terminal getInst]
        } elseif {[[$terminal getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$terminal getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver ne "NULL" && $sinks && [regexp {^BUF} [[$driver getMaster] getName]] && [clock_root $net] eq "clk"} {
        lappend core_leaves $driver
    }
}
puts "leaf buffers of clk: [llength $core_leaves]"

foreach terminal $macro_clocks {
    set macro [$terminal getInst]
    set pin_box [$terminal getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest NULL
    set best 0
    foreach leaf $core_leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_[regsub -all {[.\[\]]} [$macro getName] _]]
    set net [odb::dbNet_create $block clknet_macro_[regsub -all {[.\[\]]} [$macro getName] _]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $terminal connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "macro %s: beside leaf %s, %.1f um away" [$macro getName] [$nearest getName] [expr {$best / 1000.0}]]
}

detailed_placement
global_connect

write_db $build/clock.odb
