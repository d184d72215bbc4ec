# CLOCKS
create_clock -name core_clk -period 891 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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
# The scan flops take their D inputs in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the memory enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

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

# CORE_CLK CANDIDATE INPUT
set core [at_mean_arrival core_clk]
set candidate_inputs [get_ports {cand_valid cand_data[*] cand_tag[*]}]
set_input_delay {*}$core -max 320 $candidate_inputs
set_input_delay {*}$core -min 0 $candidate_inputs
set_output_delay {*}$core -max 355 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# CORE_CLK SCORE OUTPUT
set score_outputs [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core -max 355 $score_outputs
set_output_delay {*}$core -min 0 $score_outputs

# CFG_CLK REGISTER PORT
set cfg [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$cfg -max 4500 $register_inputs
set_input_delay {*}$cfg -min 0 $register_inputs
set_output_delay {*}$cfg -max 4500 $register_outputs
set_output_delay {*}$cfg -min 0 $register_outputs

# SCAN PORTS
# Chain 7 holds the cfg_clk flops and the others the core_clk flops. The
# functional mode never uses these paths, so half a period keeps them timed
# without binding.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 445 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$cfg -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# RESETS
# The resets are asynchronous, so their arrival is taken at the clock edge and
# the bound below sets the budget in place of a port delay.
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]
# Both resets are asserted asynchronously and enter two-flop synchronizers in
# each domain. One core period bounds their skew across the synchronizers.
set_max_delay -ignore_clock_latency 891 -from [get_ports {core_rst_n cfg_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The register handshake crosses through two-flop synchronizers, and address,
# write data and read data are held stable while it moves. One core period
# bounds the skew between the held bits and their qualifier.
set_max_delay -ignore_clock_latency 891 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Same bound from the register port side into the core.
set_max_delay -ignore_clock_latency 891 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Crossings between the asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Same for the crossings into the core.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
