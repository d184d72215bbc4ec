# DATA LIMITS REPORT
# Worst data transition, driver capacitance and fanout of one mode at one
# corner, on a routed database with its extracted parasitics, against the data
# limits of the constraints. Each net is given a class, so that the misses show
# where they lie. The clock tree nets are listed apart: they have their own
# 60 ps limit, which flow/report_clock_slew.tcl judges.
#
# Inputs, from the environment:
#   FLOW_BUILD      build folder whose settings.tcl gives the libraries
#   MODE            func or shift; CORNER ss, tt or ff
#   LIMITS_ODB      database; LIMITS_SPEF its parasitics of the corner, or
#                   placement or global_route for the estimate that the repair
#                   of that stage sees
#   LIMITS_ALL      optional: a table of every signal net
#   LIMITS_IDEAL_CLOCKS  optional: 1 for a database from before the tree
#   LIMITS_SDC      the mode's constraints
#   LIMITS_SLEW_PS, LIMITS_FANOUT
#                   optional: limits set on top of the constraints, to judge a
#                   database whose constraints predate them
#   LIMITS_REPORT   report file; a table of every net over a limit goes beside
#                   it with the suffix .tsv
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/clock_nets.tcl
# A database from before the tree is read with ideal clocks, so that the
# unbuilt clock nets do not slow the flop outputs.
set ::clock_tree_built [expr {!([info exists ::env(LIMITS_IDEAL_CLOCKS)] && $::env(LIMITS_IDEAL_CLOCKS))}]

proc fail {message} {
    puts "FAIL data-limits: $message"
    exit 1
}

foreach name {MODE CORNER LIMITS_ODB LIMITS_SPEF LIMITS_SDC LIMITS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {ss tt ff}} {
    fail "MODE must be func or shift and CORNER ss, tt or ff"
}
foreach name {LIMITS_ODB LIMITS_SPEF LIMITS_SDC} {
    if {$::env($name) ni {placement global_route} && ![file exists $::env($name)]} {
        fail "$::env($name) not found"
    }
}

# LIBERTY OF THE CORNER
# The kit's TT files follow the SS names.
switch $corner {
    ss {set cells $flow(WC_NLDM_LIB_FILES)}
    ff {set cells $flow(BC_NLDM_LIB_FILES)}
    tt {
        set cells {}
        foreach lib $flow(WC_NLDM_LIB_FILES) {
            lappend cells [file join [file dirname $lib] [string map {_SS_ _TT_} [file tail $lib]]]
        }
    }
}
foreach lib [concat $cells $flow(ADDITIONAL_LIBS)] {
    if {![file exists $lib]} {
        fail "$lib not found"
    }
}

read_db $::env(LIMITS_ODB)
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $cells $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
if {$::env(LIMITS_SPEF) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(LIMITS_SPEF) eq "global_route"} {
    # Estimated from a global route of the database, as the repair at global
    # route sees the wires, for the estimate-to-route comparison.
    set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
        -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) $flow(ROUTING_ADJUSTMENT)
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
} else {
    read_spef $::env(LIMITS_SPEF)
}
if {[catch {read_constraints $::env(LIMITS_SDC)} message]} {
    fail $message
}
if {[info exists ::env(LIMITS_SLEW_PS)] && $::env(LIMITS_SLEW_PS) ne ""} {
    set_max_transition $::env(LIMITS_SLEW_PS) [current_design]
}
if {[info exists ::env(LIMITS_FANOUT)] && $::env(LIMITS_FANOUT) ne ""} {
    set_max_fanout $::env(LIMITS_FANOUT) [current_design]
}

# LIMITS IN FORCE
# Either given above or set by the mode's constraints on the whole design.
proc sdc_limit {command} {
    global mode
    set value ""
    set stream [open $::env(LIMITS_SDC)]
    foreach line [split [read $stream] \n] {
        if {[regexp "^\\s*$command\\s+(\[0-9.\]+)\\s+\\\[current_design\\\]" $line -> found]} {
            set value $found
        }
    }
    close $stream
    return $value
}
set slew_limit [expr {[info exists ::env(LIMITS_SLEW_PS)] && $::env(LIMITS_SLEW_PS) ne "" \
    ? $::env(LIMITS_SLEW_PS) : [sdc_limit set_max_transition]}]
