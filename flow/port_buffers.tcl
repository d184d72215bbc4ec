# PORT BUFFERS AT THE PINS
# Every signal port's buffer is placed in the lowest rows beside its pin and
# fixed before global placement. The Liberty views model a port as a lumped
# pin capacitance, which does not follow a long wire between the pin and its
# first cell: at SS, reg_wdata[23] read 9.0 ps of input hold off flat timing
# over 47 um of port wire (10.9 fF), about 0.2 ps per micron, while ports
# with short wires read within 1.7 ps. A wire of at most 5 um keeps that part
# near 1 ps, well inside the 8 ps tolerance. The clock ports keep the
# buffers that the clock tree stage puts beside them.
#
# The buffers are also held don't-touch up to routing, because the repairs
# would otherwise resize some of them in place, and a fixed cell that grows
# cannot be legalized. Hold repair and odb's master swap refuse a don't-touch
# cell, so the hold is lifted around them (hold_port_buffers). The port nets
# themselves stay don't-touch, or hold repair puts its buffers between the
# pin and the port buffer.
set max_port_wire 5.0
set search_rows 4

set micron [expr {double([$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster $port_buffer]

# SCAN INPUT BUFFERS
# The scan inputs drive nothing until the chains are stitched, so buffer_ports
# leaves them out. Their buffers are made here, and scan stitching drives the
# first flop of each chain from the buffer's output net.
for {set chain 0} {$chain < $flow(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    if {[llength [[$port getNet] getITerms]]} {
        error "scan_in\[$chain\] already drives [llength [[$port getNet] getITerms]] pins"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_net_$chain]
}

# global_connect skips don't-touch cells, so the supplies are joined first.
global_connect

# PORTS AND THEIR BUFFERS
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$net getName] in {core_clk cfg_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "[$bterm getName] reaches [llength $iterms] cell pins, one port buffer expected"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "[$bterm getName] reaches [$inst getName], which is no buffer"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend port_buffers [list $pin_x [$bterm getName] $pin_y $inst]
}
set port_buffers [lsort -integer -index 0 [lsort -index 1 $port_buffers]]

# FREE SITES
# Taps, macros and their halos are the only placed cells at this point. One
# free site is kept on each side of a buffer for pin access.
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$search_rows - 1}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set halo [expr {round($flow(MACRO_HALO) * $micron)}]
set taken {}
foreach entry $rows {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$box yMin] - $grow < [$row_box yMax] && [$box yMax] + $grow > [$row_box yMin]} {
            lappend spans [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
        }
    }
    lappend taken $spans
}

proc span_is_free {spans low high} {
    foreach span $spans {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# PLACEMENT
# Each buffer takes the free spot nearest its pin, counted as the Manhattan
# distance from the pin's centre to the buffer's centre.
set worst_wire 0.0
set limit [expr {round($max_port_wire * $micron)}]
foreach entry $port_buffers {
    lassign $entry pin_x name pin_y inst
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index 1]
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set distance_y [expr {abs([$row_box yMin] + $height / 2 - $pin_y)}]
        set start [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width + $distance_y <= $limit} {incr step} {
            foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                if {$x < $origin || $x + $width > [$row_box xMax]} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $pin_x) + $distance_y}]
                if {$distance > $limit || ($best ne "" && $distance >= [lindex $best 0])} {
                    continue
                }
                if {[span_is_free [lindex $taken $index] [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
                    set best [list $distance $index $x]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free site within $max_port_wire um of $name"
    }
    lassign $best distance index x
    set row [lindex $rows $index 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [[$block findBTerm $name] getNet] setDoNotTouch 1
    lset taken $index [concat [lindex $taken $index] [list [list $x [expr {$x + $width}]]]]
    set worst_wire [expr {max($worst_wire, $distance / $micron)}]
}
set port_buffer_count [llength $port_buffers]
puts [format "port buffers: %d placed, farthest %.2f um from its pin" $port_buffer_count $worst_wire]
