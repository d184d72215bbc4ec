kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 0.891           # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.891              # 28 x 40.08 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["score_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lanes"
min = 3
max = 6

[[goal]]
figure = "interval_over_schedule"        # one candidate per 3,888/lanes + 24 cycles, 672 at six lanes
value = "bench_interval - 3888 / bench_lanes - 24"
max = 0

[[goal]]
figure = "latency_over_bound"            # 840 cycles at six lanes, last input beat to score
value = "bench_max_latency - 3888 / bench_lanes - 192"
max = 0

# OUTLINE
[[goal]]
figure = "die_area_um2"                  # 176.04 x 111.24 um at RTL freeze, 52% starting utilization, 1.58:1
max = 19600
