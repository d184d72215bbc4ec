# SCAN ORDER BY CLOCK TREE
# The chains of scan stitching follow placement alone, so half of their hops
# join flops on different leaves of the tree, and hold repair pads the shift
# paths where the capture leaf is later. Here every chain is stitched again
# from the built trees: consecutive flops share a leaf wherever they can, and
# a move between leaves prefers a leaf whose clock is no later. Sourced by
# cts.tcl once the trees exist and before timing repair.

set order_start [clock milliseconds]
set order_micron [expr {double([$block getDbUnitsPerMicron])}]
set order_chains [expr {$flow(SCAN_CHAINS) - 1}]

# A move to a leaf whose clock comes 1 ps later costs as much as 20 um of
# scan wire. On the release 1.3 tree this weight left 293 of 548 moves
# between leaves to a later clock at FF, the largest by 10.2 ps, for 16% more
# scan wire than the placement order. Without the weight the median hop
# between leaves rose by 1.2 ps and the largest by 18.9 ps.
set rise_weight 20.0

proc order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc order_location {iterm} {
    global order_micron
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / $order_micron}] [expr {$y / $order_micron}]]
}

proc order_distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# FLOPS, CLOCKS AND LEAVES
set order_clock {}
foreach clock {core_clk cfg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set order_clock [sta::sta_to_db_inst $cell] $clock
    }
}
set order_flops {}
set order_leaf {}
set order_arrival {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $order_clock $inst]} {
        error "scan order: [$inst getName] is on neither clock"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf [expr {$clock_net eq "NULL" ? "NULL" : [order_driver $clock_net]}]
    if {$leaf eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$leaf getInst] getMaster] getName]]} {
        error "scan order: the clock pin of [$inst getName] is not driven by a clock buffer"
    }
    lappend order_flops $inst
    dict set order_leaf $inst [[$leaf getInst] getName]
    dict set order_arrival $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

# PLACEMENT ORDER
# Each scan input is traced back through buffers to the flop or scan input
# buffer that drives it, which gives the chains as they stand.
proc order_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [order_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match scan_in_buffer_* [$inst getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return NULL
        }
        set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    }
    return NULL
}

set wire_before 0.0
foreach inst $order_flops {
    set scan_input [$inst findITerm SI]
    set source [order_source $scan_input]
    if {$source eq "NULL"} {
        error "scan order: the scan input of [$inst getName] is not reached from a flop or a scan input buffer"
    }
    set wire_before [expr {$wire_before + [order_distance [order_location $source] [order_location $scan_input]]}]
}
for {set chain 0} {$chain < $flow(SCAN_CHAINS)} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_input [[[order_driver $out_net] getInst] findITerm A]
    set source [order_source $out_input]
    if {$source eq "NULL"} {
        error "scan order: scan_out\[$chain\] is not reached from a flop"
    }
    set wire_before [expr {$wire_before + [order_distance [order_location $source] [order_location $out_input]]}]
}

