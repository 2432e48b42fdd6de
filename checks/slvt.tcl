set limit 32.0
set database $::env(CHECKS_DATABASE)

proc verdict {text} {
    puts "check-slvt: $text"
    exit [expr {[string match PASS* $text] ? 0 : 1}]
}

if {![file exists $database]} {
    verdict "FAIL cannot run: $database not found"
}
read_db $database
set block [ord::get_db_block]

# A test case may change the cells here, to show that the check fails on it.
if {[info exists ::env(CHECKS_CASE)]} {
    source $::env(CHECKS_CASE)
}

# COUNT
# Taps, fill and decap are physical only and do not count, nor do the macros.
set cells 0
set slvt 0
set physical 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    verdict "FAIL cannot run: no standard cell in $database"
}

set share [expr {100.0 * $slvt / $cells}]
set summary [format "SLVT %.1f%% of cells (%d of %d, %d taps, fill and decap aside) against at most %.0f%% (%s)" \
    $share $slvt $cells $physical $limit $database]
if {$share <= $limit} {
    verdict "PASS $summary"
}
verdict "FAIL $summary"
