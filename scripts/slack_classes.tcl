set build $::env(FLOW_BUILD)
source $build/settings.tcl
set checkout [file dirname [file dirname $flow(SDC_FILE)]]
source $checkout/flow/common.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
source $flow(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $flow(WC_NLDM_LIB_FILES) $flow(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
set ::clock_tree_built [expr {$stage ni {placed}}]
read_constraints $checkout/constraints/megrim_tag_func.sdc
suppress_message STA 1010
if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
}

# SLACK OF EVERY REGISTER DATA PIN BY TOP-LEVEL UNIT
array set slacks {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
        continue
    }
    set unit [lindex [split $name /] 0]
    lappend slacks($unit) $slack
}
puts "$stage [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "placement estimate"}] (slack_classes.tcl)"
puts [format "%-16s %6s %8s %8s %8s %8s %8s" unit pins worst 10th 50th below_40 below_60]
foreach unit [lsort [array names slacks]] {
    set values [lsort -real $slacks($unit)]
    set count [llength $values]
    set below40 0
    set below60 0
    foreach value $values {
        if {$value < 40} { incr below40 }
        if {$value < 60} { incr below60 }
    }
    puts [format "%-16s %6d %8.1f %8.1f %8.1f %8d %8d" $unit $count [lindex $values 0] \
        [lindex $values [expr {min($count - 1, 9)}]] [lindex $values [expr {min($count - 1, 49)}]] $below40 $below60]
}
