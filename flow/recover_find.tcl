source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_db $build/eco.odb
read_libraries
set_parasitics

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database that it runs on, so
# the swaps are only found here and applied to the closed database in a
# session of their own. Each corner reads the same extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow(RCX_RULES)
write_spef $build/recover.spef
read_spef -corner ss $build/recover.spef
read_spef -corner ff $build/recover.spef

# The flow's constraints leave scan_en and test_mode free, so that the shift
# paths and the scan enable tree keep their hold and slew checks here.
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK NETWORK
# Clock buffers, clock gates and any cell that a clock net reaches keep their
# Vt, so that no latency or skew moves. A register's clock pin ends the walk.
set clock_cells {}
set nets [list [$block findNet core_clk] [$block findNet cfg_clk]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {$pin eq "CLK" && ![string match ICG* $master]} {
            continue
        }
        if {[dict exists $clock_cells [$inst getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "recover: [dict size $clock_cells] clock network cells keep their Vt"

# CANDIDATES
# Every other cell in SLVT or LVT can step up one Vt at a time, to the master
# of the same name and width. Fill, taps and macros have no Vt step.
set next_vt {SL L L R}
# Spare cells keep their Vt: the spare table lists them, and a spare has no
# timed path that would hold it back.
set spares {}
foreach name [spare_names] {
    dict set spares $name 1
}
set candidates {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $clock_cells [$inst getName]] || [dict exists $spares [$inst getName]]} {
        continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName]]} {
        continue
    }
    set pins [get_pins -of_objects $cell]
    if {[llength $pins]} {
        lappend candidates [list $inst $pins]
    }
}
puts "recover: [llength $candidates] candidate cells"

proc step_master {inst} {
    global next_vt db
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
        return NULL
    }
    set higher [$db findMaster $stem[dict get $next_vt $vt]]
    if {$higher eq "NULL" || [$higher getWidth] != [$master getWidth]} {
        return NULL
    }
    return $higher
}

proc cell_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The worst slack that a step of the cell can reach: the pins on its nets,
# and the outputs of the cells that it drives, whose delay and slew follow
# its own output slew.
proc reach_slack {pins} {
    set reached {}
    foreach pin $pins {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            lappend reached $other
            if {[get_property $pin direction] eq "output" && [get_property $other direction] eq "input"} {
                lappend reached {*}[get_pins -quiet -of_objects [get_cells -of_objects $other] -filter "direction == output"]
            }
        }
    }
    return [cell_slack $reached]
}

# The drivers of a pin's net and of that driver's inputs, whose slew the
# driver passes on.
proc slew_sources {pin_name} {
    set sources {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        lappend sources $cell
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                lappend sources [get_cells -of_objects $source]
            }
        }
    }
    return $sources
}

