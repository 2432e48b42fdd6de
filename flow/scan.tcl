source flow/setup.tcl
source flow/backend.tcl
load_libraries
read_db $build/place.odb
read_constraints flow/constraints/uoc_func.sdc
load_parasitics
set block [ord::get_db_block]

set chain_count 8
set chain_limit 1000
set band_height 5000
set lockup_master DLLx1_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set enable_leaf_size 24
set enable_branch_size 8
set enable_leaf_buffer BUFx6f_ASAP7_75t_L
set enable_branch_buffer BUFx12_ASAP7_75t_L
set enable_root_buffer BUFx12_ASAP7_75t_L

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cell $name not found"
    }
    return $master
}

proc centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {instance x y} {
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
}

# Flop inputs that a net reaches through at most two gates. The synchronous reset puts a gate between
# a synchronizer's stages.
proc data_loads {net {depth 2}} {
    set loads {}
    foreach terminal [$net getITerms] {
        if {![$terminal isInputSignal]} continue
        set master [[$terminal getInst] getMaster]
        if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] || [$master isBlock]} {
            lappend loads $terminal
        } elseif {$depth > 0} {
            foreach output [[$terminal getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[data_loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $loads
}

# SCAN FLOPS BY DOMAIN
set domain_of {}
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    set clock [[$instance findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ni {clk ring_clk}} {
        error "scan flop [$instance getName] is not clocked by clk or ring_clk"
    }
    dict set domain_of [$instance getName] [$clock getName]
}
set flop_count [dict size $domain_of]
puts "scan flops: $flop_count"

# SYNCHRONIZER STAGES
# A synchronizer's first stage may feed only its second stage, so the two stay together in a chain and
# no chain ends on a first stage.
set second_of {}
foreach name [dict keys $domain_of] {
    if {![string match *synchronizer.first_stage* $name]} continue
    set first [$block findInst $name]
    set found {}
    foreach terminal [data_loads [[$first findITerm QN] getNet]] {
        set load [[$terminal getInst] getName]
        if {[[$terminal getMTerm] getName] eq "D" && $load ne $name && $load ni $found} {
            lappend found $load
        }
    }
    if {[llength $found] != 1} {
        error "synchronizer stage $name: expected one second stage, found [llength $found]"
    }
    dict set second_of $name [lindex $found 0]
}
puts "synchronizers: [dict size $second_of]"

# UNITS
set followers [dict values $second_of]
set units {}
dict for {name domain} $domain_of {
    if {$name in $followers} continue
    set members [list $name]
    if {[dict exists $second_of $name]} {
        lappend members [dict get $second_of $name]
    }
    lassign [centre [$block findInst $name]] x y
    lappend units [list $x $y $domain $members]
}

# CHAINS BY PLACEMENT
# The core is cut into upright strips of equal flop count, one chain a strip. Each chain runs north
# through the west half of its strip and back south through the east half, so that both of its ends
# lie near the scan pins on the south edge.
proc serpentine {units direction} {
    global band_height
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$direction * $band}] $along $unit]
    }
    # lsort is stable, so sorting by the band last keeps the order along each band.
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

proc u_route {units} {
    if {[llength $units] < 2} {
        return $units
    }
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] -1]]
}

