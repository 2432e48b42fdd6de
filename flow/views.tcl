source flow/setup.tcl
set input $::env(VIEWS_INPUT)
set views $::env(VIEWS_BUILD)
set view $::env(VIEWS_VIEW)
set work $views/work
file mkdir $work

# READ BACK
# The finished abstract is read as the top would read it, beside the kit's technology LEF. Any
# warning of the LEF reader stops the step.
if {$view eq "readback"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    utl::redirectStringBegin
    set failed [catch {read_lef $work/uoc.lef} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed || [regexp {\[(WARNING|ERROR) } $log]} {
        error "$work/uoc.lef does not read cleanly: $message"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "$work/uoc.lef holds no macro $design"
    }

    # obstructions by layer
    set counts {}
    set widths {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr counts $layer
        if {$layer eq "M7"} {
            lappend widths [expr {[$box getDesignRuleWidth] / 1000.0}]
        }
    }
    puts [format "readback: macro %s %.3f x %.3f um, %d pins, M7 obstructions %d with design rule width %s" \
        $design [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength [$master getMTerms]] [dict get $counts M7] [lsort -unique $widths]]
    puts "readback: obstructions by layer $counts"
    exit
}

if {$view eq "constraints"} {
    # RESOLVED CONSTRAINTS
    # The session reads the layout as sign-off does: the kit's Liberty of the corner, the database, the
    # SPEF, then the mode's SDC with the tree built. Each at_mean_arrival of the SDC then holds the
    # register that sign-off takes as its reference, and the view names that register's clock pin.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set source flow/constraints/uoc_$mode.sdc
    set spef $::env(VIEWS_SPEF)

    # libraries
    # Sign-off reads the first file of each group in RVT, LVT and SLVT, and the macros' typical views.
    suppress_message STA 1212
    foreach flavour {RVT LVT SLVT} {
        foreach group $cell_groups {
            set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
            if {![llength $files]} {
                error "no $group $flavour Liberty at $corner in $platform/lib/NLDM"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_db $input/final.odb
    read_spef $spef

    # A stand-in from before the tree counts its budgets from the ideal clock edges.
    if {$::env(VIEWS_CLOCKS) ni {propagated ideal}} {
        error "VIEWS_CLOCKS is $::env(VIEWS_CLOCKS), expected propagated or ideal"
    }
    set propagated [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
    set ::clock_tree_built $propagated
    read_constraints $source

    # reference pins
    set file [open $source]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set written {}
    set resolved 0
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            if {$propagated} {
                lappend written "# Each budget counts from the clock pin of the register nearest its clock's mean arrival at $corner."
            }
            continue
        }
        if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent name clock]} {
            set words [set ::$name]
            if {!$propagated} {
                if {$words ne [list -clock $clock]} {
                    error "$source: at_mean_arrival $clock gave '$words' with ideal clocks"
                }
                lappend written "${indent}# $clock is ideal, before the tree" "${indent}set $name \[list -clock $clock\]"
                puts "reference $mode $corner $clock: the ideal clock edge"
                incr resolved
                continue
            }
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                error "$source: at_mean_arrival $clock gave '$words', with no reference pin"
            }
            set pin [get_full_name [lindex $words 3]]
            if {[llength [get_pins -quiet $pin]] != 1} {
                error "$source: the reference pin $pin of $clock does not name one pin"
            }
            set mean [mean_clock_arrival $clock]
            lappend written [format "%s# %s at %s: mean arrival %.1f ps at its registers" $indent $clock $corner $mean]
            lappend written "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
            puts [format "reference %s %s %s: %s, mean arrival %.1f ps" $mode $corner $clock $pin $mean]
            incr resolved
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s} $line]} {
            error "$source: cannot resolve '$line'"
        }
        lappend written $line
    }
    if {!$resolved} {
        error "$source: no at_mean_arrival to resolve"
    }

    # The helper propagates the clocks once the tree is built, and sign-off analyses on chip variation.
    # Both are stated here, since the view no longer sources the helper.
    if {$propagated} {
        lappend written "" "# CLOCK TREE" "# The tree is built, so both clocks are propagated, as sign-off times them." \
            "set_propagated_clock \[all_clocks\]"
    }
    lappend written "" "# ANALYSIS" \
        "# Each check takes the late derate on its slow side and the early one on its fast side." \
        "set_operating_conditions -analysis_type on_chip_variation"

    set file [open $work/uoc_${mode}_$corner.sdc w]
    puts $file "# Written by flow/views.tcl from $source, for the final layout at $corner[expr {$propagated ? "" : " with ideal clocks"}]."
    puts $file [join $written \n]
    close $file
    puts "constraints $mode $corner: $resolved clock references resolved"
    exit
}

read_db $input/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