proc electrical_violators {} {
    global build
    report_check_types -max_slew -max_capacitance -violators > $build/reports/recover_electrical.txt
    set pins {}
    foreach line [split [exec cat $build/reports/recover_electrical.txt] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# GUARDS
# Recovery must lose no setup or hold at either corner, so the closed
# database's worst slacks, less 0.1 ps, are the floors that every swap keeps.
# The 0.1 ps is the resolution of the reports. Without it a round on the
# clean-checkout database ended 0.04 ps short through no step within reach,
# and more than 5,000 steps were taken back with it.
set setup_floor [expr {floor([sta::worst_slack -max] * 10.0) / 10.0 - 0.1}]
set hold_floor [expr {floor([sta::worst_slack -min] * 10.0) / 10.0 - 0.1}]
set before [list [sta::worst_slack -max] [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ss -min] \
    [sta::worst_slack -corner ff -min] [llength [electrical_violators]]]
if {[lindex $before 4]} {
    error "recover: the closed database already has [lindex $before 4] slew or capacitance misses"
}
puts [format "recover: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]

# ROUNDS
# Each round steps every candidate whose worst slack clears the floor by the
# round's margin, then takes back this round's steps on any cell whose path
# fell below a floor or whose net broke a slew or capacitance limit. The
# margins shrink, so the cells far from critical go up two steps.
# A cell whose step was taken back keeps its Vt in later rounds.
set swapped {}
set held {}
set round_number 0
foreach margin {300 200 120 80 50 30 20 12 6} {
    incr round_number
    # Slacks are all read before the first swap, since each swap would make
    # the next query update the timing.
    set steps {}
    foreach candidate $candidates {
        lassign $candidate inst pins
        set higher [step_master $inst]
        if {$higher ne "NULL" && ![dict exists $held [$inst getName]]
            && [cell_slack $pins] >= $setup_floor + $margin} {
            lappend steps [list $inst $higher $pins]
        }
    }
    set round {}
    foreach step $steps {
        lassign $step inst higher pins
        dict set round [$inst getName] [list $inst [$inst getMaster] $pins]
        $inst swapMaster $higher
    }
    set stepped [dict size $round]
    set taken_back 0

    for {set pass 0} {$pass < 20} {incr pass} {
        set back {}
        # A stepped cell is taken back when a path below the floor passes a
        # pin that its step reaches. The side loads count, since their pin
        # capacitance slows the drivers of those paths.
        if {[sta::worst_slack -max] < $setup_floor} {
            dict for {name entry} $round {
                if {[reach_slack [lindex $entry 2]] < $setup_floor} {
                    lappend back $name
                }
            }
        }
        if {[sta::worst_slack -min] < $hold_floor} {
            foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000] {
                set name [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName]
                if {[dict exists $round $name]} {
                    lappend back $name
                }
            }
        }
        # A slew or capacitance miss takes back the net's loads, its driver
        # and the cells that drive the driver, since a stepped load adds pin
        # capacitance and a slower input slew reaches the driver's output.
        set electrical [electrical_violators]
        foreach pin_name $electrical {
            set cells [slew_sources $pin_name]
            foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
                lappend cells [get_cells -of_objects $pin]
            }
            foreach cell $cells {
                set name [[sta::sta_to_db_inst $cell] getName]
                if {[dict exists $round $name]} {
                    lappend back $name
                }
            }
        }
        puts [format "recover: pass %d, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses, %d to take back" \
            $pass [sta::worst_slack -max] [sta::worst_slack -min] [llength $electrical] [llength [lsort -unique $back]]]
        set back [lsort -unique $back]
        if {![llength $back]} {
            if {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor
                && ![llength $electrical]} {
                break
            }
            # A miss that no single step explains, such as a clock arrival
            # moved by a register's clock pin, takes back the whole round.
            set back [dict keys $round]
        }
        foreach name $back {
            lassign [dict get $round $name] inst master
            $inst swapMaster $master
            dict unset round $name
            dict set held $name 1
        }
        incr taken_back [llength $back]
    }
    if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor
        || [llength [electrical_violators]]} {
        error "recover: round $round_number left a miss that none of its own steps explains"
    }
    dict for {name entry} $round {
        lassign $entry inst master
        if {![dict exists $swapped $name]} {
            dict set swapped $name [list [$master getName] [[$inst getMaster] getName]]
        } else {
            dict set swapped $name [list [lindex [dict get $swapped $name] 0] [[$inst getMaster] getName]]
        }
    }
    puts [format "recover: round %d, margin %d ps, %d stepped, %d taken back, setup %.1f ps, hold %.1f ps" \
        $round_number $margin $stepped $taken_back [sta::worst_slack -max] [sta::worst_slack -min]]
}

# SWAP LIST
# One line a cell: name, master in the closed database, master after recovery.
set stream [open $build/reports/recover_swaps.txt w]
dict for {name masters} $swapped {
    puts $stream "$name [join $masters { }]"
}
close $stream

# REPORT
set after [list [sta::worst_slack -max] [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ss -min] \
    [sta::worst_slack -corner ff -min] [llength [electrical_violators]]]
set stream [open $build/reports/recover.txt w]
puts $stream "cells stepped up       [dict size $swapped]"
puts $stream [format "%-28s %10s %10s" "" before after]
foreach label {"worst setup slack, ps" "worst setup slack ss, ps" "worst hold slack ss, ps" "worst hold slack ff, ps" "slew and capacitance misses"} \
    first $before second $after {
    puts $stream [format "%-28s %10.1f %10.1f" $label $first $second]
}
close $stream
puts [exec cat $build/reports/recover.txt]
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/reports/recover_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/reports/recover_paths.txt
