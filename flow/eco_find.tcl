source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_db $build/routed.odb
read_libraries
set_parasitics

# EXTRACTED PARASITICS
# The repairs before routing saw estimated wires. The last slew misses show
# only on the extracted ones, so the ECO reads those at both corners. A
# high-fanout net in the pool met its limit at SS and missed it by 2 ps at FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow(RCX_RULES)
write_spef $build/eco.spef
read_spef -corner ss $build/eco.spef
read_spef -corner ff $build/eco.spef
# The flow's constraints leave scan_en and test_mode free, so the nets that
# switch only in shift mode (the scan enable tree, the scan hops) are read
# here too, with the functional mode's limits.
read_constraints

# SPARES
# No spare cell is swapped: the spare table lists them.
set spares {}
foreach name [spare_names] {
    dict set spares $name 1
}

set block [ord::get_db_block]
set db [ord::get_db]
set report $build/reports/eco_swaps.txt
set stream [open $report w]

# DRIVER SWAPS
# The swaps are found here and applied to the routed database by eco.tcl in a
# session of its own, because extraction drops the router's patches from the
# database that it runs on. A pin over its slew limit gets its net's driver
# swapped to the SLVT cell of the same size. The footprint is the same, so no cell moves and no wire is
# rerouted. Each driver is swapped once.
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    foreach line [split [exec cat $file] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set swapped {}
foreach pin_name [slew_violators $build/reports/eco_slew_before.txt] {
    set pin [get_pins $pin_name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set inst_name [$inst getName]
        if {$inst_name in $swapped || [dict exists $spares $inst_name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
            continue
        }
        set faster [$db findMaster ${stem}SL]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
            continue
        }
        $inst swapMaster $faster
        lappend swapped $inst_name
        puts $stream "$inst_name $master ${stem}SL $pin_name"
    }
}

# CLOCK PINS
# OpenSTA leaves the clock transition limit of the constraints out of its slew
# checks, so every pin of both trees is read here, at the slower corner. The
# driver of a net with a pin over the limit is swapped to SLVT as above.
source [file dirname [info script]]/clock_nets.tcl
proc clock_violators {limit} {
    set nets {}
    foreach entry [clock_tree_nets] {
        set net [lindex $entry 0]
        set slew [net_worst_slew $net]
        if {$slew > $limit} {
            lappend nets [list $net $slew]
        }
    }
    return $nets
}

set clock_swapped {}
foreach violator [clock_violators $flow(CLOCK_SLEW_LIMIT)] {
    lassign $violator net slew
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $spares [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        continue
    }
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
        continue
    }
    $inst swapMaster $faster
    lappend clock_swapped [$inst getName]
    puts $stream [format "%s %s %sSL clock net %s at %.1f ps" [$inst getName] $master $stem [$net getName] $slew]
}
close $stream
set clock_remaining [clock_violators $flow(CLOCK_SLEW_LIMIT)]
set clock_worst 0.0
foreach entry [clock_tree_nets] {
    set clock_worst [expr {max($clock_worst, [net_worst_slew [lindex $entry 0]])}]
}

# CHECK
# The swapped cells change no wire, so the extracted parasitics still hold.
set remaining [llength [slew_violators $build/reports/eco_slew_after.txt]]
set stream [open $report a]
close $stream
set summary $build/reports/eco.txt
set stream [open $summary w]
puts $stream "drivers swapped      [llength $swapped]"
puts $stream "slew misses left     $remaining"
puts $stream "clock drivers swapped [llength $clock_swapped]"
puts $stream [format "clock nets over %d ps left %d, worst clock pin %.1f ps" $flow(CLOCK_SLEW_LIMIT) [llength $clock_remaining] $clock_worst]
close $stream
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
puts [exec cat $report $summary]
if {$remaining} {
    error "$remaining slew misses remain after the ECO"
}
if {[llength $clock_remaining]} {
    error "[llength $clock_remaining] clock nets remain over the transition limit after the ECO"
}

