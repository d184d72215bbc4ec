set handoff $::env(HANDOFF)
set build $::env(FLOW_BUILD)
source $build/settings.tcl

proc fail {message} {
    puts "FAIL handoff: megrim_tag.lef: $message"
    exit 1
}

# Shapes of one pin as sorted 'layer x1 y1 x2 y2' lines, relative to the die
# origin.
proc shapes {boxes x0 y0} {
    set lines {}
    foreach box $boxes {
        lappend lines [format "%s %d %d %d %d" [[$box getTechLayer] getName] \
            [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
            [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
    return [lsort $lines]
}

# LAYOUT
read_lef $flow(TECH_LEF)
read_lef $flow(SC_LEF)
foreach lef $flow(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $build/final.def
set block [ord::get_db_block]
set die [$block getDieArea]

# ABSTRACT
read_lef $handoff/megrim_tag.lef
set master [[ord::get_db] findMaster megrim_tag]
if {$master eq "NULL"} {
    fail "no macro megrim_tag"
}
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}

# OUTLINE
set micron [$block getDbUnitsPerMicron]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail [format "size %.3f x %.3f um, die %.3f x %.3f um" \
        [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
        [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    fail "origin $origin_x $origin_y, not 0 0"
}

# PINS
set lef_pins {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes $boxes 0 0]]
}
set def_pins {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set def_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] \
        [shapes $boxes [$die xMin] [$die yMin]]]
}
set names [lsort [dict keys $def_pins]]
if {[lsort [dict keys $lef_pins]] ne $names} {
    set missing {}
    foreach name $names {
        if {![dict exists $lef_pins $name]} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name [dict keys $lef_pins] {
        if {![dict exists $def_pins $name]} {
            lappend extra $name
        }
    }
    fail "[dict size $lef_pins] pins, DEF [dict size $def_pins], missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
set layers {}
set edges {}
foreach name $names {
    lassign [dict get $lef_pins $name] type direction lef_shapes
    lassign [dict get $def_pins $name] def_type def_direction def_shapes
    if {$type ne $def_type || $direction ne $def_direction} {
        fail "$name is $type $direction, DEF $def_type $def_direction"
    }
    if {$lef_shapes ne $def_shapes} {
        fail "$name shapes differ: [lindex $lef_shapes 0], DEF [lindex $def_shapes 0]"
    }
    foreach shape $lef_shapes {
        lassign $shape layer x1 y1 x2 y2
        dict incr layers [list $type $layer]
        if {$type eq "SIGNAL"} {
            set edge [expr {$y1 == 0 ? "south" : $y2 == [$die dy] ? "north" : $x1 == 0 ? "west" : $x2 == [$die dx] ? "east" : "inside"}]
            dict incr edges $edge
        }
    }
}
set summary [join [lmap {key count} $layers {format "%d %s on %s" $count [string tolower [lindex $key 0]] [lindex $key 1]}] ", "]
set sides [join [lmap {key count} $edges {format "%s on the %s edge" $count $key}] ", "]
puts [format "PASS megrim_tag.lef: %.2f x %.2f um as the DEF die, %d pins with the DEF's names, directions and shapes (pin shapes: %s; signal pins: %s)" \
    [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] [llength $names] $summary $sides]

# OBSTRUCTIONS
# Listed only. A top-level router may refuse a pin that an obstruction on its
# own layer covers.
set covered 0
set shape_count 0
foreach name $names {
    lassign [dict get $lef_pins $name] type direction lef_shapes
    foreach shape $lef_shapes {
        lassign $shape layer x1 y1 x2 y2
        incr shape_count
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1
                && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                incr covered
                break
            }
        }
    }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "NOTE megrim_tag.lef: obstructions on [join $obstructed { }], covering $covered of $shape_count pin shapes on their own layer"
