source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spare_flops.tcl
set ::clock_tree_built 1
load_stage cts.odb

set_dont_use $flow(PLACE_DONT_USE)
set start [clock milliseconds]

# GLOBAL ROUTE
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
    -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) $flow(ROUTING_ADJUSTMENT)
file delete $build/reports/global_route.rpt
tee -file $build/reports/global_route_congestion.txt {
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $build/reports/global_route.rpt
}
estimate_parasitics -global_routing

set before [list [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ss -min] [sta::worst_slack -corner ff -min]]

# TIMING REPAIR
# Repairs move cells, so the nets they touch are routed again incrementally.
# The limits come from the constraints. Nets are repaired to 20% under the
# transition limit: on release 1.4, for the 4,003 data nets over 90 ps at
# global route, the extracted transition of the routed database was at most
# 1.15 times the estimate for 99% of them and 1.30 times for 99.9% (the worst
# 1.37). A 20% margin leaves a few nets over the limit for the ECO on the
# routed database.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
if {[restore_spare_flops]} {
    estimate_parasitics -global_routing
    repair_design -slew_margin 20
}
repair_timing -hold -hold_margin $flow(HOLD_MARGIN)
legalize
global_route -end_incremental -congestion_report_file $build/reports/global_route_incremental.rpt
estimate_parasitics -global_routing
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
check_placement -verbose -report_file_name $build/reports/check_placement.txt

# CHECKS
global_connect
check_constraints
check_supplies

# REPORT
lassign [standard_cell_area] cell_count cell_area
set after [list [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ss -min] [sta::worst_slack -corner ff -min]]
set stream [open $build/reports/global_route.txt w]
puts $stream [format "global route and repair time  %.0f s" $seconds]
puts $stream [format "standard cells                %d" $cell_count]
puts $stream [format "cell area                     %.1f um2" $cell_area]
puts $stream [format "%-28s %10s %10s" "" "before" "after"]
foreach label {"worst setup slack ss, ps" "total negative slack ss, ps" "worst hold slack ss, ps" "worst hold slack ff, ps"} \
    first $before second $after {
    puts $stream [format "%-28s %10.1f %10.1f" $label $first $second]
}
close $stream
puts [exec cat $build/reports/global_route.txt]
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/reports/global_route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/reports/global_route_paths.txt

save_stage grouted.odb