# SYNCHRONIZERS
# A first stage stays followed by the stage that it feeds, so that its output
# reaches nothing but that flop and never a scan output.
proc order_second_stage {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set next 0} {$next < [llength $queue] && $next < 16} {incr next} {
        set net [lindex $queue $next]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "D"} {
                lappend found $load
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {!([string match SDF* $master] && $pin eq "SI")} {
                return NULL
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

set order_second {}
foreach inst $order_flops {
    if {![string match *meta_q* [$inst getName]]} {
        continue
    }
    set second [order_second_stage $inst]
    if {$second eq "NULL" || [dict get $order_clock $second] ne [dict get $order_clock $inst]} {
        error "scan order: synchronizer [$inst getName] does not feed a single flop of its own clock"
    }
    dict set order_second $inst $second
}

# UNITS
# A unit is a flop, or the two stages of a synchronizer on the first stage's
# leaf. It is entered at its first flop and left at its last.
set seconds [dict values $order_second]
set order_units {core_clk {} cfg_clk {}}
foreach inst $order_flops {
    if {$inst in $seconds} {
        continue
    }
    set members [list $inst]
    if {[dict exists $order_second $inst]} {
        lappend members [dict get $order_second $inst]
    }
    dict lappend order_units [dict get $order_clock $inst] [dict create members $members \
        leaf [dict get $order_leaf $inst] arrival [dict get $order_arrival $inst] \
        entry [order_location [$inst findITerm SI]] exit [order_location [[lindex $members end] findITerm QN]] \
        name [$inst getName]]
}

# BANDS
# The core flops are cut into bands of equal flop count by the centre of
# their leaf, from south to north. A leaf on the cut is shared by two chains.
proc order_bands {units count} {
    set leaves {}
    foreach unit $units {
        dict lappend leaves [dict get $unit leaf] $unit
    }
    set centre {}
    dict for {leaf members} $leaves {
        set total 0.0
        foreach unit $members {
            set total [expr {$total + [lindex [dict get $unit entry] 1]}]
        }
        dict set centre $leaf [expr {$total / [llength $members]}]
    }
    set keyed {}
    foreach unit $units {
        set leaf [dict get $unit leaf]
        lappend keyed [list [dict get $centre $leaf] $leaf [lindex [dict get $unit entry] 1] [dict get $unit name] $unit]
    }
    set keyed [lsort -real -index 0 [lsort -index 1 [lsort -real -index 2 [lsort -index 3 $keyed]]]]
    set flops 0
    foreach entry $keyed {
        incr flops [llength [dict get [lindex $entry 4] members]]
    }
    set bands {}
    set band {}
    set filled 0
    foreach entry $keyed {
        set unit [lindex $entry 4]
        lappend band $unit
        incr filled [llength [dict get $unit members]]
        if {[llength $bands] < $count - 1 && $filled >= ([llength $bands] + 1) * $flops / double($count)} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band
    return $bands
}

# CHAIN ORDER
# A chain runs from its scan input buffer to its scan output buffer. A move
# from one leaf to the next costs the distance between their centres plus the
# rise weight for each ps by which the next leaf's clock is later. The leaves
# are first taken by lowest cost, then each leaf in turn is moved to the place
# in the sequence where the total cost falls most, until no move gains.
# Within a leaf, the nearest unit follows.
proc order_cost {from to} {
    global order_centre order_time rise_weight
    set cost [order_distance [dict get $order_centre $from] [dict get $order_centre $to]]
    if {[dict exists $order_time $from] && [dict exists $order_time $to]} {
        set cost [expr {$cost + $rise_weight * max(0.0, [dict get $order_time $to] - [dict get $order_time $from])}]
    }
    return $cost
}

proc order_chain {units start end} {
    global order_centre order_time
    set leaves {}
    foreach unit $units {
        dict lappend leaves [dict get $unit leaf] $unit
    }
    set order_centre [dict create :start $start :end $end]
    set order_time {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        set time 0.0
        foreach unit $members {
            set x [expr {$x + [lindex [dict get $unit entry] 0]}]
            set y [expr {$y + [lindex [dict get $unit entry] 1]}]
            set time [expr {$time + [dict get $unit arrival]}]
        }
        set count [llength $members]
        dict set order_centre $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
        dict set order_time $leaf [expr {$time / $count}]
    }

    # lowest cost first
    set open [lsort [dict keys $leaves]]
    set sequence {}
    set current :start
    while {[llength $open]} {
        set best ""
        foreach leaf $open {
            set cost [order_cost $current $leaf]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $leaf]
            }
        }
        set current [lindex $best 1]
        lappend sequence $current
        set open [lsearch -all -inline -not -exact $open $current]
    }

    # single leaf moves
    for {set pass 0} {$pass < 50} {incr pass} {
        set moved 0
        for {set index 0} {$index < [llength $sequence]} {incr index} {
            set full [concat :start $sequence :end]
            set position [expr {$index + 1}]
            set leaf [lindex $full $position]
            set before [lindex $full $position-1]
            set after [lindex $full $position+1]
            set gain [expr {[order_cost $before $leaf] + [order_cost $leaf $after] - [order_cost $before $after]}]
            set rest [lreplace $full $position $position]
            set best ""
            for {set slot 1} {$slot < [llength $rest]} {incr slot} {
                set left [lindex $rest $slot-1]
                set right [lindex $rest $slot]
                set change [expr {[order_cost $left $leaf] + [order_cost $leaf $right] - [order_cost $left $right] - $gain}]
                if {$change < -1e-6 && ($best eq "" || $change < [lindex $best 0])} {
                    set best [list $change $slot]
                }
            }
            if {$best ne ""} {
                set full [linsert $rest [lindex $best 1] $leaf]
                set sequence [lrange $full 1 end-1]
                incr moved
            }
        }
        if {!$moved} {
            break
        }
    }

    set position $start
    set order {}
    foreach leaf $sequence {
        set remaining [dict get $leaves $leaf]
        while {[llength $remaining]} {
            set best ""
            foreach unit $remaining {
                set distance [order_distance $position [dict get $unit entry]]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $unit]
                }
            }
            set unit [lindex $best 1]
            lappend order $unit
            set position [dict get $unit exit]
            set remaining [lsearch -all -inline -not -exact $remaining $unit]
        }
    }
    return $order
}

proc order_ports {chain} {
    set block [ord::get_db_block]
    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    if {$in_buffer eq "NULL"} {
        error "scan order: no scan input buffer for chain $chain"
    }
    set out_driver [order_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$out_driver eq "NULL"} {
        error "scan order: scan_out\[$chain\] has no buffer"
    }
    return [list [order_location [$in_buffer findITerm Y]] [order_location [[$out_driver getInst] findITerm A]]]
}

set order_spares {}
foreach name [spare_names flops] {
    dict set order_spares $name 1
}
set order_result {}
set chain 0
foreach band [concat [order_bands [dict get $order_units core_clk] $order_chains] [list [dict get $order_units cfg_clk]]] {
    lappend order_result [order_chain $band {*}[order_ports $chain]]
    incr chain
}

