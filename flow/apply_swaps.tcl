source [file dirname [info script]]/common.tcl
set swaps $build/reports/$::env(SWAP_LIST)
read_db $build/$::env(SWAP_FROM)

# SWAPS
# Each line of the list names a cell, its master and the same-size master that
# replaces it, and may give a reason after them. The routing is not touched.
set block [ord::get_db_block]
set db [ord::get_db]
set spares {}
foreach name [spare_names] {
    dict set spares $name 1
}
set count 0
# The names keep the backslashes that the database gives to brackets, so the
# lines are split on blanks and not read as Tcl lists.
foreach line [split [string trim [exec cat $swaps]] \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)(\s|$)} $line -> name old new]} {
        error "unreadable line in $swaps: $line"
    }
    set inst [$block findInst $name]
    if {[dict exists $spares $name]} {
        error "$name is a spare cell, which keeps its master"
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "$name is not a $old in $::env(SWAP_FROM)"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        error "$new is no same-size replacement for $name"
    }
    $inst swapMaster $master
    incr count
}
puts "$count cells swapped from $swaps"

save_stage $::env(SWAP_TO)
