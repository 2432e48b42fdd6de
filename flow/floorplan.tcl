source flow/setup.tcl
load_libraries
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
read_constraints flow/constraints/uoc_func.sdc
check_constraints

# SCAN FLOPS
# The kit has no scan twin of a flop with Q, so synthesis maps to flops with QN, and each of those is
# replaced here by the scan flop of the same drive. SE comes from scan_en. SI takes the flop's own QN
# until the chains are stitched, so every scan mux input is driven and the shift paths stay timed.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set name [$instance getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$instance findITerm $pin] getNet]
    }
    odb::dbInst_destroy $instance
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr scan_flops
}
puts "swapped $scan_flops flops to scan flops"

# CORE SIZE
# The core is sized for 52% utilization with the macros counted, at an aspect of 2:1. The row count
# is a multiple of 8 and the width a multiple of 0.432 um, so that the core edges, the rows, the
# sites and the M4 and M5 tracks share one grid and macros flush with an edge sit on tracks.
set utilization 0.52
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set grid 0.432
set core_height [expr {8 * $row_height * round(sqrt($core_area / 2.0) / (8 * $row_height))}]
set core_width [expr {$grid * round($core_area / $core_height / $grid)}]
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The slot macros stand in two rows flush with the north and south core edges, one facing pair per
# slot. The bank-0 macro is mirrored, so its pins face east into the channel and meet the pins of the
# unmirrored bank-1 macro. The tag pair faces across the lookup channel at the west end of the middle
# band. The field of macros leaves more of the width to the build path in the west than to the
# queue and output stage in the east.
set slot_master [[ord::get_db] findMaster fakeram_256x64]
set tag_master [[ord::get_db] findMaster fakeram7_64x256]
set slot_width [expr {[$slot_master getWidth] / 1000.0}]
set slot_height [expr {[$slot_master getHeight] / 1000.0}]
set tag_width [expr {[$tag_master getWidth] / 1000.0}]
set tag_height [expr {[$tag_master getHeight] / 1000.0}]
set pin_channel 8.0
set pair_gap 8.0
set lookup_channel 24.0
set west_share 0.6

set pair_width [expr {2 * $slot_width + $pin_channel}]
set field_width [expr {4 * $pair_width + 3 * $pair_gap}]
set field_left [expr {$core_left + $west_share * ($core_width - $field_width)}]

proc place_on_grid {name x y orientation} {
    set x [expr {0.054 * round($x / 0.054)}]
    set y [expr {0.048 * round($y / 0.048)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set placed 0
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![string match fakeram* $master]} continue
    set name [$instance getName]
    if {[regexp {u_slot_ram_(\d+)\.u_macro$} $name -> number]} {
        set bank [expr {[scan $number %d] / 8}]
        set slot [expr {[scan $number %d] % 8}]
        set x [expr {$field_left + ($slot % 4) * ($pair_width + $pair_gap) + $bank * ($slot_width + $pin_channel)}]
        set y [expr {$slot < 4 ? $core_top - $slot_height : $core_bottom}]
        place_on_grid $name $x $y [expr {$bank == 0 ? "MY" : "R0"}]
    } elseif {[regexp {u_tag_ram_(\d)\.u_macro$} $name -> number]} {
        set x [expr {$field_left + $number * ($tag_width + $lookup_channel)}]
        set y [expr {($core_bottom + $core_top - $tag_height) / 2}]
        place_on_grid $name $x $y [expr {$number == 0 ? "MY" : "R0"}]
    } else {
        error "macro $name of $master has no place in the floorplan"
    }
    $instance setPlacementStatus FIRM
    incr placed
}
if {$placed != 18} {
    error "found $placed macros, not 18"
}
check_macros

# PINS
# Ports go to the side of their neighbour: fetch from the west, redirect from the north over the
# tag pair, micro-ops to the east, and clocks, resets, ring and scan to the south.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]] {
            if {[string match $pattern $port]} {
                lappend names $port
            }
        }
    }
    return $names
}

# Pins sit on M4 tracks at the west and east edges and on M5 tracks at the north and south edges.
# Both layers have their first track 0.012 um from the die corner and a pitch of 0.048 um.
proc place_edge {names side from to} {
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
        switch $side {
            west {set location [list 0 $along]}
            east {set location [list [expr {[$die xMax] / 1000.0}] $along]}
            north {set location [list $along [expr {[$die yMax] / 1000.0}]]}
            south {set location [list $along 0]}
        }
        if {$side in {west east}} {
            place_pin -pin_name $name -layer M4 -location $location -pin_size {0.192 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.192} -force_to_die_boundary
        }
        incr index
    }
}