# STITCHING
# Each scan input takes the previous flop's QN net directly, and buffers that
# then drive nothing go, in name order. They are deleted through the timer's
# netlist commands, since repair_design crashed on a buffer deleted in odb alone.
set old_nets {}
set new_wire 0.0
set chain_lengths {}
set same_leaf 0
set moves 0
set rises {}
set stream [open $build/reports/scan_chains.txt w]
puts $stream [format "%-5s %-8s %-60s %-8s %-13s %s" chain position flop clock load_inverted unload_inverted]
for {set chain 0} {$chain < $flow(SCAN_CHAINS)} {incr chain} {
    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    if {$in_buffer eq "NULL"} {
        error "scan order: no scan input buffer for chain $chain"
    }
    set net [[$in_buffer findITerm Y] getNet]
    set source [$in_buffer findITerm Y]
    set flops {}
    foreach unit [lindex $order_result $chain] {
        lappend flops {*}[dict get $unit members]
    }

    # No spare flop ends a chain, as in scan stitching.
    set trailing {}
    while {[llength $flops] > 1 && [dict exists $order_spares [[lindex $flops end] getName]]} {
        set trailing [linsert $trailing 0 [lindex $flops end]]
        set flops [lrange $flops 0 end-1]
    }
    if {[llength $trailing]} {
        set index [expr {[llength $flops] - 1}]
        while {$index > 0 && [dict exists $order_second [lindex $flops [expr {$index - 1}]]]} {
            incr index -1
        }
        set flops [linsert $flops $index {*}$trailing]
    }
    set length [llength $flops]
    lappend chain_lengths $length
    set previous ""
    set position 0
    foreach inst $flops {
        incr position
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            dict set old_nets [[$scan_input getNet] getName] [$scan_input getNet]
            $scan_input disconnect
        }
        $scan_input connect $net
        set new_wire [expr {$new_wire + [order_distance [order_location $source] [order_location $scan_input]]}]
        if {$previous ne ""} {
            if {[dict get $order_leaf $previous] eq [dict get $order_leaf $inst]} {
                incr same_leaf
            } else {
                incr moves
                lappend rises [expr {[dict get $order_arrival $inst] - [dict get $order_arrival $previous]}]
            }
        }
        set source [$inst findITerm QN]
        set net [$source getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_qn_order_[$inst getId]]
            $source connect $net
        }
        puts $stream [format "%-5d %-8d %-60s %-8s %-13s %s" $chain $position [$inst getName] \
            [dict get $order_clock $inst] [expr {($position - 1) % 2 ? "yes" : "no"}] \
            [expr {($length - $position + 1) % 2 ? "yes" : "no"}]]
        set previous $inst
    }
    if {[dict exists $order_second [lindex $flops end]]} {
        error "scan order: chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    set out_buffer [[order_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set out_input [$out_buffer findITerm A]
    dict set old_nets [[$out_input getNet] getName] [$out_input getNet]
    $out_input disconnect
    $out_input connect $net
    set new_wire [expr {$new_wire + [order_distance [order_location $source] [order_location $out_input]]}]
}
close $stream
if {[tcl::mathop::+ {*}$chain_lengths] != [llength $order_flops]} {
    error "scan order: [tcl::mathop::+ {*}$chain_lengths] flops on the chains, [llength $order_flops] scan flops"
}

set removed_buffers {}
set pending [lsort [dict keys $old_nets]]
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
        delete_net [get_nets -quiet $name]
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        continue
    }
    if {![regexp {^(BUF|INV|HB)} $master] || [string match scan_in_buffer_* [$inst getName]]} {
        error "scan order: [$net getName] lost its loads but is driven by [$inst getName] ($master)"
    }
    set input [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    lappend removed_buffers [$inst getName]
    delete_instance [get_cells [$inst getName]]
    delete_net [get_nets $name]
    if {$input ne "NULL"} {
        set pending [lsort -unique [linsert $pending 0 [$input getName]]]
    }
}

# REPORT
set rise_count 0
set rise_max 0.0
foreach rise $rises {
    if {$rise > 0.0} {
        incr rise_count
        set rise_max [expr {max($rise_max, $rise)}]
    }
}
set stream [open $build/reports/scan_order.txt w]
puts $stream [format "chain lengths                  %s" $chain_lengths]
puts $stream [format "hops within a leaf             %d" $same_leaf]
puts $stream [format "moves between leaves           %d" $moves]
puts $stream [format "moves to a later clock at FF   %d, largest %.1f ps" $rise_count $rise_max]
puts $stream [format "scan wire, placement order     %.1f um" $wire_before]
puts $stream [format "scan wire, tree order          %.1f um" $new_wire]
puts $stream [format "buffers removed                %d %s" [llength $removed_buffers] $removed_buffers]
puts $stream [format "order time                     %.1f s" [expr {([clock milliseconds] - $order_start) / 1000.0}]]
close $stream
puts [exec cat $build/reports/scan_order.txt]
