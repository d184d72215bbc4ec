set out $::env(TRIAL_OUT)
set odb_file [expr {[info exists ::env(TRIAL_ODB)] ? $::env(TRIAL_ODB) : "$out/trial_routed.odb"}]
set drc_file [expr {[info exists ::env(TRIAL_DRC)] ? $::env(TRIAL_DRC) : "$out/drc.rpt"}]
set route_log [expr {[info exists ::env(TRIAL_ROUTE_LOG)] ? $::env(TRIAL_ROUTE_LOG) : "$out/route.log"}]
set figures_file $out/figures.txt

proc fail {message} {
    puts "FAIL trial: $message"
    exit 1
}

set inputs [list $odb_file]
if {![info exists ::env(TRIAL_SHAPES_ONLY)]} {
    lappend inputs $drc_file $route_log
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "$file not found"
    }
}
read_db $odb_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc rect_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc um {value} {
    global micron
    format %.3f [expr {$value / $micron}]
}

# A master rectangle placed by the instance's orientation and location.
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
        default {fail "instance [$inst getName] has orientation [$inst getOrient], not handled"}
    }
    lassign $points px1 py1 px2 py2
    return [list [expr {min($px1, $px2)}] [expr {min($py1, $py2)}] [expr {max($px1, $px2)}] [expr {max($py1, $py2)}]]
}

# Routed shapes of a net as {layer rect node} triples. The boxes of one via
# share a node, a segment has a node of its own.
proc net_shapes {net} {
    set shapes {}
    set node 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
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
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $node]
                    }
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $node]
                }
                incr node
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
                lassign [$box getViaXY] x y
                foreach cut [$via getBoxes] {
                    lappend shapes [list [[$cut getTechLayer] getName] [list [expr {$x + [$cut xMin]}] \
                        [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]] $node]
                }
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [rect_of $box] $node]
            }
            incr node
        }
    }
    return $shapes
}

proc find_root {parents node} {
    upvar $parents parent
    while {$parent($node) ne $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# COPIES AND THEIR OBSTRUCTIONS
set copies {}
set obstructions {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend copies $inst
    foreach box [[$inst getMaster] getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [place_rect $inst [rect_of $box]] [$inst getName]]
    }
}
if {[llength $copies] != 2} {
    fail "[llength $copies] block instances, not 2"
}

# CONNECTIVITY
# A net is routed when its terminals and routed shapes form one connected
# group: shapes join where they touch on a layer, and a via joins its layers.
set nets 0
set routed 0
set opens {}
set crossings {}
set shape_lines {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr nets
    set terminals {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terminals [list [[$box getTechLayer] getName] [rect_of $box] "port [$bterm getName]"]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend terminals [list [[$box getTechLayer] getName] [place_rect $inst [rect_of $box]] \
                    "pin [$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set shapes [net_shapes $net]
    foreach shape $shapes {
        lassign $shape layer rect
        lappend shape_lines "wire $layer [join [lmap value $rect {um $value}] { }]"
    }

    array unset parent
    set items {}
    foreach shape $shapes {
        lassign $shape layer rect node
        set parent(s$node) s$node
        lappend items [list $layer $rect s$node]
    }
    set index 0
    foreach terminal $terminals {
        lassign $terminal layer rect name
        set parent(t$index) t$index
        lappend items [list $layer $rect t$index]
        incr index
    }
    for {set i 0} {$i < [llength $items]} {incr i} {
        lassign [lindex $items $i] layer_a rect_a node_a
        for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
            lassign [lindex $items $j] layer_b rect_b node_b
            if {$layer_a eq $layer_b && [touches $rect_a $rect_b]} {
                set parent([find_root parent $node_a]) [find_root parent $node_b]
            }
        }
    }
    set groups [lsort -unique [lmap {name value} [array get parent] {find_root parent $name}]]
    set complete([$net getName]) [expr {[llength $terminals] >= 2 && [llength $groups] == 1}]
    if {$complete([$net getName])} {
        incr routed
    } else {
        lappend opens "[$net getName] ([llength $terminals] terminals, [llength $shapes] shapes, [llength $groups] groups)"
    }

    # OBSTRUCTION CROSSINGS
    foreach shape $shapes {
        lassign $shape layer rect
        if {![dict exists $obstructions $layer]} {
            continue
        }
        foreach obstruction [dict get $obstructions $layer] {
            lassign $obstruction box owner
            if {[overlaps $rect $box]} {
                lappend crossings "[$net getName] $layer [join [lmap value $rect {um $value}] { }] over $owner"
                break
            }
        }
    }
}

# BLOCK PINS
# Every signal pin of each copy must sit on a fully routed net.
set pins 0
set connected 0
foreach inst $copies {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend opens "[$inst getName]/[[$iterm getMTerm] getName] (no net)"
        } elseif {$complete([$net getName])} {
            incr connected
        }
    }
}

