set build $::env(FLOW_BUILD)
source $build/settings.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {round(10 * $micron)}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts [format "macro %-40s %-18s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
}
set core [$block getCoreArea]
puts [format "core %.2f %.2f %.2f %.2f" [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]

proc clipped {x1 y1 x2 y2 left bottom right top} {
    if {$y1 == $y2} {
        if {$y1 < $bottom || $y1 > $top} { return 0 }
        return [expr {max(0, min(max($x1, $x2), $right) - max(min($x1, $x2), $left))}]
    }
    if {$x1 < $left || $x1 > $right} { return 0 }
    return [expr {max(0, min(max($y1, $y2), $top) - max(min($y1, $y2), $bottom))}]
}

# NETS
# Each signal net is put in the zone of the first macro whose box, grown by
# 10 um, its pins' box touches, or else in "core".
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set decoder [odb::dbWireDecoder]
array set zone_hpwl {}
array set zone_routed {}
array set zone_count {}
array set over {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    if {[$net getITermCount] + [$net getBTermCount] < 2} { continue }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set zone core
    foreach macro $macros {
        lassign $macro name left bottom right top
        if {[$box xMin] < $right + $margin && [$box xMax] > $left - $margin && [$box yMin] < $top + $margin && [$box yMax] > $bottom - $margin} {
            set zone $name
            break
        }
    }
    set total 0
    $decoder begin $wire
    set previous {}
    set layer ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} { break }
        if {$opcode in $starts} {
            set previous {}
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in $vias} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lassign $previous x1 y1
                lassign $point x2 y2
                set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                set total [expr {$total + $length}]
                foreach macro $macros {
                    lassign $macro name left bottom right top
                    set inside [clipped $x1 $y1 $x2 $y2 $left $bottom $right $top]
                    if {$inside > 0} {
                        set key "$name $layer"
                        if {![info exists over($key)]} { set over($key) 0 }
                        set over($key) [expr {$over($key) + $inside}]
                    }
                }
            }
            set previous $point
        }
    }
    foreach key [list $zone all] {
        if {![info exists zone_count($key)]} {
            set zone_count($key) 0; set zone_hpwl($key) 0; set zone_routed($key) 0
        }
        incr zone_count($key)
        set zone_hpwl($key) [expr {$zone_hpwl($key) + $hpwl}]
        set zone_routed($key) [expr {$zone_routed($key) + $total}]
    }
}
puts [format "%-40s %7s %12s %12s %7s" zone nets hpwl_um routed_um ratio]
foreach key [lsort [array names zone_count]] {
    puts [format "%-40s %7d %12.1f %12.1f %7.3f" $key $zone_count($key) [expr {$zone_hpwl($key) / $micron}] \
        [expr {$zone_routed($key) / $micron}] [expr {double($zone_routed($key)) / max(1, $zone_hpwl($key))}]]
}
puts "signal wire over each macro, by layer (um)"
foreach key [lsort [array names over]] {
    puts [format "over %-45s %10.1f" $key [expr {$over($key) / $micron}]]
}
