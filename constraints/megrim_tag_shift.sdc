# CLOCKS
# The tester drives both clock ports in phase while the chains shift, so one
# clock times both trees and every path between them.
create_clock -name shift_clk -period 10000 [get_ports {core_clk cfg_clk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 60 -clock_path [all_clocks]
# DATA LIMITS
# Data nets switch in at most 150 ps, a sixth of the 891 ps core period. The
# cell tables are characterized for input transitions up to 320 ps and the
# SRAM views up to 227 ps, so the limit keeps every lookup well inside them,
# with the 5% and 10% derates on top.
set_max_transition 150 [current_design]
# No net drives more than 48 loads. Before repair, the widest data fanouts
# after the clocks and the scan enable, in the broadcast, packer, dense head
# and pool units, drive 60 to 99 loads, and this splits each in two or three.
# A repair buffer that drove 93 loads once reached 354 ps of extracted slew
# at FF.
set_max_fanout 48 [current_design]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is left free, so that its paths to the scan flops and the clock
# gates are timed as the tester drives it between shift and capture. Test mode
# holds the memory enables low.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
# Same reason for the late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# PORTS
set shift [at_mean_arrival shift_clk]
set_input_delay {*}$shift -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# RESETS
# The resets are asynchronous, so their arrival is taken at the clock edge and
# the bound below sets the budget in place of a port delay.
set_input_delay {*}$shift -max 0 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$shift -min 0 [get_ports {core_rst_n cfg_rst_n}]
# Both resets are asserted asynchronously and enter two-flop synchronizers in
# each domain. One core period bounds their skew across the synchronizers.
set_max_delay -ignore_clock_latency 891 -from [get_ports {core_rst_n cfg_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
