set build $::env(FLOW_BUILD)
source $build/settings.tcl
file mkdir $build/reports

# LIBRARIES AND CORNERS
# Setup is judged at ss, hold later at ff. The macros have one typical view,
# which both corners read.
proc read_libraries {} {
    global flow
    source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners ss ff
    foreach lib [concat $flow(WC_NLDM_LIB_FILES) $flow(ADDITIONAL_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $flow(BC_NLDM_LIB_FILES) $flow(ADDITIONAL_LIBS)] {
        read_liberty -corner ff $lib
    }
}

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the extraction rules' values. Clock wires are estimated on M5,
# since the platform's clock value (51 ohm/um) is far above what the tree's
# M4 to M7 routing gives.
proc set_parasitics {} {
    global flow
    source $flow(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# CONSTRAINTS
# Any query in the SDC that matches nothing stops the stage. OpenSTA only warns
# and goes on, which would leave a constraint silently unapplied.
proc read_constraints {{sdc ""}} {
    global flow
    if {$sdc eq ""} {
        set sdc $flow(FLOW_SDC)
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

proc load_stage {odb {sdc ""}} {
    global build
    read_db $build/$odb
    read_libraries
    set_parasitics
    read_constraints $sdc
}

# Each saved stage also leaves the checksum of its DEF, so that two builds of
# one commit can be compared stage by stage.
proc save_stage {odb} {
    global build
    # From the spares stage on, every saved database holds the spares as the
    # spare table lists them.
    if {$odb ni {floorplan.odb pdn.odb scan.odb global_place.odb}} {
        hold_spares
    }
    write_db $build/$odb
    set stage [file rootname $odb]
    set def $build/$stage.digest.def
    write_def $def
    set digest [lindex [exec sha256sum $def] 0]
    file delete $def
    set stream [open $build/reports/digest_$stage.txt w]
    puts $stream "$odb DEF sha256 $digest"
    close $stream
}

# COUNTS
proc standard_cell_area {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list $count [expr {$area / $micron / $micron}]]
}

# CHECKS
# Each raises an error, so the stage that calls it exits non-zero.
proc check_constraints {} {
    global build
    set report $build/reports/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -no_input_delay -no_output_delay -loops -generated_clocks > $report
    set findings [string trim [exec cat $report]]
    if {$findings ne ""} {
        error "check_setup findings, see $report:\n[join [lrange [split $findings \n] 0 20] \n]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "$name has orientation [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {([$box yMin] - [$core yMin]) % $row_height} {
            lappend problems "$name is off the row grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$inst getHalo] eq "NULL"} {
            lappend problems "$name has no halo"
        }
    }
    foreach first $macros {
        foreach second $macros {
            lassign $first name1 ax1 ay1 ax2 ay2
            lassign $second name2 bx1 by1 bx2 by2
            if {[string compare $name1 $name2] < 0 && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
                lappend problems "$name1 overlaps $name2"
            }
        }
    }
    if {[llength $problems]} {
        error "illegal macros:\n[join $problems \n]"
    }
    puts "macros: [llength $macros] legal"
}

# Before legal placement the cells do not touch the rails yet, so the grid is
# then checked on its own.
proc check_supplies {{placed 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins not connected: [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "supplies: every supply pin connected"
}

# CLOCK ARRIVAL
# Minimum, maximum and mean clock arrival at the flop clock pins of each
# clock, with the macro clock pins apart. With both corners loaded, the late
# arrival is the slow corner's and the early arrival the fast corner's.
proc report_clock_arrival {file} {
    set stream [open $file w]
    puts $stream [format "%-8s %-6s %-6s %6s %9s %9s %9s %9s" clock sinks edge count min_ps max_ps mean_ps spread_ps]
    foreach clock {core_clk cfg_clk} {
        set flops {}
        set macros {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend macros $pin
            } else {
                lappend flops $pin
            }
        }
        foreach {sinks pins} [list flops $flops macros $macros] {
            if {![llength $pins]} {
                continue
            }
            foreach edge {late early} property {arrival_max_rise arrival_min_rise} {
                set values {}
                foreach pin $pins {
                    lappend values [get_property $pin $property]
                }
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
                puts $stream [format "%-8s %-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $sinks $edge \
                    [llength $values] $low $high $mean [expr {$high - $low}]]
            }
        }
    }
    close $stream
}

# PORT BUFFERS
# Every signal port's buffer sits in the lowest rows beside its pin and is
# fixed. The Liberty views model a port as a lumped pin capacitance, which does
# not follow a long wire between the pin and its first cell: at SS,
# reg_wdata[23] read 9.0 ps of input hold off flat timing over 47 um of port
# wire (10.9 fF), about 0.2 ps per micron, while ports with short wires read
# within 1.7 ps. A wire of at most 5 um keeps that part near 1 ps, well inside
# the 8 ps tolerance. The clock ports have the buffers of the clock tree stage.
#
# The repairs resize some of these buffers in place, and a fixed cell that
# grows overlaps its neighbour. So every legalization places them again first,
# each at the free spot nearest its pin, counted as the Manhattan distance
# from the pin's centre to the buffer's centre, with one free site on each
# side for pin access. They are not don't-touch, since the repairs then stop
# at their pins.
proc port_buffer_list {} {
    set block [ord::get_db_block]
    set buffers {}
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
        lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return [lsort -integer -index 0 [lsort -index 1 $buffers]]
}

proc span_is_free {spans low high} {
    foreach span $spans {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

proc place_port_buffers {} {
    global flow
    set max_wire 5.0
    set search_rows 4
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set buffers [port_buffer_list]
    set own {}
    foreach entry $buffers {
        dict set own [lindex $entry 3] 1
    }

    # FREE SITES
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [[$row getBBox] yMin] $row]
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$search_rows - 1}]]
    set site_width [[[lindex $rows 0 1] getSite] getWidth]
    set halo [expr {round($flow(MACRO_HALO) * $micron)}]
    set taken {}
    foreach entry $rows {
        set row_box [[lindex $entry 1] getBBox]
        set spans {}
        foreach inst [$block getInsts] {
            if {![$inst isFixed] || [dict exists $own $inst]} {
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

    # PLACEMENT
    set worst 0.0
    set limit [expr {round($max_wire * $micron)}]
    foreach entry $buffers {
        lassign $entry pin_x name pin_y inst
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best {}
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row_box [[lindex $rows $index 1] getBBox]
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
                    if {[span_is_free [lindex $taken $index] [expr {$x - $site_width}] \
                            [expr {$x + $width + $site_width}]]} {
                        set best [list $distance $index $x]
                    }
                }
            }
        }
        if {$best eq ""} {
            error "no free site within $max_wire um of $name"
        }
        lassign $best distance index x
        set row [lindex $rows $index 1]
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset taken $index [concat [lindex $taken $index] [list [list $x [expr {$x + $width}]]]]
        set worst [expr {max($worst, $distance / $micron)}]
    }
    return $worst
}

proc legalize {} {
    place_port_buffers
    detailed_placement
}

# SPARE CELLS
# The spare table of the spares stage lists every spare cell with its master,
# place and tie pins. Later stages take the spares from it, never from a name
# pattern. Each row comes back as a dict keyed by the header's columns.
proc spare_table {} {
    global build
    set file $build/spares.tsv
    if {![file exists $file]} {
        error "no spare table $file"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set header [split [lindex $lines 0] \t]
    if {[lindex $header 0] ne "instance" || [llength $lines] < 2} {
        error "$file has no spare rows"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "unreadable line in $file: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

# Names of the spare cells of the given kinds: gates (with their tie cells),
# flops, or all.
proc spare_names {{which all}} {
    set names {}
    foreach row [spare_table] {
        set flop [expr {[dict get $row kind] eq "flop"}]
        if {$which eq "all" || ($which eq "flops" && $flop) || ($which eq "gates" && !$flop)} {
            lappend names [dict get $row instance]
        }
    }
    return $names
}

# Every stage after the spares stage asserts the table against its database:
# each spare has its master, place and orientation and is fixed; the gates
# and tie cells are don't-touch, with every tie pin still on its tie net,
# which is don't-touch too; each flop keeps D on its tie. A spare flop is not
# don't-touch, since the tree builder and the chain stitching connect it.
proc hold_spares {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set problems {}
    set count 0
    foreach row [spare_table] {
        set name [dict get $row instance]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name is gone"
            continue
        }
        incr count
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne [dict get $row master]} {
            lappend problems "$name is a [[$inst getMaster] getName], not a [dict get $row master]"
        }
        if {abs([$box xMin] / $micron - [dict get $row x_um]) > 0.0005
            || abs([$box yMin] / $micron - [dict get $row y_um]) > 0.0005
            || [$inst getOrient] ne [dict get $row orient]} {
            lappend problems "$name moved"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        set flop [expr {[dict get $row kind] eq "flop"}]
        if {!$flop} {
            $inst setDoNotTouch 1
        }
        foreach tie [split [dict get $row ties] ,] {
            lassign [split $tie =] pin net_name
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                lappend problems "$name/$pin is off its tie net $net_name"
                continue
            }
            # A flop's tie net still holds its scan input until stitching.
            set scan_inputs 0
            foreach other [[$iterm getNet] getITerms] {
                if {[[$other getMTerm] getName] eq "SI"} {
                    incr scan_inputs
                }
            }
            if {!$scan_inputs} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    if {[llength $problems]} {
        error "[llength $problems] spare cells differ from the spare table: [join [lrange $problems 0 9] {; }]"
    }
    puts "spares: $count cells as the spare table lists them"
    return $count
}
