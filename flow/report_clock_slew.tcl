source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
    global mode corner
    puts "FAIL clock-slew $mode $corner: $message"
    exit 1
}

if {$mode ni {func shift} || $corner ni {ss tt ff}} {
    fail "MODE must be func or shift and CORNER ss, tt or ff"
}
if {![info exists ::env(CLOCK_SLEW_LIMIT)] || ![string is double -strict $::env(CLOCK_SLEW_LIMIT)]
    || $::env(CLOCK_SLEW_LIMIT) <= 0} {
    fail "CLOCK_SLEW_LIMIT must be a transition in ps"
}
set limit [expr {double($::env(CLOCK_SLEW_LIMIT))}]

# INPUTS
# The self-test points these at damaged copies.
set odb $build/final.odb
if {[info exists ::env(CLOCK_SLEW_ODB)]} {
    set odb $::env(CLOCK_SLEW_ODB)
}
set spef $build/views/megrim_tag_[expr {$corner eq "ff" ? "ff" : "ss"}].spef
if {[info exists ::env(CLOCK_SLEW_SPEF)]} {
    set spef $::env(CLOCK_SLEW_SPEF)
}
set report $build/reports/clock_slew_${mode}_$corner.txt
if {[info exists ::env(CLOCK_SLEW_REPORT)]} {
    set report $::env(CLOCK_SLEW_REPORT)
}
set table [file rootname $report].tsv
file delete $report $table
set sdc [file normalize [file dirname [info script]]/../constraints/megrim_tag_$mode.sdc]
foreach input [list $odb $spef $sdc] {
    if {![file exists $input]} {
        fail "$input not found"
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
set absent {}
foreach lib [concat $cells $flow(ADDITIONAL_LIBS)] {
    if {![file exists $lib]} {
        lappend absent $lib
    }
}
if {[llength $absent]} {
    fail "[llength $absent] Liberty files not found: [join [lrange $absent 0 4] ", "]"
}

# ONE MODE AND CORNER
read_db $odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $cells $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
read_spef $spef
if {[catch {read_constraints $sdc} message]} {
    fail $message
}

# TREE WALK
# Starts at the clock ports and passes through buffers, inverters, clock gates
# and any other combinational cell. A register or macro pin ends the walk.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

proc pin_class {pin} {
    global register_clocks registers
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
        return SRAM
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        fail "no Liberty cell for [get_full_name $inst] ([[$db_inst getMaster] getName])"
    }
    set name [get_name $cell]
    if {[string match ICG* $name]} {
        return gate
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[dict exists $register_clocks [get_full_name $pin]]
        || [[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"} {
        return flop
    }
    if {[dict exists $registers [get_full_name $inst]]} {
        return "register data"
    }
    return logic
}

set scene [sta::cmd_scene]
set rows {}
set listed {}
set walked {}
set nets {}
set ports {}
set queue {}
foreach name {core_clk cfg_clk} {
    set port [sta::find_pin $name]
    if {$port eq "NULL"} {
        fail "no port $name"
    }
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other net] ne "NULL"} {
            lappend queue [$other net]
            dict set ports [get_full_name [$other net]] 1
            break
        }
    }
    $iterator finish
}

# A cell with two clock inputs, such as a mux, is met twice, so each pin is
# listed once only.
proc add_row {pin kind net} {
    global rows walked listed
    if {[dict exists $listed [get_full_name $pin]]} {
        return
    }
    dict set listed [get_full_name $pin] 1
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        fail "[get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
        set driver_name [get_full_name $driver]
        set driver_cell port
    } else {
        set driver_name [get_full_name [$driver instance]]
        set driver_cell [get_property [$driver instance] ref_name]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list [get_full_name $pin] $kind $slew $driver_name $driver_cell \
        [llength [sta::net_load_pins $net]] [get_full_name $net]]
    dict set walked [sta::sta_to_db_pin $pin] 1
}

