source [file dirname [info script]]/common.tcl

read_db $build/final.odb
file mkdir $build/views
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc microns {value} {
    global block
    set text [format "%.4f" [expr {double($value) / [$block getDbUnitsPerMicron]}]]
    return [string trimright [string trimright $text 0] .]
}

# PIN WINDOWS
# A chip wire that lands on a pin ends inside its window, so the window keeps
# the layer's largest spacing at zero parallel run around the pin. The
# obstruction next to it counts as wide metal, which on M5 asks for 0.072 um
# rather than the 0.024 um minimum.
proc clearance {layer} {
    global die
    set value [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set value [expr {max($value, [$layer findV55Spacing [$die dx] 0])}]
    }
    return $value
}

set windows {}
set pin_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [clearance $layer]
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set window [list [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
                [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
            dict lappend windows [$layer getName] [dict create window $window pins [list $pin] metal {} \
                net [[$bterm getNet] getName]]
            dict set spacing [$layer getName] $space
            incr pin_count
        }
    }
}

# BLOCK METAL IN THE WINDOWS
# Wires, special wires and cell shapes of other nets that reach into a window
# stay covered. The pin's own wire that leaves it inward is left open in the
# window. An obstruction that abuts the pin's end makes the detailed router
# drop every access point of the pin (DRT-0073), and a chip wire can only
# meet that wire on the pin's own net.
proc add_metal {layer_name rect {net ""}} {
    global windows reach
    if {![dict exists $windows $layer_name] || ![overlaps $rect $reach]} {
        return
    }
    set entries [dict get $windows $layer_name]
    set changed 0
    for {set index 0} {$index < [llength $entries]} {incr index} {
        set entry [lindex $entries $index]
        if {[overlaps $rect [dict get $entry window]] && $net ne [dict get $entry net]} {
            dict lappend entry metal $rect
            lset entries $index $entry
            set changed 1
        }
    }
    if {$changed} {
        dict set windows $layer_name $entries
    }
}

proc add_via {via x y net} {
    foreach box [$via getBoxes] {
        add_metal [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $net
    }
}

set reach {}
dict for {layer_name entries} $windows {
    foreach entry $entries {
        lassign [dict get $entry window] x1 y1 x2 y2
        if {![llength $reach]} {
            set reach [list $x1 $y1 $x2 $y2]
        }
        lassign $reach rx1 ry1 rx2 ry2
        set reach [list [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}] [expr {max($x2, $rx2)}] [expr {max($y2, $ry2)}]]
    }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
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
                    add_via $via {*}[$shape getViaXY] [$net getName]
                } else {
                    add_metal [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]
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
                add_via $via {*}[$box getViaXY] [$net getName]
            } else {
                add_metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    [$net getName]
            }
        }
    }
}

# Cell and macro shapes are taken as the bounding box of each master's shapes
# per layer, which covers at least as much as the shapes themselves.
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
        set name [$layer getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $extents $name]} {
            lassign [dict get $extents $name] x1 y1 x2 y2
            lassign $rect bx1 by1 bx2 by2
            set rect [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
        }
        dict set extents $name $rect
    }
    return $extents
}

proc place_rect {inst rect} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    lassign $rect x1 y1 x2 y2
    switch [$inst getOrient] {
        R0 {set points [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
        MX {set points [list [expr {$x + $x1}] [expr {$y + $height - $y1}] [expr {$x + $x2}] [expr {$y + $height - $y2}]]}
        MY {set points [list [expr {$x + $width - $x1}] [expr {$y + $y1}] [expr {$x + $width - $x2}] [expr {$y + $y2}]]}
        R180 {set points [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x2}] [expr {$y + $height - $y2}]]}
        R90 {set points [list [expr {$x + $height - $y1}] [expr {$y + $x1}] [expr {$x + $height - $y2}] [expr {$y + $x2}]]}
        R270 {set points [list [expr {$x + $y1}] [expr {$y + $width - $x1}] [expr {$x + $y2}] [expr {$y + $width - $x2}]]}
        MXR90 {set points [list [expr {$x + $y1}] [expr {$y + $x1}] [expr {$x + $y2}] [expr {$y + $x2}]]}
        MYR90 {set points [list [expr {$x + $height - $y1}] [expr {$y + $width - $x1}] [expr {$x + $height - $y2}] [expr {$y + $width - $x2}]]}
    }
    lassign $points px1 py1 px2 py2
    return [list [expr {min($px1, $px2)}] [expr {min($py1, $py2)}] [expr {max($px1, $px2)}] [expr {max($py1, $py2)}]]
}

lassign $reach rx1 ry1 rx2 ry2
set near_reach [list [expr {$rx1 - 1000}] [expr {$ry1 - 1000}] [expr {$rx2 + 1000}] [expr {$ry2 + 1000}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $near_reach]} {
        continue
    }
    set master [$inst getMaster]
    if {![info exists extents([$master getName])]} {
        set extents([$master getName]) [master_extents $master]
    }
    dict for {layer_name rect} $extents([$master getName]) {
        add_metal $layer_name [place_rect $inst $rect]
    }
}

