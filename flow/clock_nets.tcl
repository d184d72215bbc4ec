# CLOCK NETWORK
# The nets of both trees, from the clock ports through every buffer, inverter,
# delay cell and clock gate, in breadth-first order. Each entry is the net and
# its depth below the port.
proc clock_cell {master} {
    return [regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]
}

proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {core_clk cfg_clk} {
        lappend queue [list [[$block findBTerm $port] getNet] 0]
    }
    set seen {}
    set order {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        set name [$net getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        lappend order $entry
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![clock_cell [[$iterm getInst] getMaster]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $order
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {iterm} {
    set pin [get_pins [iterm_pin_name $iterm]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Worst slew on a clock net: the driver's output and every load's input.
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    return $worst
}

# SIZES
# Stronger cells of the same family and Vt, smallest first.
proc stronger_masters {master} {
    set name [$master getName]
    if {![regexp {^(BUF|ICG)x([0-9p]+)(f|DC)?_ASAP7_75t_(L|R|SL)$} $name -> family size style vt]} {
        return {}
    }
    set ladder [dict get {
        BUF {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
        ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    } $family]
    set current [lsearch -exact $ladder "${family}x${size}${style}"]
    if {$current < 0} {
        return {}
    }
    set db [ord::get_db]
    set stronger {}
    foreach stem [lrange $ladder [expr {$current + 1}] end] {
        set candidate [$db findMaster ${stem}_ASAP7_75t_$vt]
        if {$candidate ne "NULL"} {
            lappend stronger $candidate
        }
    }
    return $stronger
}

# CLONE
# The driver is copied beside the far half of its loads, which move to a net
# of their own. The copy takes the same inputs, so the depth of the tree and
# the cell delay stay as they were.
proc clone_driver {net index} {
    set block [ord::get_db_block]
    set driver [net_driver $net]
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
    # Loads sorted by distance from the driver along the long side; the
    # far half goes to the copy. Ties keep the database order.
    set keyed {}
    set position 0
    foreach load $loads {
        lappend keyed [list [expr {abs([lindex $load $axis] - $origin)}] $position]
        incr position
    }
    set keyed [lsort -real -index 0 [lsort -integer -index 1 $keyed]]
    set far {}
    foreach key [lrange $keyed [expr {[llength $keyed] / 2}] end] {
        lappend far [lindex $loads [lindex $key 1]]
    }

    return [copy_driver $net $far $index]
}

# The loads in far move to a copy of the net's driver, placed at their
# centre, with the same inputs.
proc copy_driver {net far index} {
    set block [ord::get_db_block]
    set inst [[net_driver $net] getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] "clkslew_$index"]
    set copy_net [odb::dbNet_create $block "clkslew_net_$index"]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            [$copy findITerm [$mterm getName]] connect $copy_net
        } else {
            [$copy findITerm [$mterm getName]] connect [$iterm getNet]
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $far])}]
    set y [expr {round($sum_y / [llength $far])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return 1
}

# REPAIR
# Nets are taken from the leaves up, so a driver that grows is seen again as a
# load of its parent net. A driver is first made stronger, and cloned once it
# is the strongest of its family.
proc repair_clock_slew {target passes report {parasitics placement} {clone 1}} {
    set stream [open $report w]
    puts $stream [format "%-4s %-48s %9s %-8s %s" pass net slew_ps action cell]
    set clones 0
    set changes 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -$parasitics
        set fixed 0
        foreach entry [lreverse [clock_tree_nets]] {
            set net [lindex $entry 0]
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            # Stronger cells need no new wire, so they are tried in turn on
            # the spot. A clone changes the nets and waits for the estimate
            # of the next pass.
            while {[set slew [net_worst_slew $net]] > $target} {
                set stronger [stronger_masters [$inst getMaster]]
                if {[llength $stronger]} {
                    set master [lindex $stronger 0]
                    $inst swapMaster $master
                    puts $stream [format "%-4d %-48s %9.1f %-8s %s" $pass [$net getName] $slew upsize [$master getName]]
                } elseif {$clone && [clone_driver $net [incr clones]]} {
                    puts $stream [format "%-4d %-48s %9.1f %-8s %s" $pass [$net getName] $slew clone clkslew_$clones]
                    incr fixed
                    incr changes
                    break
                } else {
                    break
                }
                incr fixed
                incr changes
            }
        }
        if {!$fixed} {
            break
        }
    }
    estimate_parasitics -$parasitics
    set worst 0.0
    set worst_net ""
    foreach entry [clock_tree_nets] {
        set net [lindex $entry 0]
        set slew [net_worst_slew $net]
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
    }
    puts $stream [format "changes %d, clones %d, worst clock slew %.1f ps on %s" $changes $clones $worst $worst_net]
    close $stream
    return [list $changes $worst $worst_net]
}

# NETS ACROSS MACROS
# Clock nets whose loads lie on both sides of a macro, across its short side
# or its long one, each with the macro's centre line and the axis (1 for x,
# 2 for y) across which the loads lie. The macros block M1 to M4, so the
# router takes such a net round them, and the placement estimate, which runs
# it straight, reads it short.
proc nets_across_macros {halo} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set across {}
    foreach entry [clock_tree_nets] {
        set net [lindex $entry 0]
        set driver [net_driver $net]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lassign [$iterm getAvgXY] ok x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set low_x [tcl::mathfunc::min {*}$xs]
        set high_x [tcl::mathfunc::max {*}$xs]
        set low_y [tcl::mathfunc::min {*}$ys]
        set high_y [tcl::mathfunc::max {*}$ys]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$low_x < $x1 && $high_x > $x2 && $low_y < $y2 && $high_y > $y1} {
                lappend across [list $net [expr {($x1 + $x2) / 2}] 1]
                break
            }
            if {$low_y < $y1 && $high_y > $y2 && $low_x < $x2 && $high_x > $x1} {
                lappend across [list $net [expr {($y1 + $y2) / 2}] 2]
                break
            }
        }
    }
    return $across
}