while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} {
        continue
    }
    dict set nets $net_name $net
    foreach pin [sta::net_load_pins $net] {
        if {[$pin is_top_level_port]} {
            add_row $pin "output port" $net
            continue
        }
        set class [pin_class $pin]
        if {$class in {SRAM flop "register data"}} {
            add_row $pin $class $net
            continue
        }
        set root [expr {[dict exists $ports $net_name] && $class in {buffer inverter}}]
        add_row $pin [expr {$root ? "root buffer" : "$class in"}] $net
        foreach output [get_pins -of_objects [$pin instance] -filter direction==output] {
            set next [$output net]
            if {$next eq "NULL"} {
                continue
            }
            add_row $output [expr {$root ? "root buffer" : "$class out"}] $next
            lappend queue $next
        }
    }
}

# COVERAGE
# Every clock pin in the database must lie on the walk. The LEF marks those of
# the standard cells, and the SRAM LEFs do not, so theirs come from Liberty.
proc macro_clock_pins {master} {
    set names {}
    foreach port [get_lib_pins -quiet */$master/*] {
        if {[get_property $port is_clock]} {
            lappend names [get_name $port]
        }
    }
    return $names
}

set unreached {}
set macro_clocks {}
set macros 0
set clock_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clocks {}
    if {[$master isBlock]} {
        incr macros
        if {![dict exists $macro_clocks [$master getName]]} {
            dict set macro_clocks [$master getName] [macro_clock_pins [$master getName]]
        }
        set clocks [dict get $macro_clocks [$master getName]]
        if {![llength $clocks]} {
            fail "no Liberty clock pin on [$inst getName] ([$master getName])"
        }
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || ([$mterm getSigType] ne "CLOCK" && [$mterm getName] ni $clocks)} {
            continue
        }
        incr clock_pins
        if {![dict exists $walked $iterm]} {
            lappend unreached "[$inst getName]/[$mterm getName]"
        }
    }
}
set reached {}
foreach row $rows {
    dict set reached [lindex $row 0] 1
}
foreach name [dict keys $register_clocks] {
    if {![dict exists $reached $name]} {
        lappend unreached $name
    }
}
if {[llength $unreached]} {
    fail "[llength $unreached] clock pins not reached from the clock ports: [string map {\\ ""} [join [lrange $unreached 0 4] ", "]]"
}
set sram_instances {}
foreach row $rows {
    if {[lindex $row 1] eq "SRAM"} {
        dict set sram_instances [file dirname [lindex $row 0]] 1
    }
}
if {[dict size $sram_instances] < $macros} {
    fail "clock reaches [dict size $sram_instances] of $macros macros"
}

# A clock net left out of the SPEF would be timed with pin loads only and
# read low, so every one of them must carry wire capacitance.
set missing {}
foreach name [lsort [dict keys $nets]] {
    if {[[dict get $nets $name] wire_capacitance $scene max] <= 0.0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] clock nets without parasitics in $spef: [join [lrange $missing 0 4] ", "]"
}

# A constant from case analysis would leave a pin without a transition.
set flat {}
foreach row $rows {
    if {[lindex $row 2] <= 0.0} {
        lappend flat [lindex $row 0]
    }
}
if {[llength $flat]} {
    fail "[llength $flat] clock-tree pins without a transition: [join [lrange $flat 0 4] ", "]"
}

# FIGURES PER KIND
set ranked [lsort -real -decreasing -index 2 [lsort -index 0 $rows]]
set order {"root buffer" "buffer in" "buffer out" "inverter in" "inverter out" "gate in" "gate out"
    "logic in" "logic out" flop SRAM "register data" "output port"}
set kinds {}
foreach row $ranked {
    dict lappend kinds [lindex $row 1] $row
}
foreach kind [dict keys $kinds] {
    if {$kind ni $order} {
        fail "pin kind $kind has no place in the report"
    }
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set over {}
foreach row $ranked {
    if {[lindex $row 2] > $limit} {
        lappend over $row
    }
}

# REPORT
set corner_note [dict get {
    ss "SS Liberty with the SS SPEF."
    ff "FF Liberty with the FF SPEF."
    tt "TT Liberty with the SS SPEF, because the kit has one set of extraction rules."
} $corner]
set row_format "%-4s %-64s %-12s %8s %-40s %-20s %6s"
set stream [open $report w]
puts $stream "Clock-tree transition of megrim_tag, $mode mode, [string toupper $corner] (flow/report_clock_slew.tcl)"
puts $stream ""
puts $stream "Database [file tail $odb], constraints [file tail $sdc], parasitics [file tail $spef]."
puts $stream "$corner_note The SRAM views are typical only and serve every corner."
puts $stream "Each pin reads the larger of its rise and fall maximum transition, against a limit of [format %.1f $limit] ps."
puts $stream "[llength $rows] pins on [dict size $nets] nets from core_clk and cfg_clk, every net annotated from the SPEF."
puts $stream "All $clock_pins clock pins of the database's cells and $macros macros lie on the walk."
puts $stream "The clock port pins are not listed, since the SDC's driving cell sets their transition."
puts $stream ""
puts $stream "WORST PINS"
puts $stream [format $row_format rank pin kind slew_ps driver driver_cell fanout]
set rank 0
foreach row [lrange $ranked 0 9] {
    lassign $row name kind slew driver cell fanout
    puts $stream [format $row_format [incr rank] $name $kind [format %.1f $slew] $driver $cell $fanout]
}
puts $stream ""
puts $stream "PIN KINDS"
set kind_format "%-14s %6s %9s %9s %6s  %s"
puts $stream [format $kind_format kind pins worst_ps median_ps over worst_pin]
set tsv [open $table w]
puts $tsv [join {kind pins worst_ps median_ps worst_pin over_limit} \t]
foreach kind $order {
    if {![dict exists $kinds $kind]} {
        continue
    }
    set members [dict get $kinds $kind]
    set values {}
    set count 0
    foreach row $members {
        lappend values [lindex $row 2]
        if {[lindex $row 2] > $limit} {
            incr count
        }
    }
    set worst_pin [lindex $members 0 0]
    set worst [lindex $members 0 2]
    set middle [median $values]
    puts $stream [format $kind_format $kind [llength $members] [format %.1f $worst] [format %.1f $middle] $count $worst_pin]
    puts $tsv [join [list $kind [llength $members] [format %.1f $worst] [format %.1f $middle] $worst_pin $count] \t]
}
close $tsv
puts $stream ""
puts $stream "PINS OVER [format %.1f $limit] PS"
if {[llength $over]} {
    puts $stream [format $row_format "" pin kind slew_ps driver driver_cell fanout]
    foreach row $over {
        lassign $row name kind slew driver cell fanout
        puts $stream [format $row_format "" $name $kind [format %.1f $slew] $driver $cell $fanout]
    }
} else {
    puts $stream "none"
}
puts $stream ""
lassign [lindex $ranked 0] name kind slew
set summary [format "%s %s: worst %.1f ps at %s (%s), %d of %d clock-tree pins over %.1f ps" \
    $mode $corner $slew $name $kind [llength $over] [llength $rows] $limit]
puts $stream $summary
close $stream

# One puts of the whole report garbles long logs, so it goes out line by line.
set stream [open $report]
foreach line [split [string trimright [read $stream]] \n] {
    puts $line
}
close $stream

if {[llength $over]} {
    fail [format "%d clock-tree pins over %.1f ps, worst %.1f ps at %s (%s)" \
        [llength $over] $limit $slew $name $kind]
}
puts [format "PASS clock-slew %s %s: %d clock-tree pins at most %.1f ps, worst %.1f ps at %s (%s)" \
    $mode $corner [llength $rows] $limit $slew $name $kind]
