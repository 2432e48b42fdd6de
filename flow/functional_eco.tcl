source flow/setup.tcl
source flow/backend.tcl
package require json
load_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# SNAPSHOT
# Each net's pins and each cell's master and place are kept, so that afterwards only the nets whose
# pins changed or moved lose their wires.
proc net_pins {net} {
    set pins {}
    foreach terminal [$net getITerms] {
        lappend pins [[$terminal getInst] getName]/[[$terminal getMTerm] getName]
    }
    foreach terminal [$net getBTerms] {
        lappend pins [$terminal getName]
    }
    return [lsort $pins]
}

set net_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_before [$net getName] [net_pins $net]
}
set cell_before [dict create]
foreach instance [$block getInsts] {
    dict set cell_before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 0] 0.25
set_global_routing_layer_adjustment M3-[lindex $signal_layers end] 0.10
global_route -start_incremental

# The database keeps the brackets of a bus bit in an instance name escaped.
proc find_instance {name} {
    global block
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $instance
}

# BOUNDARY OF THE PATCH
# A register output is the net on the flop's pin, an input port the net after its port buffer, and a
# macro output the net on the macro's pin. Register names are those of the released layout.
proc boundary_net {label} {
    global block
    if {[regexp {^flop:(.*)/(\w+)$} $label -> name pin] || [regexp {^macro:(.*)/([^/]+)$} $label -> name pin]} {
        set instance [find_instance $name]
        if {$instance eq "NULL"} {
            error "eco: no instance $name for $label"
        }
        set terminal [$instance findITerm $pin]
        if {$terminal eq "NULL"} {
            error "eco: no pin $pin on $name for $label"
        }
        set net [$terminal getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_[string map {/ _ . _ [ _ ] _ $ _} $name]_$pin]
            $terminal connect $net
        }
        return $net
    }
    if {[regexp {^port:(.*)$} $label -> name]} {
        set net [[$block findBTerm $name] getNet]
        set loads [$net getITerms]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
            foreach terminal [$buffer getITerms] {
                if {[$terminal isOutputSignal]} {
                    return [$terminal getNet]
                }
            }
        }
        return $net
    }
    error "eco: boundary $label not understood"
}