set fanout_limit [expr {[info exists ::env(LIMITS_FANOUT)] && $::env(LIMITS_FANOUT) ne "" \
    ? $::env(LIMITS_FANOUT) : [sdc_limit set_max_fanout]}]
if {$slew_limit eq "" || $fanout_limit eq ""} {
    fail "no design-wide transition or fanout limit in $::env(LIMITS_SDC) or the environment"
}

# NET CLASSES
# clock: a net of either tree. tie: driven by a tie cell. port: reaches a
# signal port. sram: reaches a macro pin. scan hop: reaches a scan input (SI).
# scan enable, test mode, reset: in the buffer tree from that port. The rest
# is logic.
set block [ord::get_db_block]
set clock_nets {}
foreach entry [clock_tree_nets] {
    dict set clock_nets [[lindex $entry 0] getName] 1
}
proc tree_nets {port} {
    global block
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set tree_of {}
foreach {port class} {scan_en "scan enable" test_mode "test mode" core_rst_n reset cfg_rst_n reset} {
    foreach name [dict keys [tree_nets $port]] {
        dict set tree_of $name $class
    }
}

proc net_class {net driver loads} {
    global clock_nets tree_of
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} {
        return clock
    }
    # Before the tree the clock nets are found by their pins: a clock gate's
    # output, or a load that the LEF marks as a clock pin.
    if {$driver ne "" && ![$driver is_top_level_port]
        && [string match ICG* [get_property [$driver instance] ref_name]]} {
        return clock
    }
    foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return clock
        }
    }
    if {[dict exists $tree_of $name]} {
        return [dict get $tree_of $name]
    }
    if {$driver ne "" && ![$driver is_top_level_port]
        && [string match TIE* [get_property [$driver instance] ref_name]]} {
        return tie
    }
    foreach pin [concat $driver $loads] {
        if {$pin ne "" && [$pin is_top_level_port]} {
            return port
        }
    }
    foreach pin $loads {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            return sram
        }
    }
    foreach pin $loads {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            return "scan hop"
        }
    }
    return logic
}

proc pin_slew_ps {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# EVERY SIGNAL NET
# The fanout counts the load pins, output ports among them.
set scene [sta::cmd_scene]
set rows {}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers [sta::net_driver_pins $net]
    set loads [sta::net_load_pins $net]
    if {![llength $loads]} {
        continue
    }
    set driver [lindex $drivers 0]
    set slew 0.0
    set worst_pin ""
    foreach pin [concat $drivers $loads] {
        set value [pin_slew_ps $pin]
        if {$value > $slew} {
            set slew $value
            set worst_pin [get_full_name $pin]
        }
    }
    set driver_cell [expr {$driver eq "" ? "none" : ([$driver is_top_level_port] ? "port" \
        : [get_property [$driver instance] ref_name])}]
    lappend rows [list [get_full_name $net] [net_class $net $driver $loads] [llength $loads] \
        $slew $worst_pin [expr {[$net capacitance $scene max] * 1e15}] $driver_cell]
}
if {![llength $rows]} {
    fail "no signal nets read"
}

# CAPACITANCE
# Against the Liberty limit of each driver pin, as OpenSTA reads it: the
# worst pin by slack, and the count of pins over.
set cap_file [file rootname $::env(LIMITS_REPORT)].cap.txt
report_check_types -max_capacitance -digits 2 > $cap_file
report_check_types -max_capacitance -violators -digits 2 >> $cap_file
set cap_worst ""
set cap_over 0
set stream [open $cap_file]
set cap_text [read $stream]
close $stream
foreach line [split $cap_text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack verdict]} {
        if {$cap_worst eq ""} {
            set cap_worst [list $pin $value $limit $slack]
        }
        if {$verdict eq "VIOLATED"} {
            incr cap_over
        }
    }
}
if {$cap_worst eq ""} {
    fail "no capacitance check read from $cap_file"
}
file delete $cap_file