# PICTURE SHAPES
set stream [open $out/shapes.txt w]
puts $stream "die [join [lmap value [rect_of [$block getDieArea]] {um $value}] { }]"
foreach inst $copies {
    puts $stream "block [$inst getName] [join [lmap value [rect_of [$inst getBBox]] {um $value}] { }]"
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                puts $stream "pin [[$box getTechLayer] getName] [join [lmap value [place_rect $inst [rect_of $box]] {um $value}] { }]"
            }
        }
    }
}
dict for {layer entries} $obstructions {
    if {$layer eq "M5"} {
        foreach entry $entries {
            puts $stream "obs $layer [join [lmap value [lindex $entry 0] {um $value}] { }]"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $stream "port [[$box getTechLayer] getName] [join [lmap value [rect_of $box] {um $value}] { }]"
        }
    }
}
puts $stream [join $shape_lines "\n"]
close $stream

if {[info exists ::env(TRIAL_SHAPES_ONLY)]} {
    exit 0
}

# DETAILED ROUTER VIOLATIONS
# The report's count must agree with the router's last iteration summary.
set stream [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set stream [open $route_log]
set counts [regexp -all -inline -line {\[INFO DRT-0199\]\s+Number of violations = (\d+)} [read $stream]]
close $stream
if {![llength $counts]} {
    fail "no violation count (DRT-0199) in $route_log"
}
set logged [lindex $counts end]
if {$logged != $violations} {
    fail "$drc_file lists $violations violations, the router's last iteration reports $logged"
}

# FIGURES
set ports [llength [$block getBTerms]]
set stream [open $figures_file w]
puts $stream [format "%-24s %s" "copies" [join [lmap inst $copies {format "%s at %s %s" [$inst getName] \
    [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]}] ", "]]
puts $stream [format "%-24s %d" "block signal pins" $pins]
puts $stream [format "%-24s %d" "pins on routed nets" $connected]
puts $stream [format "%-24s %d" "top ports" $ports]
puts $stream [format "%-24s %d" "nets" $nets]
puts $stream [format "%-24s %d" "routed nets" $routed]
puts $stream [format "%-24s %d" "DRC violations" $violations]
puts $stream [format "%-24s %d" "obstruction crossings" [llength $crossings]]
foreach line [lrange $opens 0 9] {
    puts $stream "open net                 $line"
}
foreach line [lrange $crossings 0 9] {
    puts $stream "crossing                 $line"
}
close $stream

# RESULT
# Every failed check gets a line of its own.
set failures {}
if {$pins == 0 || $nets != $ports || $pins != $ports} {
    lappend failures "$pins block signal pins, $nets nets and $ports ports, expected one net and port per pin"
}
if {$routed != $nets || $connected != $pins} {
    lappend failures "[expr {$nets - $routed}] of $nets nets open, $connected of $pins block pins on routed nets, first [lindex $opens 0]"
}
if {$violations != 0} {
    lappend failures "$violations detailed routing violations in $drc_file"
}
if {[llength $crossings]} {
    lappend failures "[llength $crossings] top-level shapes cross an obstruction of a copy, first [lindex $crossings 0]"
}
foreach message $failures {
    puts "FAIL trial: $message"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS trial: $connected of $pins block pins on $routed of $nets nets fully routed, 0 DRC violations, 0 obstruction crossings"
