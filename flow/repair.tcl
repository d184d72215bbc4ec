source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spare_flops.tcl
load_stage scan_stitch.odb

set_dont_use $flow(PLACE_DONT_USE)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The transition and fanout limits come from the constraints.
set start [clock milliseconds]
repair_design
estimate_parasitics -placement

# SETUP REPAIR
# Both corners are loaded and setup binds at ss.
repair_timing -setup -repair_tns 100
if {[restore_spare_flops]} {
    estimate_parasitics -placement
    repair_design
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
global_connect

# REPORT
lassign [standard_cell_area] cell_count cell_area
set stream [open $build/reports/repair.txt w]
puts $stream [format "repair time            %.0f s" $seconds]
puts $stream [format "standard cells         %d" $cell_count]
puts $stream [format "cell area              %.1f um2" $cell_area]
puts $stream [format "worst setup slack ss   %.1f ps" [sta::worst_slack -corner ss -max]]
puts $stream [format "total negative slack   %.1f ps" [sta::total_negative_slack -corner ss -max]]
close $stream
puts [exec cat $build/reports/repair.txt]

save_stage repair.odb
