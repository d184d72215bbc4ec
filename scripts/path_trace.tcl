set build $::env(FLOW_BUILD)
source $build/settings.tcl
if {[info exists ::env(CHECKOUT)]} {
    set checkout $::env(CHECKOUT)
} else {
    set checkout [file dirname [file dirname $flow(SDC_FILE)]]
}
source $checkout/flow/common.tcl

set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set report $::env(REPORT)
if {$parasitics ni {placement spef}} {
    error "PARASITICS must be placement or spef, not $parasitics"
}

# ONE CORNER
read_db $build/$stage.odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
if {$parasitics eq "spef"} {
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/megrim_tag_$corner.spef"}]
    read_spef $spef
} else {
    set spef ""
}

# The clocks are ideal up to the placed database and propagated from the tree on.
set ::clock_tree_built [expr {$stage ni {synth floorplan pdn scan global_place scan_stitch repair placed}}]
read_constraints $checkout/constraints/megrim_tag_$mode.sdc
suppress_message STA 1010
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "time unit is not 1 ps"
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set period [get_property [get_clocks core_clk] period]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc um {value} {
    global micron
    return [expr {$value / $micron}]
}

proc master_fields {master} {
    # Names such as OA211x2_ASAP7_75t_R give the function, the drive and the Vt.
    if {[regexp {^(.+?)x(\w+)_ASAP7_75t_(\w+)$} $master -> function size flavour]} {
        return [list $function x$size [dict get {R RVT L LVT SL SLVT} $flavour]]
    }
    return [list $master - -]
}

proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        return [lrange [$iterm getAvgXY] 1 2]
    }
    set bterm [sta::sta_to_db_port [sta::sta_pin_to_port $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_net_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        return [$iterm getNet]
    }
    return [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getNet]
}

proc fanout_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc clipped_length {x1 y1 x2 y2 box} {
    lassign $box name left bottom right top
    if {$y1 == $y2} {
        if {$y1 < $bottom || $y1 > $top} {
            return 0
        }
        return [expr {max(0, min(max($x1, $x2), $right) - max(min($x1, $x2), $left))}]
    }
    if {$x1 < $left || $x1 > $right} {
        return 0
    }
    return [expr {max(0, min(max($y1, $y2), $top) - max(min($y1, $y2), $bottom))}]
}

set wire_decoder [odb::dbWireDecoder]

# ROUTED LENGTH
# Sum of the centre lines of the routed segments, by layer and over each
# macro. Vias and patches add nothing. Returns {} for a net without wires.
proc routed_length {net} {
    global macros
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set over {}
    set decoder $::wire_decoder
    $decoder begin $wire
    set previous {}
    set layer ""
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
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
                dict incr layers $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                foreach macro $macros {
                    set inside [clipped_length $x1 $y1 $x2 $y2 $macro]
                    if {$inside > 0} {
                        dict incr over [lindex $macro 0] $inside
                    }
                }
            }
            set previous $point
        }
    }
    return [list $layers $over]
}

proc net_summary {net} {
    set box [$net getTermBBox]
    set hpwl [um [expr {[$box dx] + [$box dy]}]]
    set routed [routed_length $net]
    if {![llength $routed]} {
        return [list $hpwl - - - -]
    }
    lassign $routed layers over
    set total 0
    set by_layer {}
    foreach layer [lsort [dict keys $layers]] {
        set length [dict get $layers $layer]
        set total [expr {$total + $length}]
        lappend by_layer [format "%s:%.1f" $layer [um $length]]
    }
    set by_macro {}
    dict for {macro length} $over {
        lappend by_macro [format "%s:%.1f" $macro [um $length]]
    }
    set detour [expr {$hpwl > 0 ? [um $total] / $hpwl : 0}]
    return [list $hpwl [format %.1f [um $total]] [format %.2f $detour] [join $by_layer ,] \
        [expr {[llength $by_macro] ? [join $by_macro ,] : "-"}]]
}

proc find_path {from to} {
    if {[llength [get_pins -quiet $from]]} {
        set start [get_pins $from]
    } elseif {[llength [get_cells -quiet $from]]} {
        set start [get_cells $from]
    } else {
        set start [get_ports $from]
    }
    set end [expr {[llength [get_pins -quiet $to]] ? [get_pins $to] : [get_ports $to]}]
    return [lindex [find_timing_paths -path_delay max -from $start -to $end -group_path_count 1] 0]
}

