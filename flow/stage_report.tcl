set summary [open $build/$stage.summary w]
set block [ord::get_db_block]
set sram_margin 30.0

proc worst_slack_through {corner args} {
    set path [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $path]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $path 0] slack]]
}

# SETUP AND HOLD
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -corner ss -max] [total_negative_slack -corner ss -max]]
puts $summary [format "hold WNS %.1f ps at FF" [worst_slack -corner ff -min]]

# TAG LOOP
set tag_outputs [get_pins {u_line_cache.u_tag_ram_*.u_macro/rd_out[*]}]
set tag_addresses [get_pins {u_line_cache.u_tag_ram_*.u_macro/addr_in[*]}]
puts $summary "tag loop slack [worst_slack_through ss -through $tag_outputs -to $tag_addresses] ps"

# SRAM PINS
# Every path into or out of a macro needs the margin at SS, with BIST and scan muxes in place.
set macro_inputs {}
set macro_outputs {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach terminal [$instance getITerms] {
        if {[[$terminal getMTerm] getSigType] ne "SIGNAL" || [[$terminal getMTerm] getName] eq "clk"} continue
        set pin [get_pins [$instance getName]/[[$terminal getMTerm] getName]]
        if {[$terminal isOutputSignal]} {
            lappend macro_outputs $pin
        } else {
            lappend macro_inputs $pin
        }
    }
}
set into [worst_slack_through ss -to $macro_inputs]
set out_of [worst_slack_through ss -through $macro_outputs]
set verdict [expr {$into ne "none" && $out_of ne "none" && min($into, $out_of) >= $sram_margin ? "met" : "MISSED"}]
puts $summary "SRAM pins slack: into $into ps, out of $out_of ps, against $sram_margin ps: $verdict"

# SIZE
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary [format "flops %d, cells %d, SLVT %.1f%% of cells" [llength [all_registers -edge_triggered]] $cells [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "utilization %.1f%% with macros, cells %.0f um2, macros %.0f um2, core %.0f um2" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
close $summary

# PATHS
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -through $tag_outputs -to $tag_addresses > $build/${stage}_tag_loop.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 > $build/${stage}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 > $build/${stage}_hold.rpt
