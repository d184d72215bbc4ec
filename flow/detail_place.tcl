source [file dirname [info script]]/common.tcl
load_stage repair.odb

# LEGALIZATION
# No optimize_mirroring here or after the tree. It visits nets of equal length
# in an order that follows memory addresses, so one placement mirrored 19,044
# cells in one run and 19,045 in the next, and the builds parted from there.
set start [clock milliseconds]
legalize
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
check_placement -verbose -report_file_name $build/reports/check_placement.txt
source [file dirname [info script]]/check_port_buffers.tcl

# CHECKS
global_connect
check_constraints
check_macros
check_supplies

# REPORT
estimate_parasitics -placement
lassign [standard_cell_area] cell_count cell_area
set stream [open $build/reports/detail_place.txt w]
puts $stream [format "detailed placement time  %.0f s" $seconds]
puts $stream [format "standard cells           %d" $cell_count]
puts $stream [format "cell area                %.1f um2" $cell_area]
puts $stream [format "worst setup slack ss     %.1f ps" [sta::worst_slack -corner ss -max]]
puts $stream [format "total negative slack ss  %.1f ps" [sta::total_negative_slack -corner ss -max]]
puts $stream [format "farthest port buffer     %.2f um" $port_buffer_far]
close $stream
puts [exec cat $build/reports/detail_place.txt]

save_stage placed.odb