# STAGES OF ONE PATH
proc trace_path {stream from to} {
    global period
    set path [find_path $from $to]
    if {$path eq ""} {
        error "no setup path from $from to $to"
    }
    # Path objects go stale at the next timing query, so everything is read first.
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_property $point pin] [get_property $point arrival] [$point edge]]
    }
    set required [expr {[$path data_required_time] * 1e12}]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set setup [expr {[$path margin] * 1e12}]
    set slack [get_property $path slack]
    set startpoint [get_property $path startpoint]
    set endpoint [get_property $path endpoint]
    set start_pin [lindex $points 0 0]
    set end_pin [lindex $points end 0]
    sta::redirect_string_begin
    report_checks -path_delay max -from $startpoint -to $endpoint \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
    set timer_report [sta::redirect_string_end]

    # CLOCK ARRIVALS
    # Taken from the timer's report: the launch and the capture clock pin of
    # the path are the lines of the two register instances with an edge mark.
    set launch_clock 0.0
    set launch_pin -
    set capture_clock ""
    set pessimism 0.0
    set section launch
    foreach line [split $timer_report \n] {
        if {[regexp {data arrival time} $line]} {
            set section capture
        }
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            set pessimism $value
        }
        if {![regexp {([-0-9.]+) [\^v] (\S+) \(} $line -> time name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin] || ![get_property $pin is_register_clock]} {
            continue
        }
        if {$section eq "launch" && ![sta::Pin_is_top_level_port $start_pin] && [$pin instance] eq [$start_pin instance]} {
            set launch_clock $time
            set launch_pin [get_property $pin lib_pin_name]
        }
        if {$section eq "capture" && [$pin instance] eq [$end_pin instance]} {
            set capture_clock [expr {$time - $period}]
        }
    }
    # Ideal clocks arrive at the edge. The timer report lists the capture pin
    # after the uncertainty there, so its line is not used.
    if {!$::clock_tree_built} {
        set launch_clock 0.0
        set capture_clock 0.0
    }
    if {$capture_clock eq ""} {
        error "no capture clock pin found in the timer report of $from -> $to"
    }
    if {$launch_pin eq "-" && ![sta::Pin_is_top_level_port $start_pin]} {
        error "no launch clock pin found in the timer report of $from -> $to"
    }
    puts $stream "path $from -> $to"
    puts $stream [format "slack %.1f ps, data arrival %.1f ps, data required %.1f ps" $slack $arrival $required]
    puts $stream [format "launch clock arrival %.1f ps, capture clock arrival %.1f ps (after the edge at %.0f ps), setup %.1f ps, reconvergence pessimism %.1f ps" \
        $launch_clock $capture_clock $period $setup $pessimism]
    puts $stream [format "data path from the launch clock pin %.1f ps" [expr {$arrival - $launch_clock}]]
    puts $stream ""
    puts $stream [format "%-4s %-52s %-10s %-4s %-4s %-3s %-3s %-3s %7s %7s %6s %7s %7s %7s %6s  %-28s %s" \
        step instance cell size vt in out edge cell_ps net_ps fanout dist_um hpwl_um route_um detour layers over_macro]

    # Points alternate between an input (or the start) and an output, then the next input.
    set previous_arrival $launch_clock
    set input "-"
    set step 0
    for {set index 0} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index] pin time edge
        set direction [get_property $pin direction]
        if {$index > 0 && $direction eq "input"} {
            set input [get_property $pin lib_pin_name]
            set previous_arrival $time
            if {$index == [llength $points] - 1} {
                incr step
                set instance [$pin instance]
                lassign [master_fields [get_property $instance ref_name]] function size vt
                puts $stream [format "%-4d %-52s %-10s %-4s %-4s %-3s %-3s %-3s %7s %7s %6s %7s %7s %7s %6s  %-28s %s" \
                    $step [get_full_name $instance] $function $size $vt $input - $edge - - - - - - - - -]
            }
            continue
        }
        incr step
        if {[sta::Pin_is_top_level_port $pin]} {
            set name [get_full_name $pin]
            lassign {port - -} function size vt
            set output_name -
        } else {
            set instance [$pin instance]
            set name [get_full_name $instance]
            lassign [master_fields [get_property $instance ref_name]] function size vt
            set output_name [get_property $pin lib_pin_name]
            if {$index == 0} {
                set input $launch_pin
            }
        }
        set cell_delay [expr {$time - $previous_arrival}]
        lassign [lindex $points [expr {$index + 1}]] next_pin next_time
        set net_delay [expr {$next_time - $time}]
        set net [db_net_of $pin]
        lassign [pin_xy $pin] x1 y1
        lassign [pin_xy $next_pin] x2 y2
        set distance [um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
        lassign [net_summary $net] hpwl routed detour layers over
        puts $stream [format "%-4d %-52s %-10s %-4s %-4s %-3s %-3s %-3s %7.1f %7.1f %6d %7.1f %7.1f %7s %6s  %-28s %s" \
            $step $name $function $size $vt $input $output_name $edge $cell_delay $net_delay \
            [fanout_of $net] $distance $hpwl $routed $detour $layers $over]
    }
    puts $stream ""
    puts $stream "timer report"
    puts $stream $timer_report
}

set stream [open $report w]
puts $stream "megrim_tag $stage database at $corner, mode $mode, parasitics [expr {$spef eq "" ? "estimated from $parasitics" : "from $spef"}] (path_trace.tcl)"
puts $stream "build $build"
puts $stream ""

# PATHS
if {[info exists ::env(PAIRS)]} {
    set pairs [open $::env(PAIRS)]
    foreach line [split [read $pairs] \n] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
            continue
        }
        trace_path $stream [lindex $line 0] [lindex $line 1]
    }
    close $pairs
}

# WORST ENDPOINTS
if {[info exists ::env(WORST)]} {
    set ranked {}
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(WORST) -endpoint_path_count 1] {
        lappend ranked [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $stream "$::env(WORST) worst setup endpoints"
    puts $stream [format "%-4s %9s  %-70s %s" rank slack_ps startpoint endpoint]
    set rank 0
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(WORST) - 1}]] {
        puts $stream [format "%-4d %9.1f  %-70s %s" [incr rank] {*}$entry]
    }
    puts $stream ""
}

# SLACK AT GIVEN ENDPOINTS
if {[info exists ::env(ENDPOINTS)]} {
    set endpoints [open $::env(ENDPOINTS)]
    puts $stream "setup slack at listed endpoints"
    puts $stream [format "%-70s %9s  %s" endpoint slack_ps worst_startpoint]
    foreach name [split [read $endpoints] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports $name]}]
        set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
        if {$path eq ""} {
            error "no setup path to $name"
        }
        puts $stream [format "%-70s %9.1f  %s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    close $endpoints
    puts $stream ""
}
close $stream
puts [exec cat $report]
