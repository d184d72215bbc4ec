source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spare_flops.tcl
set ::clock_tree_built 1
read_db $build/cts_tree.odb
read_libraries
set_parasitics

set_dont_use $flow(PLACE_DONT_USE)
set start [clock milliseconds]

# POST-TREE CONSTRAINTS
# The port budgets count from the mean clock arrival, so the constraints are
# read with the tree's parasitics in place.
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# ELECTRICAL REPAIR
# A scan hop between leaves can add a long wire to a flop output that already
# drives a wide cone.
repair_design
estimate_parasitics -placement

# TIMING REPAIR
# The database before hold repair is kept for the hold reports.
repair_timing -setup -repair_tns 100
if {[restore_spare_flops]} {
    estimate_parasitics -placement
    repair_design
    estimate_parasitics -placement
}
write_db $build/cts_prehold.odb
repair_timing -hold -hold_margin $flow(HOLD_MARGIN)
legalize
check_placement -verbose -report_file_name $build/reports/check_placement.txt

# CHECKS
global_connect
check_constraints
check_supplies

# REPORT
estimate_parasitics -placement
report_clock_arrival $build/reports/clock_skew.txt
lassign [standard_cell_area] cell_count cell_area
set tree [exec cat $build/reports/cts_tree.txt]
if {![regexp {tree time +([0-9]+) s} $tree -> tree_seconds] || ![regexp {leaves split at macros +([0-9]+)} $tree -> split_leaves]} {
    error "$build/reports/cts_tree.txt: no tree time or split count"
}
set seconds [expr {$tree_seconds + ([clock milliseconds] - $start) / 1000.0}]
set stream [open $build/reports/cts.txt w]
puts $stream [format "tree and repair time     %.0f s" $seconds]
puts $stream [format "standard cells           %d" $cell_count]
puts $stream [format "cell area                %.1f um2" $cell_area]
puts $stream [format "worst setup slack ss     %.1f ps" [sta::worst_slack -corner ss -max]]
puts $stream [format "total negative slack ss  %.1f ps" [sta::total_negative_slack -corner ss -max]]
puts $stream [format "worst hold slack ss      %.1f ps" [sta::worst_slack -corner ss -min]]
puts $stream [format "worst hold slack ff      %.1f ps" [sta::worst_slack -corner ff -min]]
puts $stream [format "leaves split at macros   %d" $split_leaves]
close $stream
puts [exec cat $build/reports/cts.txt]

save_stage cts.odb
