source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_nets.tcl
load_stage placed.odb

set block [ord::get_db_block]
set_dont_use $flow(PLACE_DONT_USE)
set start [clock milliseconds]

# MACRO CLOCK GATES
# Each SRAM clock pin hangs alone on a clock gate of its own. The tree builder
# pads such a gate, which has no register below it, with delay buffers up to
# the latency of the gated branches, and the first tree clocked the SRAMs up to
# 270 ps after the flops, which cost 4,300 hold buffers at their inputs. The
# gates are therefore taken off the tree here and hung back on it afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
            continue
        }
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
        }
        lappend macro_gates $gate
        [$gate findITerm CLK] disconnect
    }
}

# CLOCK TREE
# Both clocks get their own tree from their own port: core_clk from the
# centre of the south edge, cfg_clk from the register port at the west end.
# Dummy loads are left out, since the builder finds no master for its dummy
# inverter (CTS-0118).
# The builder has no bound on clock transition of its own. Characterized up
# to 60 ps and 50 fF it chose BUFx4 for the last trunk level, which then read
# 158 ps at SS, so it keeps the Liberty bounds and the limit is met by the
# repair after the tree.
clock_tree_synthesis \
    -root_buf $flow(CTS_ROOT_BUFFER) \
    -buf_list $flow(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $flow(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $flow(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $flow(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $flow(CTS_MACRO_CLUSTER_DIAMETER) \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

legalize

# MACRO CLOCK GATES BACK ON THE TREE
# Each gate is upsized to drive its SRAM pin, and takes the clock from the
# core_clk tree net whose late arrival is nearest to the flops' mean less a
# lead, with 1 ps counted for each um of distance. The SRAMs are then clocked
# a little ahead of the flops, which eases hold at their inputs and setup on
# their read data. The constraints are read only after this edit, since the
# timer keeps the clock network it found before it (check_setup then reports
# the SRAM read clocks as unclocked).
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set macro_clock_gate ICGx4_ASAP7_75t_R
set macro_clock_lead 150.0
set micron [expr {double([$block getDbUnitsPerMicron])}]
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set target [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals] - $macro_clock_lead}]

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_.*_core_clk$} [$inst getName]]} {
        set output [$inst findITerm Y]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend taps [list [$output getNet] $arrival {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
}
set stream [open $build/reports/macro_clocks.txt w]
puts $stream [format "%-52s %-26s %10s %10s" gate "tree net" arrival_ps distance_um]
foreach gate $macro_gates {
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    set box [$gate getBBox]
    set best ""
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $micron}]
        set cost [expr {abs($arrival - $target) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    lassign $best cost net arrival distance
    [$gate findITerm CLK] connect $net
    puts $stream [format "%-52s %-26s %10.1f %10.1f" [$gate getName] [$net getName] $arrival $distance]
}
puts $stream [format "flop mean late arrival %.1f ps, target at the gate %.1f ps" [expr {$target + $macro_clock_lead}] $target]
close $stream
puts [exec cat $build/reports/macro_clocks.txt]

# MACRO CLOCK DRIVERS
# An SRAM clock pin loads 25 fF, on which an ICGx4 reaches 95 ps at SS. A
# BUFx16f beside each pin drives it, and the gate drives only that buffer. The
# buffer is placed just outside the halo, level with the pin, on the side of
# the macro where the pin lies.
set macro_clock_buffer [[ord::get_db] findMaster $flow(MACRO_CLOCK_BUFFER)]
set halo [expr {round($flow(MACRO_HALO) * $micron)}]
set index 0
foreach gate $macro_gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set pin ""
    foreach iterm [$gate_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMin] - $halo - [$macro_clock_buffer getWidth]}]
    } else {
        set x [expr {[$macro xMax] + $halo}]
    }
    set y [expr {$pin_y - [$macro_clock_buffer getHeight] / 2}]
    set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}

# PORT CLOCK BUFFERS
# Each clock port feeds two roots, the register tree's and the gates', up to
# 57 um apart. Through the BUFx2 that the constraints put at every input that
# reaches 98 ps at SS, so a buffer beside the pin takes both roots.
set core [$block getCoreArea]
foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(CTS_ROOT_BUFFER)] portbuf_$port]
    set net [odb::dbNet_create $block portnet_$port]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
}

# PORT REGISTER CLOCKS
# The input budgets count from a register near the mean clock arrival, and an
# input port register gets no credit at hold for the clock path that it shares
# with that register, so the derates on the whole latency count against it. In
# release 1.3 the gates of the candidate input and of the register port's held
# address and data sat below leaves later than the mean, and every one of
# their ports took three to five hold buffers. A gate whose registers all
# capture input ports takes its clock from the ungated tree net that brings
# them a lead ahead of the mean, with 1 ps counted for each um from the gate to
# the nearest pin of the net. The clocks check allows 44.6 ps either side of
# the mean. The tree's levels lie 20 to 40 ps apart at SS, and a lead of 30 ps
# chose the same nets as this one.
set port_register_lead 20.0
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(core_clk|cfg_clk|scan_in|scan_en|test_mode|.*_rst_n)} $name]} {
        continue
    }
    set queue [list [$bterm getNet]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        foreach iterm [[lindex $queue $next] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                dict set port_registers [$inst getName] $name
            }
        }
    }
}

proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