if {$view eq "abstract"} {
    # ABSTRACT
    # The stock abstract covers every used layer with one obstruction, M7 included, so the reserved
    # tracks are written alongside it and abstract.py opens them again.
    write_abstract_lef -bloat_occupied_layers $work/uoc_stock.lef

    # RESERVED M7 TRACKS
    set m7 [$tech findLayer M7]
    set m7_x [[$block findTrackGrid $m7] getGridX]
    set die [$block getDieArea]

    # obstructions over the full height
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        lappend reserved [format {[%.3f, %.3f]} [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    }
    if {![llength $reserved]} {
        error "no reserved M7 track found in $input/final.odb"
    }

    # SUPPLY METAL ON M7
    # The supply stacks land on M7 between the reserved tracks. A landing too close to a reserved
    # track would be hidden under the abstract's obstruction, so each is listed for abstract.py.
    set landings {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend landings [format {[%.3f, %.3f]} [expr {[$shape xMin] / 1000.0}] [expr {[$shape xMax] / 1000.0}]]
                    }
                    continue
                }
                # A via's boxes are stored about its origin, and the wire's box is their union moved there.
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set shift [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $m7} continue
                    lappend landings [format {[%.3f, %.3f]} [expr {([$box xMin] + $shift) / 1000.0}] [expr {([$box xMax] + $shift) / 1000.0}]]
                }
            }
        }
    }

    # SUPPLY PINS
    # The grid's top straps are the block's supply pins. A strap on that layer without a pin would be
    # metal that the abstract does not show.
    set pin_boxes {}
    set pin_layers {}
    foreach net {VDD VSS} {
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {[llength $pin_layers] != 1} {
        error "supply pins on [llength $pin_layers] layers: $pin_layers"
    }

    # straps without a pin
    set top [$tech findLayer $pin_layers]
    set unpinned 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $top} continue
                if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ni $pin_boxes} {
                    incr unpinned
                }
            }
        }
    }

    # VIAS AND RULES
    # abstract.py reads the signal wiring from the DEF, which names vias and rules only. Each via's
    # layers and M7 extent and each rule's M7 width come from here.
    set vias {}
    foreach via [concat [$tech getVias] [$block getVias]] {
        set extent {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend extent [$box xMin] [$box xMax]
            }
        }
        set span null
        if {[llength $extent]} {
            set span [format {[%.3f, %.3f]} [expr {[tcl::mathfunc::min {*}$extent] / 1000.0}] [expr {[tcl::mathfunc::max {*}$extent] / 1000.0}]]
        }
        lappend vias [format {"%s": {"bottom": "%s", "top": "%s", "m7": %s}} [$via getName] \
            [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $span]
    }
    set rules {}
    foreach rule [$block getNonDefaultRules] {
        set layer_rule [$rule getLayerRule $m7]
        if {$layer_rule ne "NULL"} {
            lappend rules [format {"%s": %.3f} [$rule getName] [expr {[$layer_rule getWidth] / 1000.0}]]
        }
    }

    # TRACK FILE
    set file [open $work/m7_tracks.json w]
    puts $file "\{"
    puts $file [format {  "layer": "M7", "width": %.3f, "spacing": %.3f,} [expr {[$m7 getWidth] / 1000.0}] [expr {[$m7 getSpacing] / 1000.0}]]
    puts $file [format {  "first": %.3f, "pitch": %.3f, "tracks": %d,} [expr {[lindex $m7_x 0] / 1000.0}] \
        [expr {([lindex $m7_x 1] - [lindex $m7_x 0]) / 1000.0}] [llength $m7_x]]
    puts $file "  \"reserved\": \[[join $reserved {, }]\],"
    puts $file "  \"supply\": \[[join [lsort -unique $landings] {, }]\],"
    puts $file [format {  "top": "%s", "unpinned_top": %d,} $pin_layers $unpinned]
    puts $file "  \"vias\": \{[join $vias {, }]\},"
    puts $file "  \"rules\": \{[join $rules {, }]\}"
    puts $file "\}"
    close $file
    puts "reserved M7 tracks [llength $reserved] of [llength $m7_x], supply shapes on M7 [llength [lsort -unique $landings]]"
    puts "supply pins on $pin_layers: [llength $pin_boxes], supply straps there without a pin: $unpinned"
    exit
}

# LIBRARIES
# A timing view is written with its own corner alone. With both corners loaded, the fast view takes
# the slow clock-to-output.
set corner [lindex [dict keys [dict filter $corners value $view]] 0]
if {$corner eq ""} {
    error "unknown view $view, expected abstract or one of [dict values $corners]"
}
suppress_message STA 1212
define_corners $corner
foreach flavour $threshold_flavours {
    foreach file [cell_liberty $view $flavour] {
        read_liberty $file
    }
}
foreach master $macro_masters {
    read_liberty $library_folder/$master.lib
}

# parasitics
read_spef $input/final.spef

# CONSTRAINTS
# A stand-in from before the clock tree is timed with ideal clocks, as at the flow's placement stage.
set clocks [expr {[info exists ::env(VIEWS_CLOCKS)] ? $::env(VIEWS_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
    error "VIEWS_CLOCKS is $clocks, expected propagated or ideal"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# write_timing_model adds the delay of the SDC's driving cell to every arc of the model, where the
# top's own driver belongs. The committed SDC is read unchanged, with set_driving_cell replaced for
# the read by a command that only counts its calls.
set ::views_driving_cells 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    incr ::views_driving_cells
}
read_constraints flow/constraints/uoc_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "clocks $clocks, set_driving_cell calls left out: $::views_driving_cells"

# REPORT
set uop_valid [find_timing_paths -path_delay max -to [get_ports uop_valid] -group_path_count 1]
if {![llength $uop_valid]} {
    error "no path to uop_valid"
}
set uop_valid_arrival [get_property [lindex [get_property [lindex $uop_valid 0] points] end] arrival]
puts [format "corner %s: setup WNS %.1f ps, hold WNS %.1f ps, uop_valid arrival %.1f ps" $view \
    [worst_slack -max] [worst_slack -min] $uop_valid_arrival]

# TIMING MODEL
write_timing_model -library_name uoc_$view -cell_name $design $work/uoc_$view.lib
