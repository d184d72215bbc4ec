source [file dirname [info script]]/common.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc box_microns {box} {
    global micron
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

set stream [open $build/reports/final_shapes.txt w]
puts $stream "die [box_microns [$block getDieArea]]"
puts $stream "core [box_microns [$block getCoreArea]]"

# MACROS AND BLOCKAGES
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $stream "macro [$inst getName] [$inst getOrient] [box_microns [$inst getBBox]]"
    }
}
foreach blockage [$block getBlockages] {
    puts $stream "blockage [box_microns [$blockage getBBox]]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $stream "region [$region getName] [box_microns $box]"
    }
}

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        puts $stream "pin [$bterm getName] [box_microns [$pin getBBox]]"
    }
}

# TOP METAL
# The M8 and M9 supply straps, drawn over the cells.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                puts $stream "strap [$layer getName] [box_microns $box]"
            }
        }
    }
}

# SPARE CELLS
# Each cluster's outline, from the spare table, and each spare flop.
set clusters {}
foreach row [spare_table] {
    set inst [$block findInst [dict get $row instance]]
    if {$inst eq "NULL"} {
        error "spare [dict get $row instance] not in final.odb"
    }
    set box [$inst getBBox]
    set key "[dict get $row domain] [dict get $row cluster]"
    if {[dict get $row kind] eq "flop"} {
        puts $stream "spare_flop [box_microns $box]"
    }
    if {![dict exists $clusters $key]} {
        dict set clusters $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $clusters $key] x1 y1 x2 y2
    dict set clusters $key [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
dict for {key box} $clusters {
    lassign $box x1 y1 x2 y2
    puts $stream [format "spare_cluster %.3f %.3f %.3f %.3f" [expr {$x1 / $micron}] [expr {$y1 / $micron}] \
        [expr {$x2 / $micron}] [expr {$y2 / $micron}]]
}

# CELL DENSITY
# Standard-cell area over bins of 4 um, taps and fill left out.
set bin 4.0
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $micron / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $micron / $bin)}]
    dict incr area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {key value} $area {
    lassign $key column row
    puts $stream [format "bin %.1f %.1f %.1f %.3f" [expr {$column * $bin}] [expr {$row * $bin}] $bin \
        [expr {$value / $micron / $micron / $bin / $bin}]]
}
close $stream

exec $::env(PYTHON_EXE) [file dirname [info script]]/picture.py \
    $build/reports/final_shapes.txt $build/reports/final.png