# OBSTRUCTION OF A WINDOW LAYER
# The die less the windows, with the block metal inside a window put back,
# cut into rectangles on a grid of every edge involved. Runs of blocked cells
# in a row become rectangles, and equal runs of neighbouring rows are merged.
proc inside {x2 y2 rect} {
    lassign $rect x1 y1 rx2 ry2
    expr {2 * $x1 < $x2 && $x2 < 2 * $rx2 && 2 * $y1 < $y2 && $y2 < 2 * $ry2}
}

proc window_obstruction {entries} {
    global die_box
    lassign $die_box dx1 dy1 dx2 dy2
    set xs [list $dx1 $dx2]
    set ys [list $dy1 $dy2]
    foreach entry $entries {
        lassign [dict get $entry window] wx1 wy1 wx2 wy2
        foreach rect [concat [list [dict get $entry window]] [dict get $entry pins] [dict get $entry metal]] {
            lassign $rect x1 y1 x2 y2
            foreach x [list $x1 $x2] {
                lappend xs [expr {min(max($x, $wx1), $wx2)}]
            }
            foreach y [list $y1 $y2] {
                lappend ys [expr {min(max($y, $wy1), $wy2)}]
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]

    set columns [expr {[llength $xs] - 1}]
    for {set column 0} {$column < $columns} {incr column} {
        set by_column($column) {}
    }
    set index 0
    foreach entry $entries {
        lassign [dict get $entry window] wx1 wy1 wx2 wy2
        for {set column [lsearch -sorted -integer $xs $wx1]} {[lindex $xs $column] < $wx2} {incr column} {
            lappend by_column($column) $index
        }
        incr index
    }

    set rects {}
    set open {}
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
        set y1 [lindex $ys $row]
        set y2 [lindex $ys [expr {$row + 1}]]
        set centre_y [expr {$y1 + $y2}]
        set runs {}
        set start ""
        for {set column 0} {$column <= $columns} {incr column} {
            set blocked 0
            if {$column < $columns} {
                set centre_x [expr {[lindex $xs $column] + [lindex $xs [expr {$column + 1}]]}]
                set blocked 1
                foreach index $by_column($column) {
                    set entry [lindex $entries $index]
                    if {![inside $centre_x $centre_y [dict get $entry window]]} {
                        continue
                    }
                    set blocked 0
                    foreach rect [dict get $entry metal] {
                        if {[inside $centre_x $centre_y $rect]} {
                            set blocked 1
                        }
                    }
                    foreach rect [dict get $entry pins] {
                        if {[inside $centre_x $centre_y $rect]} {
                            set blocked 0
                        }
                    }
                    break
                }
            }
            if {$blocked && $start eq ""} {
                set start [lindex $xs $column]
            } elseif {!$blocked && $start ne ""} {
                lappend runs [list $start [lindex $xs $column]]
                set start ""
            }
        }
        set next {}
        foreach run $runs {
            dict set next $run [expr {[dict exists $open $run] ? [dict get $open $run] : $y1}]
        }
        dict for {run start_y} $open {
            if {![dict exists $next $run]} {
                lassign $run x1 x2
                lappend rects [list $x1 $start_y $x2 $y1]
            }
        }
        set open $next
    }
    dict for {run start_y} $open {
        lassign $run x1 x2
        lappend rects [list $x1 $start_y $x2 [lindex $ys end]]
    }
    return [lsort -command {apply {{a b} {
        foreach position {1 0 3 2} {
            set order [expr {[lindex $a $position] - [lindex $b $position]}]
            if {$order != 0} {
                return $order
            }
        }
        return 0
    }}} $rects]
}

# RAW ABSTRACT
# The pins come from the tool's own abstract, only its obstructions are
# replaced.
set raw $build/views/megrim_tag.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set text [read $stream]
close $stream
file delete $raw
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND megrim_tag" $text]
if {$obs_start < 0 || $obs_end < $obs_start} {
    error "no obstruction section in the abstract written by write_abstract_lef"
}
set raw_layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]]
set raw_layers [dict values $raw_layers]
set top_level 0
foreach name $raw_layers {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
}

# OBSTRUCTIONS
# Every layer of the tool's abstract, and every routing layer up to the
# block's top metal, is covered over the whole die except the pin windows.
set obs "\n  OBS"
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name ni $raw_layers && !([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level)} {
        continue
    }
    if {[dict exists $windows $name]} {
        set rects [window_obstruction [dict get $windows $name]]
        set fingers 0
        foreach entry [dict get $windows $name] {
            if {[llength [dict get $entry metal]]} {
                incr fingers
            }
        }
        puts [format "abstract: %s %d rectangles, %d pin windows with %s um clearance, %d of them holding metal of other nets" \
            $name [llength $rects] [llength [dict get $windows $name]] [microns [dict get $spacing $name]] $fingers]
    } else {
        set rects [list $die_box]
        puts "abstract: $name covered over the die"
    }
    append obs "\n    LAYER $name ;"
    foreach rect $rects {
        append obs "\n     RECT  [join [lmap value $rect {microns $value}] { }] ;"
    }
}

set stream [open $build/views/megrim_tag.lef w]
puts -nonewline $stream "# Written by flow/abstract.tcl from the final database\n"
puts -nonewline $stream "[string range $text 0 $obs_start-1]$obs[string range $text $obs_end end]"
close $stream
puts "abstract: $pin_count signal pin shapes, written $build/views/megrim_tag.lef"