# CONE PATCH
set added {}
set removed {}
set reconnected 0
if {$::env(ECO_PATCH) ne ""} {
    set channel [open $::env(ECO_PATCH)]
    set patch [json::json2dict [read $channel]]
    close $channel
    set nets [dict create]
    proc patch_net {label} {
        global nets block prefix
        if {[string match net:* $label]} {
            if {![dict exists $nets $label]} {
                dict set nets $label [odb::dbNet_create $block ${prefix}_net_[string range $label 4 end]]
            }
            return [dict get $nets $label]
        }
        if {[string match constant:* $label]} {
            error "eco: constant $label in the patch needs a tie cell"
        }
        return [isolated_net $label]
    }

    # ISOLATION
    # Each boundary signal reaches the patch through a buffer beside its driver, so that the new cones
    # add one pin and no long wire to the nets of R7. A first run without them left setup at -22.1 ps
    # on lookup_valid, whose net took a patch gate placed 20 um away.
    set isolated [dict create]
    proc isolated_net {label} {
        global isolated block prefix isolation_cells
        if {[dict exists $isolated $label]} {
            return [dict get $isolated $label]
        }
        set net [boundary_net $label]
        set index [dict size $isolated]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${prefix}_isolate_$index]
        set output [odb::dbNet_create $block ${prefix}_isolate_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set driver NULL
        foreach terminal [$net getITerms] {
            if {[$terminal isOutputSignal]} {
                set driver $terminal
            }
        }
        if {$driver eq "NULL"} {
            set driver [lindex [$net getITerms] 0]
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend isolation_cells $buffer
        dict set isolated $label $output
        return $output
    }
    set isolation_cells {}
    foreach cell [dict get $patch cells] {
        set master [[ord::get_db] findMaster [dict get $cell master]]
        set name ${prefix}_[string trim [string map {/ _ . _ [ _ ] _ $ _ \\ _} [dict get $cell name]] _]
        set instance [odb::dbInst_create $block $master $name]
        dict for {pin label} [dict get $cell pins] {
            [$instance findITerm $pin] connect [patch_net $label]
        }
        lappend added $instance
    }

    # HOOKUPS
    # A flop's data pin leaves its old net for the patch's. An output port's buffer takes its input from
    # the patch, so the port keeps its buffer and its routed wire.
    set old_nets {}
    foreach hookup [dict get $patch hookups] {
        set endpoint [dict get $hookup endpoint]
        set source [patch_net [dict get $hookup source]]
        if {[regexp {^flop:(.*)/(\w+)$} $endpoint -> name pin] || [regexp {^macro:(.*)/([^/]+)$} $endpoint -> name pin]} {
            set terminal [[find_instance $name] findITerm $pin]
        } elseif {[regexp {^port:(.*)$} $endpoint -> name]} {
            set net [[$block findBTerm $name] getNet]
            set terminal NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {![string match BUF* [[$driver getMaster] getName]]} {
                error "eco: output $name has no port buffer"
            }
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set terminal $candidate
                }
            }
        } else {
            error "eco: endpoint $endpoint not understood"
        }
        set old [$terminal getNet]
        if {$old ne "NULL"} {
            lappend old_nets $old
            $terminal disconnect
        }
        $terminal connect $source
        incr reconnected
    }

    # DEAD GATES
    # A gate whose outputs no longer reach any pin or port goes, and then the gates in front of it, back
    # from the nets that the hookups left. Flops, macros, ties and the clock tree are never removed.
    set work $old_nets
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[llength [$net getBTerms]]} continue
        set driver NULL
        set loaded 0
        foreach terminal [$net getITerms] {
            if {[$terminal isOutputSignal]} {
                set driver [$terminal getInst]
            } else {
                set loaded 1
            }
        }
        if {$loaded || $driver eq "NULL"} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [regexp {^(TIE|DFF|SDF|DLL|ICG)} [$master getName]]} continue
        set busy 0
        set inputs {}
        foreach terminal [$driver getITerms] {
            set other [$terminal getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$terminal isOutputSignal]} {
                if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} {
                    set busy 1
                }
            } else {
                lappend inputs $other
            }
        }
        if {$busy} continue
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        lappend work {*}$inputs
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco patch: [llength $added] cells added, [llength $isolation_cells] isolation buffers, [llength $removed] removed, $reconnected pins reconnected"
}

# HOLD DELAYS
# Each listed endpoint gets delay cells in front of its pin, one for each started step of the cell's
# delay at FF that its hold slack lacks, where its setup slack at SS can give the cells' delay.
set hold_margin 6.0
set hold_guard 2.0
set hold_cell BUFx2_ASAP7_75t_R
set cell_fast 13.0
set cell_slow 30.0
set setup_floor 8.0
set sram_floor 38.0
set hold_needs [dict create]
foreach file [split $::env(ECO_HOLD_LISTS)] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign $line pin hold setup start
        set need [expr {$hold_margin + $hold_guard - $hold}]
        if {[dict exists $hold_needs $pin]} {
            lassign [dict get $hold_needs $pin] other_need other_setup
            set need [expr {max($need, $other_need)}]
            set setup [expr {min($setup, $other_setup)}]
        }
        dict set hold_needs $pin [list $need $setup]
    }
    close $channel
}
set delay_cells 0
set skipped {}
set master [[ord::get_db] findMaster $hold_cell]
dict for {pin entry} $hold_needs {
    lassign $entry need setup
    set count [expr {int(ceil($need / $cell_fast))}]
    regexp {^(.*)/([^/]+)$} $pin -> name pin_name
    set instance [find_instance $name]
    if {$instance eq "NULL"} {
        lappend skipped "$pin (cell gone)"
        continue
    }
    set floor [expr {[[$instance getMaster] isBlock] ? $sram_floor : $setup_floor}]
    if {$setup - $count * $cell_slow < $floor} {
        lappend skipped [format "%s (setup %.1f ps)" $pin $setup]
        continue
    }
    set terminal [$instance findITerm $pin_name]
    lassign [$terminal getAvgXY] found x y
    if {!$found} {
        lassign [$instance getLocation] x y
    }
    for {set step 0} {$step < $count} {incr step} {
        set net [$terminal getNet]
        set buffer [odb::dbInst_create $block $master ${prefix}_hold_$delay_cells]
        set output [odb::dbNet_create $block ${prefix}_hold_net_$delay_cells]
        $terminal disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $terminal connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr delay_cells
    }
}
puts "eco hold: [dict size $hold_needs] endpoints under $hold_margin ps, $delay_cells delay cells added, [llength $skipped] left"
foreach entry $skipped {
    puts "eco hold: left $entry"
}

