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

# PIN ACCESS
# Every signal pin must be free of obstructions on its own layer, with a
# corridor of the layer's spacing on either side down to the south edge. The
# spacing is the largest of the layer's rules at zero parallel run, since the
# obstruction counts as wide metal (0.072 um on M5).
proc clearance {layer} {
    global die
    set value [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set value [expr {max($value, [$layer findV55Spacing [$die dx] 0])}]
    }
    return $value
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc contains {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set tech [ord::get_db_tech]
set windows {}
set pin_shapes 0
foreach name $names {
    lassign [dict get $lef_pins $name] type direction lef_shapes
    if {$type ne "SIGNAL"} {
        continue
    }
    foreach shape $lef_shapes {
        lassign $shape layer x1 y1 x2 y2
        incr pin_shapes
        set space [clearance [$tech findLayer $layer]]
        set blocking [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        foreach box $blocking {
            if {[overlaps $box [list $x1 $y1 $x2 $y2]]} {
                fail "$name on $layer is covered by the obstruction [lmap value $box {expr {$value / double($micron)}}]"
            }
        }
        set corridor [list [expr {$x1 - $space}] 0 [expr {$x2 + $space}] $y2]
        foreach box $blocking {
            if {[overlaps $box $corridor]} {
                fail [format "%s on %s has no clear path to the south edge: the obstruction %s is within %.3f um of it" \
                    $name $layer [lmap value $box {expr {$value / double($micron)}}] [expr {double($space) / $micron}]]
            }
        }
        set net [[$block findBTerm $name] getNet]
        dict lappend windows [list [$net getName] $layer] [list [expr {$x1 - $space}] [expr {$y1 - $space}] \
            [expr {$x2 + $space}] [expr {$y2 + $space}]]
    }
}

# COVER OF THE BLOCK'S SHAPES
# Every wire, via and cell shape of the DEF on a routing layer must lie under
# the obstructions or the pins of its layer. A pin's own wire may also run in
# the pin's window, since an obstruction abutting the pin would cost the pin
# its access points at the chip's detailed router.
set x0 [$die xMin]
set y0 [$die yMin]
set bin 5000
set covers {}
foreach name $names {
    foreach shape [lindex [dict get $lef_pins $name] 2] {
        lassign $shape layer x1 y1 x2 y2
        dict lappend covers $layer [list $x1 $y1 $x2 $y2]
    }
}
dict for {layer boxes} $obstructions {
    foreach box $boxes {
        dict lappend covers $layer $box
    }
}
dict for {layer boxes} $covers {
    set index 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            lappend cover_bins($layer,$column) $index
        }
        incr index
    }
}

# A shape in die coordinates is covered when the cover rectangles next to it,
# with the windows of its own net, leave no part of it open.
proc covered {layer rect net} {
    global covers cover_bins bin windows
    lassign $rect x1 y1 x2 y2
    set candidates {}
    if {[dict exists $covers $layer]} {
        set boxes [dict get $covers $layer]
        set indices {}
        for {set column [expr {max($x1, 0) / $bin}]} {$column <= max($x2, 0) / $bin} {incr column} {
            if {[info exists cover_bins($layer,$column)]} {
                lappend indices {*}$cover_bins($layer,$column)
            }
        }
        foreach index [lsort -integer -unique $indices] {
            lappend candidates [lindex $boxes $index]
        }
    }
    if {[dict exists $windows [list $net $layer]]} {
        lappend candidates {*}[dict get $windows [list $net $layer]]
    }
    set parts {}
    foreach box $candidates {
        if {[contains $box $rect]} {
            return 1
        }
        if {[overlaps $box $rect]} {
            lappend parts $box
        }
    }
    if {![llength $parts]} {
        return 0
    }
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach box $parts {
        lassign $box bx1 by1 bx2 by2
        lappend xs [expr {min(max($bx1, $x1), $x2)}] [expr {min(max($bx2, $x1), $x2)}]
        lappend ys [expr {min(max($by1, $y1), $y2)}] [expr {min(max($by2, $y1), $y2)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {[lindex $xs $i] + [lindex $xs $i+1]}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {[lindex $ys $j] + [lindex $ys $j+1]}]
            set hit 0
            foreach box $parts {
                lassign $box bx1 by1 bx2 by2
                if {2 * $bx1 < $cx && $cx < 2 * $bx2 && 2 * $by1 < $cy && $cy < 2 * $by2} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                return 0
            }
        }
    }
    return 1
}

set counts {wire 0 via 0 special 0 cell 0}
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set routing_layers [$layer getName] 1
    }
}
proc check_shape {kind layer rect net} {
    global counts routing_layers x0 y0 micron
    if {![dict exists $routing_layers $layer]} {
        return
    }
    lassign $rect x1 y1 x2 y2
    set relative [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]]
    if {![covered $layer $relative $net]} {
        fail [format "%s shape of %s on %s at %s um is neither under an obstruction nor a pin" $kind $net $layer \
            [join [lmap value $relative {format %.3f [expr {double($value) / $micron}]}] { }]]
    }
    dict incr counts $kind
}

proc check_via {kind via x y net} {
    foreach box [$via getBoxes] {
        check_shape $kind [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $net
    }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    check_via via $via {*}[$shape getViaXY] $net_name
                } else {
                    check_shape wire [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $net_name
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                check_via special $via {*}[$box getViaXY] $net_name
            } else {
                check_shape special [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net_name
            }
        }
    }
}

# Cells and macros are checked by the bounding box of their master's shapes
# on each layer, placed by the instance's orientation.
proc master_extents {master} {
    set extents {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $extents [$layer getName]]} {
            lassign [dict get $extents [$layer getName]] x1 y1 x2 y2
            lassign $rect bx1 by1 bx2 by2
            set rect [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
        }
        dict set extents [$layer getName] $rect
    }
    return $extents
}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists extents($master_name)]} {
        set extents($master_name) [master_extents [$inst getMaster]]
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    dict for {layer rect} $extents($master_name) {
        lassign $rect x1 y1 x2 y2
        switch [$inst getOrient] {
            R0 {set points [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
            MX {set points [list [expr {$x + $x1}] [expr {$y + $height - $y1}] [expr {$x + $x2}] [expr {$y + $height - $y2}]]}
            MY {set points [list [expr {$x + $width - $x1}] [expr {$y + $y1}] [expr {$x + $width - $x2}] [expr {$y + $y2}]]}
            R180 {set points [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x2}] [expr {$y + $height - $y2}]]}
            default {fail "[$inst getName] has orientation [$inst getOrient], which the cover check does not place"}
        }
        lassign $points px1 py1 px2 py2
        check_shape cell $layer [list [expr {min($px1, $px2)}] [expr {min($py1, $py2)}] \
            [expr {max($px1, $px2)}] [expr {max($py1, $py2)}]] [$inst getName]
    }
}

set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "PASS megrim_tag.lef: %d signal pin shapes free of obstructions with a clear path to the south edge, %d wire, %d via, %d special-wire and %d cell shapes on the routing layers under obstructions or pins (obstructions on %s)" \
    $pin_shapes [dict get $counts wire] [dict get $counts via] [dict get $counts special] [dict get $counts cell] [join $obstructed { }]]
