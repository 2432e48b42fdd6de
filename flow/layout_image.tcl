source flow/setup.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# A net with more pins than this joins cells of several units (resets, enables, selects), so it
# passes no unit to the cells on it.
set net_limit 16

proc microns {box} {
    global micron
    return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

set file [open $build/${stage}_image.txt w]
puts $file "die\t[microns [$block getDieArea]]"

# MACROS AND THEIR PIN SIDES
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    set sides {}
    foreach terminal [$instance getITerms] {
        if {[[$terminal getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$terminal getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list \
            W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
            S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sides $side
    }
    puts $file "macro\t[$instance getName]\t[microns $box]\t$sides"
}

# STANDARD CELLS WITH THEIR SIGNAL NETS
# Tap, fill and decap cells belong to no unit and are left out.
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set nets {}
    foreach terminal [$instance getITerms] {
        set net [$terminal getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $net_limit} continue
        lappend nets [$net getId]
    }
    puts $file "cell\t[$instance getName]\t[$master getName]\t[microns [$instance getBBox]]\t[join $nets ,]"
}
close $file
puts "layout image: cells and macros of $stage written to $build/${stage}_image.txt"