place_edge [port_names fetch_*] west [expr {$core_bottom + 1}] [expr {$core_top - 1}]
place_edge [port_names uop_*] east [expr {$core_bottom + 1}] [expr {$core_top - 1}]
place_edge [port_names redirect_*] north $field_left [expr {$field_left + 2 * $tag_width + $lookup_channel}]
set south_ports [port_names {clk rst_n ring_* scan_* test_mode}]
set south_middle [expr {$field_left + $field_width / 2}]
place_edge $south_ports south [expr {$south_middle - 20}] [expr {$south_middle + 20}]
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no side"
    }
}

# KEEP-OUTS AND TAPS
# Rows stop 1 um from every macro edge. Each row segment beside a macro begins and ends with a tap.
set macro_halo 1.0
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# M9 straps are centred on free M7 tracks, 27 tracks apart within a pair and 312 tracks from pair to
# pair, and the M6 to M9 stacks are one cut wide. The only M7 supply metal is then a landing on a
# free track between the reserved ones. The kit's wide M6 to M7 via would spread each landing over
# five tracks, so it is kept out of the stacks.
# Each stack holds three cuts along the M7 track, 0.114 um apart, which the V6 and V8 spacing rules
# both allow. A single cut gave about 23 ohm a stack and half of the static drop of layout R3.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set m7 [$tech findLayer M7]
set m7_tracks [$block findTrackGrid $m7]
set m7_x [$m7_tracks getGridX]
set m7_pitch [expr {([lindex $m7_x 1] - [lindex $m7_x 0]) / 1000.0}]
set m9_width 1.6
set m9_centre [expr {[lindex $m7_x 61] / 1000.0 - $core_left}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {27 * $m7_pitch - $m9_width}] \
    -pitch [expr {312 * $m7_pitch}] -offset $m9_centre
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -max_columns 1 -max_rows 3 -cut_pitch {0.114 0.114} \
    -dont_use_vias M7_M6widePWR1p152

# The macros' supply pins are M4 bars across the whole macro. The core M5 straps pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# M8 MESH
# pdngen leaves the M6 straps under some macros without a connection once M8 straps share the core
# grid, so the M8 straps are drawn here. Each lies between two M6 pairs, clear of the stack landings,
# and meets the M9 straps of its net through an array of single cuts at every crossing.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set cut [$tech findVia VIA89]
set m8_width 1.6
set m8_pitch 21.6
set cut_pitch 0.16
foreach {net m8_offset} {VSS 1.2 VDD 3.0} {
    set supply [$block findNet $net]
    set crossings {}
    foreach swire [$supply getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend crossings [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $supply ROUTED]
    for {set y [expr {$core_bottom + $m8_offset}]} {$y + $m8_width <= $core_top} {set y [expr {$y + $m8_pitch}]} {
        set bottom [expr {round($y * 1000)}]
        set top [expr {round(($y + $m8_width) * 1000)}]
        odb::dbSBox_create $swire $m8 [expr {round($core_left * 1000)}] $bottom [expr {round($core_right * 1000)}] $top STRIPE
        foreach crossing $crossings {
            lassign $crossing left right
            for {set x [expr {$left + 80}]} {$x <= $right - 80} {incr x [expr {round($cut_pitch * 1000)}]} {
                for {set v [expr {$bottom + 80}]} {$v <= $top - 80} {incr v [expr {round($cut_pitch * 1000)}]} {
                    odb::dbSBox_create $swire $cut $x $v STRIPE
                }
            }
        }
    }
}
check_supplies

# RESERVED M7 TRACKS
# Every third M7 track across the block is kept free for the buses that pass over it.
set die [$block getDieArea]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set index 0} {$index < [llength $m7_x]} {incr index 3} {
    set x [lindex $m7_x $index]
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half_width}] [$die yMin] [expr {$x + $m7_half_width}] [$die yMax]
    incr reserved
}
puts "reserved $reserved M7 tracks"

# ROUTING LAYERS
$block setMinRoutingLayer [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

write_db $build/floorplan.odb
