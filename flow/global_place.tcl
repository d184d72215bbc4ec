source [file dirname [info script]]/common.tcl
load_stage scan.odb

set block [ord::get_db_block]
set_dont_use $flow(PLACE_DONT_USE)
set vt [lindex [split [lindex $flow(TIELO_CELL_AND_PORT) 0] _] end]
set port_buffer BUFx2_ASAP7_75t_$vt

# PORT BUFFERS
# Every port that switches gets its own buffer. The flow SDC leaves scan_en and
# test_mode free, because buffer_ports skips inputs under case analysis. The
# scan inputs drive nothing until the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$net getName] in {core_clk cfg_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "ports without a buffer: $unbuffered"
}
source [file dirname [info script]]/port_buffers.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
    -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) 0.25
set start [clock milliseconds]
global_placement -timing_driven -routability_driven \
    -density $flow(PLACE_DENSITY) \
    -pad_left $flow(PLACE_PAD_SITES) -pad_right $flow(PLACE_PAD_SITES)
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# REGISTER PORT REGION
# The cfg_clk flops, the handshake and the cfg-side synchronizers are held in
# an inclusive region at the west end of the south band, under the register
# port pins. Its height follows from their area at a low fill, which leaves
# room for port, repair, hold and clock buffers. The global placer diverges
# on a region this small (GPL-0305), so the region is made after it, the
# members' spread is scaled into the region, and detailed placement
# legalizes them inside it.
set micron [expr {double([$block getDbUnitsPerMicron])}]
# The members are kept in name order. Sorting the handles themselves would
# follow their addresses, and the group's order with them.
set members {}
foreach inst [all_registers -clock cfg_clk -cells] {
    set member [sta::sta_to_db_inst $inst]
    dict set members [$member getName] $member
}
foreach inst [$block getInsts] {
    if {[string match u_cdc_handshake/* [$inst getName]]} {
        dict set members [$inst getName] $inst
    }
}
set port_members {}
foreach name [lsort [dict keys $members]] {
    lappend port_members [dict get $members $name]
}
set port_area 0.0
foreach inst $port_members {
    set master [$inst getMaster]
    set port_area [expr {$port_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

set core [$block getCoreArea]
set port_west [expr {[$core xMin] / $micron}]
set port_south [expr {[$core yMin] / $micron}]
set port_east 0.0
foreach bterm [$block getBTerms] {
    if {[regexp {^(reg_|cfg_)} [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set port_east [expr {max($port_east, [$box xMax] / $micron)}]
    }
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
set port_rows [expr {max(8, int(ceil($port_area / $flow(PORT_REGION_FILL) / ($port_east - $port_west) / $row_height)))}]
set port_north [expr {$port_south + $port_rows * $row_height}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] / $micron - $flow(MACRO_HALO) < $port_north} {
        error "register port region reaches [$inst getName]"
    }
}

set port_region [odb::dbRegion_create $block register_port]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [$core xMin] [$core yMin] \
    [expr {round($port_east * $micron)}] [expr {round($port_north * $micron)}]
set port_group [odb::dbGroup_create $port_region register_port]

set xs {}
set ys {}
foreach inst $port_members {
    $port_group addInst $inst
    $port_region addInst $inst
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
}
set low_x [tcl::mathfunc::min {*}$xs]
set high_x [tcl::mathfunc::max {*}$xs]
set low_y [tcl::mathfunc::min {*}$ys]
set high_y [tcl::mathfunc::max {*}$ys]
set inner_x [expr {round(($port_east - $port_west - 2.0) * $micron)}]
set inner_y [expr {round(($port_north - $port_south - $row_height) * $micron)}]
foreach inst $port_members {
    set box [$inst getBBox]
    set x [expr {[$core xMin] + round(([$box xMin] - $low_x) * $inner_x / double(max(1, $high_x - $low_x)))}]
    set y [expr {[$core yMin] + round(([$box yMin] - $low_y) * $inner_y / double(max(1, $high_y - $low_y)))}]
    $inst setLocation $x $y
}

estimate_parasitics -placement

# CHECKS
global_connect
check_constraints
check_macros
check_supplies 0

# REPORT
lassign [standard_cell_area] cell_count cell_area
set stream [open $build/reports/global_place.txt w]
puts $stream [format "global placement time  %.0f s" $seconds]
puts $stream [format "standard cells         %d" $cell_count]
puts $stream [format "cell area              %.1f um2" $cell_area]
puts $stream [format "worst setup slack ss   %.1f ps" [sta::worst_slack -corner ss -max]]
puts $stream [format "port buffers           %d, farthest %.2f um from its pin" $port_buffer_count $worst_wire]
puts $stream [format "register port region   %.3f %.3f %.3f %.3f um, %d cells of %.1f um2" \
    $port_west $port_south $port_east $port_north [llength $port_members] $port_area]
close $stream
puts [exec cat $build/reports/global_place.txt]

save_stage global_place.odb
