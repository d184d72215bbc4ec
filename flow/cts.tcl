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

# POST-TREE CONSTRAINTS
# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $flow(HOLD_MARGIN)
legalize
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
check_placement -verbose -report_file_name $build/reports/check_placement.txt

# CHECKS
global_connect
check_constraints
check_supplies

# REPORT
estimate_parasitics -placement
report_clock_arrival $build/reports/clock_skew.txt
lassign [standard_cell_area] cell_count cell_area
set stream [open $build/reports/cts.txt w]
puts $stream [format "tree and repair time     %.0f s" $seconds]
puts $stream [format "standard cells           %d" $cell_count]
puts $stream [format "cell area                %.1f um2" $cell_area]
puts $stream [format "worst setup slack ss     %.1f ps" [sta::worst_slack -corner ss -max]]
puts $stream [format "total negative slack ss  %.1f ps" [sta::total_negative_slack -corner ss -max]]
puts $stream [format "worst hold slack ss      %.1f ps" [sta::worst_slack -corner ss -min]]
puts $stream [format "worst hold slack ff      %.1f ps" [sta::worst_slack -corner ff -min]]
puts $stream [format "leaves split at macros   %d" [llength $split_leaves]]
close $stream
puts [exec cat $build/reports/cts.txt]

save_stage cts.odb