set target [expr {($flop_count + $chain_count - 1) / $chain_count}]
set strips {}
set strip {}
set strip_flops 0
foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr strip_flops [llength [lindex $unit 3]]
    if {$strip_flops >= $target && [llength $strips] < $chain_count - 1} {
        lappend strips $strip
        set strip {}
        set strip_flops 0
    }
}
lappend strips $strip
if {[llength $strips] != $chain_count} {
    error "expected $chain_count strips, made [llength $strips]"
}

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get their buffers here.
proc buffer_input {port} {
    global block port_buffer
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    # A bracket in a new instance or net name is escaped differently in the netlist and the SPEF, so the
    # port's bit index becomes part of a plain name.
    set base [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [master_of $port_buffer] ${base}_input_buffer]
    set buffered [odb::dbNet_create $block ${base}_buffered]
    foreach terminal [$net getITerms] {
        $terminal disconnect
        $terminal connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    place_near $buffer [$box xMin] [[$block getCoreArea] yMin]
    return $buffered
}

foreach port {scan_en test_mode} {
    buffer_input $port
}

# STITCHING
proc connect_si {instance net} {
    set si [$instance findITerm SI]
    $si disconnect
    $si connect $net
}

set ring_clock_net [$block findNet ring_clk]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    set core_units {}
    set ring_units {}
    foreach unit $strip {
        if {[lindex $unit 2] eq "clk"} {
            lappend core_units $unit
        } else {
            lappend ring_units $unit
        }
    }
    # The ring flops come first, so that every chain ends on a core flop. The last flop's output is also
    # a functional net to scan_out, which the constraints time against clk.
    set order {}
    foreach unit [u_route $ring_units] {
        lappend order {*}[lindex $unit 3]
    }
    if {[llength $core_units] && [llength $ring_units]} {
        lappend order LOCKUP
    }
    foreach unit [u_route $core_units] {
        lappend order {*}[lindex $unit 3]
    }

    set previous [buffer_input scan_in\[$chain\]]
    set length 0
    set last NULL
    foreach name $order {
        if {$name eq "LOCKUP"} {
            # The lockup latch opens while ring_clk is low, so a bit launched by the last ring flop is
            # held for half a shift cycle before the first clk flop takes it.
            set latch [odb::dbInst_create $block [master_of $lockup_master] scan_lockup_$chain]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $ring_clock_net
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            place_near $latch {*}[centre $last]
            incr lockups
            continue
        }
        set flop [$block findInst $name]
        connect_si $flop $previous
        set previous [[$flop findITerm QN] getNet]
        set last $flop
        incr length
    }
    if {$length > $chain_limit} {
        error "chain $chain holds $length flops, over $chain_limit"
    }

    # The scan_out port buffer was driven by a tie until now.
    set output [$block findBTerm scan_out\[$chain\]]
    set drivers [[$output getNet] getITerms]
    if {[llength $drivers] != 1} {
        error "scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set input [[[lindex $drivers 0] getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
    puts [format "chain %d: %d flops, %d core units, %d ring units" $chain $length [llength $core_units] [llength $ring_units]]
}
puts "lockup latches: $lockups"

# SCAN ENABLE TREE
# Left to repair_design, the scan_en net became a string of 17 buffer levels, 1.4 ns at SS. The
# loads are cut instead into clusters of nearby pins, each driven by a buffer at its centre, and
# those buffers again, level by level, down to one buffer, which the port buffer at the south pin
# drives.
proc clusters {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set parts [expr {($count + $size - 1) / $size}]
    set cut [expr {$count * ($parts / 2) / $parts}]
    return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] [clusters [lrange $sorted $cut end] $size]]
}

set enable_root [$block findInst scan_en_input_buffer]
set enable_net [[$enable_root findITerm Y] getNet]
set items {}
foreach terminal [$enable_net getITerms] {
    if {[$terminal isInputSignal]} {
        lappend items [list {*}[centre [$terminal getInst]] $terminal]
    }
}
puts "scan enable loads: [llength $items]"
set tree_nets [list $enable_net]
set level 0
while {[llength $items] > 1} {
    incr level
    set size [expr {$level == 1 ? $enable_leaf_size : $enable_branch_size}]
    set master [master_of [expr {$level == 1 ? $enable_leaf_buffer : $enable_branch_buffer}]]
    set next {}
    foreach cluster [clusters $items $size] {
        set index [llength $next]
        set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        [$buffer findITerm Y] connect $net
        set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
        place_near $buffer $x $y
        lappend tree_nets $net
        foreach item $cluster {
            set terminal [lindex $item 2]
            $terminal disconnect
            $terminal connect $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
    }
    puts "scan enable level $level: [llength $next] buffers [$master getName], up to $size loads each"
    set items $next
}
$enable_root swapMaster [master_of $enable_root_buffer]
set terminal [lindex $items 0 2]
$terminal disconnect
$terminal connect $enable_net

# Later repair would take the tree for a slow net and string it again, so its nets are kept from
# every resizer command. The buffers are left free, since global_connect skips the supply pins of
# an instance that is kept.
foreach net $tree_nets {
    $net setDoNotTouch 1
}

# REPAIR
# scan_en and test_mode are held in the functional mode, so they are freed for repair_design, which
# buffers test_mode and leaves the scan enable tree as it is.
free_test_controls
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement
global_connect
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
puts [format "scan: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, ideal clocks" [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
write_db $build/scan.odb
write_verilog $build/scan.v