# REPORT
set report $::env(LIMITS_REPORT)
set table [file rootname $report].tsv
set classes {logic port sram "scan hop" "scan enable" "test mode" reset tie clock}
foreach class $classes {
    dict set slew_over $class 0
    dict set fanout_over $class 0
    dict set worst_slew $class {0.0 - -}
    dict set worst_fanout $class {0 -}
}
set over_rows {}
foreach row $rows {
    lassign $row net class fanout slew pin capacitance cell
    if {$slew > [lindex [dict get $worst_slew $class] 0]} {
        dict set worst_slew $class [list $slew $pin $cell]
    }
    if {$fanout > [lindex [dict get $worst_fanout $class] 0]} {
        dict set worst_fanout $class [list $fanout $net]
    }
    set over {}
    if {$class ne "clock" && $slew > $slew_limit} {
        dict incr slew_over $class
        lappend over transition
    }
    if {$fanout > $fanout_limit} {
        dict incr fanout_over $class
        lappend over fanout
    }
    if {[llength $over]} {
        lappend over_rows [list $net $class $fanout [format %.1f $slew] $pin [format %.2f $capacitance] $cell [join $over ,]]
    }
}

set stream [open $report w]
puts $stream "data limits, mode $mode, corner [string toupper $corner]"
puts $stream "database $::env(LIMITS_ODB)"
puts $stream "parasitics $::env(LIMITS_SPEF)"
puts $stream "constraints $::env(LIMITS_SDC)"
puts $stream [format "limits: transition %s ps on data nets, fanout %s, capacitance from Liberty" $slew_limit $fanout_limit]
puts $stream [format "signal nets read %d" [llength $rows]]
puts $stream ""
puts $stream [format "%-12s %6s %9s %8s  %-44s %s" class nets worst_ps over "worst pin" "driver"]
foreach class $classes {
    set count 0
    foreach row $rows {
        if {[lindex $row 1] eq $class} {
            incr count
        }
    }
    lassign [dict get $worst_slew $class] slew pin cell
    puts $stream [format "%-12s %6d %9.1f %8s  %-44s %s" $class $count $slew \
        [expr {$class eq "clock" ? "-" : [dict get $slew_over $class]}] $pin $cell]
}
puts $stream ""
puts $stream [format "%-12s %8s %8s  %s" class fanout over "worst net"]
foreach class $classes {
    lassign [dict get $worst_fanout $class] fanout net
    puts $stream [format "%-12s %8d %8d  %s" $class $fanout [dict get $fanout_over $class] $net]
}
puts $stream ""
lassign $cap_worst pin value limit slack
puts $stream [format "capacitance: worst %s %s fF of %s fF (slack %s), %d pins over" $pin $value $limit $slack $cap_over]
set data_worst 0.0
set data_over 0
set fanout_worst 0
set fanout_over_all 0
foreach class $classes {
    if {$class ne "clock"} {
        set data_worst [expr {max($data_worst, [lindex [dict get $worst_slew $class] 0])}]
        incr data_over [dict get $slew_over $class]
    }
    set fanout_worst [expr {max($fanout_worst, [lindex [dict get $worst_fanout $class] 0])}]
    incr fanout_over_all [dict get $fanout_over $class]
}
puts $stream [format "summary %s %s: data transition worst %.1f ps, %d nets over %s; fanout worst %d, %d nets over %s; capacitance %d pins over" \
    $mode $corner $data_worst $data_over $slew_limit $fanout_worst $fanout_over_all $fanout_limit $cap_over]
close $stream

set stream [open $table w]
puts $stream "net\tclass\tfanout\ttransition_ps\tworst_pin\tcapacitance_ff\tdriver\tover"
foreach row [lsort -real -decreasing -index 3 $over_rows] {
    puts $stream [join $row \t]
}
close $stream
if {[info exists ::env(LIMITS_ALL)] && $::env(LIMITS_ALL) ne ""} {
    set stream [open $::env(LIMITS_ALL) w]
    puts $stream "net\tclass\tfanout\ttransition_ps\tworst_pin\tcapacitance_ff\tdriver"
    foreach row $rows {
        puts $stream [join $row \t]
    }
    close $stream
}
puts [exec cat $report]
puts "DONE data-limits $mode $corner"
