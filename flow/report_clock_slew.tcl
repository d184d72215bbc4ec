source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
if {$corner ni {ss ff}} {
    puts "FAIL clock-slew: CORNER must be ss or ff, not $corner"
    exit 1
}

# The self-test points these at a damaged copy.
set spef $build/views/megrim_tag_$corner.spef
if {[info exists ::env(CLOCK_SLEW_SPEF)]} {
    set spef $::env(CLOCK_SLEW_SPEF)
}
set report $build/reports/clock_slew_$corner.txt
if {[info exists ::env(CLOCK_SLEW_REPORT)]} {
    set report $::env(CLOCK_SLEW_REPORT)
}
file delete $report

proc fail {message} {
    global corner
    puts "FAIL clock-slew $corner: $message"
    exit 1
}

# ONE CORNER
# Each corner has a session of its own, so that no figure mixes corners.
if {![file exists $spef]} {
    fail "no parasitics at $spef"
}
read_db $build/final.odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $flow($libraries) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
read_spef $spef
read_constraints $flow(SDC_FILE)

# CLOCK PINS AND THEIR DRIVERS
# The driver is read from the database, so a flop behind a clock gate names
# the gate.
set scene [sta::cmd_scene]
set rows {}
set nets {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        fail "[get_full_name $pin] has no driving cell"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "SRAM" : "flop"}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    lappend rows [list [get_full_name $pin] $slew [string map {\\ ""} [$driver getName]] [[$driver getMaster] getName] $fanout $kind]
    dict set nets [$net getName] 1
}
if {[llength $rows] < 1000} {
    fail "only [llength $rows] clock pins found"
}

# A clock net left out of the SPEF would be timed with pin loads only and
# read low, so every one of them must carry wire capacitance.
set missing {}
foreach name [lsort [dict keys $nets]] {
    if {[[sta::find_net $name] wire_capacitance $scene max] <= 0.0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] clock nets without parasitics in $spef: [lrange $missing 0 4]"
}

# REPORT
set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $rows]]
set flops {}
foreach row $ranked {
    if {[lindex $row 5] eq "flop"} {
        lappend flops $row
    }
}
set stream [open $report w]
puts $stream "megrim_tag final database, corner $corner, slew at the clock pins of registers and SRAMs (flow/report_clock_slew.tcl)"
puts $stream "Parasitics from [file tail $spef]. The slew is the larger of rise and fall, late analysis."
puts $stream ""
puts $stream [format "%-4s %-70s %8s %-5s %-40s %-20s %6s" rank pin slew_ps kind driver driver_cell fanout]
set rank 0
foreach row [lrange $ranked 0 9] {
    lassign $row name slew driver master fanout kind
    puts $stream [format "%-4d %-70s %8.1f %-5s %-40s %-20s %6d" [incr rank] $name $slew $kind $driver $master $fanout]
}
puts $stream ""
lassign [lindex $ranked 0] name slew driver master fanout kind
set flop [lindex $flops 0]
set summary [format "Worst clock-pin slew at %s: %.1f ps at %s (%s, driven by %s %s, fanout %d); worst flop clock pin %.1f ps at %s (driven by %s, fanout %d); %d clock pins on %d nets" \
    $corner $slew $name $kind $driver $master $fanout \
    [lindex $flop 1] [lindex $flop 0] [lindex $flop 2] [lindex $flop 4] [llength $rows] [dict size $nets]]
puts $stream $summary
close $stream
puts [exec cat $report]
puts "PASS clock-slew $corner: [llength $rows] clock pins reported, all [dict size $nets] clock nets annotated"