# PLACES OF THE NEW CELLS
# A new cell starts at the centre of the placed cells on its nets, in passes, so that a cell behind
# other new cells follows them. Then fill and decap within about three rows and 6 um of it make room.
proc centre_of {instance} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach terminal [$instance getITerms] {
        set net [$terminal getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $instance || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach instance $added {
        set centre [centre_of $instance]
        if {[llength $centre]} {
            $instance setLocation {*}$centre
            $instance setPlacementStatus PLACED
        }
    }
}
set new_cells {}
foreach instance [$block getInsts] {
    if {![dict exists $cell_before [$instance getName]]} {
        lappend new_cells $instance
    }
}
# A centre inside a macro moves to the nearest point 2 um outside its edge, since the legalizer
# searches only a few rows around a cell.
set margin [expr {2 * $dbu}]
set macro_boxes {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set moved_out 0
foreach instance $new_cells {
    lassign [$instance getLocation] x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} continue
        set choices [list [list [expr {$x0 - $margin}] $y [expr {$x - $x0}]] [list [expr {$x1 + $margin}] $y [expr {$x1 - $x}]] \
            [list $x [expr {$y0 - $margin}] [expr {$y - $y0}]] [list $x [expr {$y1 + $margin}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -integer -index 2 $choices] 0] x y
        $instance setLocation $x $y
        incr moved_out
    }
}
puts "eco place: $moved_out new cells moved out of macros"
set room_x [expr {6 * $dbu}]
set room_y [expr {3 * 270 * $dbu / 1000}]
set buckets [dict create]
foreach instance $new_cells {
    lassign [$instance getLocation] x y
    dict set buckets [expr {$x / $room_x}],[expr {$y / $room_y}] 1
}
set fill_removed 0
foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    lassign [$other getLocation] x y
    set column [expr {$x / $room_x}]
    set row [expr {$y / $room_y}]
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} {
                set near 1
            }
        }
    }
    if {$near} {
        odb::dbInst_destroy $other
        incr fill_removed
    }
}
set unplaced 0
foreach instance $new_cells {
    if {[$instance getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "eco place: $unplaced new cells have no placed neighbour"
}

# LEGALIZATION
set locked {}
foreach instance [$block getInsts] {
    if {[lsearch -exact $new_cells $instance] >= 0} continue
    if {[$instance getPlacementStatus] ne "PLACED"} continue
    $instance setPlacementStatus LOCKED
    lappend locked $instance
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
set fill_masters {}
foreach flavour $threshold_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ${prefix}_FILLER_ $fill_masters
check_placement -verbose
global_connect
check_supplies
puts "eco place: [llength $new_cells] new cells placed with [llength $locked] locked, $fill_removed fill cells removed"

# DIRTY NETS
set dirty [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] {*}[$instance getLocation]]
    if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq $now} continue
    foreach terminal [$instance getITerms] {
        set net [$terminal getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco route: [dict size $dirty] nets with pins changed or moved"

if {![llength $new_cells] && ![dict size $dirty]} {
    puts "eco route: nothing changed, no route"
    write_db $::env(ECO_OUTPUT)
    exit
}

# INCREMENTAL ROUTE
# The router has stopped with DRT-1231 on a net that no repair had touched. Such a net loses its
# wires too and the route runs again, up to three times, rather than routing the whole block.
global_route -end_incremental -congestion_report_file $build/${prefix}_congestion.rpt
set_thread_count 12
set rerouted [dict size $dirty]
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $build/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    if {$attempt == 4 || ![regexp {DRT-1231[^\n]*?[Nn]et\s+(\S+)} "$log $message" -> stuck]} {
        error "eco route: $message"
    }
    set net [$block findNet $stuck]
    puts "eco route: DRT-1231 on $stuck, its wires destroyed and the route run again"
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
set_thread_count 4
check_antennas -report_file $build/${prefix}_antenna.rpt
puts "eco route: $rerouted nets rerouted"
write_db $::env(ECO_OUTPUT)