proc gate_sinks {gate} {
    set sinks {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        foreach iterm [[lindex $queue $next] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_cell [$inst getMaster]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

set port_gates {}
foreach name [lsort [dict keys $port_registers]] {
    set gate [gate_above [$block findInst $name]]
    if {$gate ne "" && ![dict exists $port_gates [$gate getName]]} {
        set all 1
        foreach sink [gate_sinks $gate] {
            if {![dict exists $port_registers [$sink getName]]} {
                set all 0
            }
        }
        if {$all} {
            dict set port_gates [$gate getName] $gate
        }
    }
}

proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# ungated tree nets of each clock, with their late arrival
estimate_parasitics -placement
set ungated {}
foreach clock {core_clk cfg_clk} {
    set taps {}
    set queue [list [[$block findBTerm $clock] getNet]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [lindex $queue $next]
        set driver [net_driver $net]
        if {$driver ne ""} {
            lappend taps [list $net [late_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    dict set ungated $clock $taps
}

set removed_tree_buffers {}
set stream [open $build/reports/port_clocks.txt w]
puts $stream [format "%-36s %5s %-30s %-30s %9s %9s %9s" gate flops "old tree net" "new tree net" mean_ps before_ps after_ps]
dict for {gate_name gate} $port_gates {
    set clock ""
    dict for {name taps} $ungated {
        if {[[[$gate findITerm CLK] getNet] getName] in [lmap tap $taps {[lindex $tap 0] getName}]} {
            set clock $name
        }
    }
    if {$clock eq ""} {
        error "$gate_name is not clocked from an ungated tree net"
    }
    set taps [dict get $ungated $clock]
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend flops [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$flops] / [llength $flops]}]
    set sinks [gate_sinks $gate]
    set before [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks {late_arrival [$sink getName]/CLK}]] / [llength $sinks]}]
    set target [expr {[late_arrival $gate_name/CLK] - ($before - $mean + $port_register_lead)}]
    set old_net [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach tap $taps {
        lassign $tap net arrival
        set distance ""
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set reach [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / $micron}]
            if {$distance eq "" || $reach < $distance} {
                set distance $reach
            }
        }
        set cost [expr {abs($arrival - $target) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    set new_net [lindex $best 1]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $new_net

    # A tree buffer left with no load goes, and its driver after it. The
    # register port gate was the only load of a cfg_clk leaf, whose buffer
    # was otherwise left driving an unrouted net.
    set net $old_net
    while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
            && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![clock_cell [[$driver getInst] getMaster]] || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set cell [$driver getInst]
        set input [[$cell findITerm A] getNet]
        lappend removed_tree_buffers [$cell getName]
        set net_name [$net getName]
        delete_instance [get_cells [$cell getName]]
        delete_net [get_nets $net_name]
        set net $input
    }
    estimate_parasitics -placement
    set after [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks {late_arrival [$sink getName]/CLK}]] / [llength $sinks]}]
    puts $stream [format "%-36s %5d %-30s %-30s %9.1f %9.1f %9.1f" $gate_name [llength $sinks] \
        [$old_net getName] [$new_net getName] $mean $before $after]
}
puts $stream "[dict size $port_registers] input port registers, [dict size $port_gates] gates that hold only them; late arrivals at SS, lead $port_register_lead ps"
puts $stream "tree buffers left without load and removed: [llength $removed_tree_buffers] $removed_tree_buffers"
close $stream
puts [exec cat $build/reports/port_clocks.txt]

# LEAVES ACROSS MACROS
# A leaf whose loads lie on both sides of a macro is routed round it, which
# the placement estimate does not see: one leaf over a pair of layer banks
# read 66.8 ps at SS after routing, against under 45 ps here. The loads on
# the far side of the macro's centre line from the driver move to a copy of
# the driver, and a part that still crosses a macro is split again.
set split_leaves {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set crossing 0
    foreach entry [nets_across_macros $halo] {
        lassign $entry net centre axis
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_cell [[$iterm getInst] getMaster]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        incr crossing
        set driver [net_driver $net]
        set side [expr {[lindex [$driver getAvgXY] $axis] < $centre}]
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set position [$iterm getAvgXY]
                if {([lindex $position $axis] < $centre) != $side} {
                    lappend far [list $iterm {*}[lrange $position 1 2]]
                }
            }
        }
        if {[llength $far] && [copy_driver $net $far across_[expr {[llength $split_leaves] + 1}]]} {
            lappend split_leaves [$net getName]
        }
    }
    puts "leaves across macros, pass $pass: $crossing"
    if {!$crossing} {
        break
    }
}

# CLOCK SLEW REPAIR
# The estimate at this stage reads leaf wires short against the routed ones,
# so the nets are repaired to a target below the limit.
repair_clock_slew $flow(CLOCK_SLEW_TARGET) 6 $build/reports/cts_clock_slew.txt
puts [exec tail -n 1 $build/reports/cts_clock_slew.txt]
legalize

# SCAN ORDER
# The chains are stitched again from the built trees. Repair runs in a
# session of its own on the saved tree, since repair_design crashed (signal 11
# in dbNetwork::net) in the session that had edited the chains.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
source [file dirname [info script]]/scan_order.tcl

set stream [open $build/reports/cts_tree.txt w]
puts $stream [format "tree time                %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
puts $stream [format "leaves split at macros   %d" [llength $split_leaves]]
close $stream
write_db $build/cts_tree.odb
