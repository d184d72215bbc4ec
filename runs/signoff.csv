name,figure,value
megrim_tag,bench_interval,648
megrim_tag,bench_lanes,6
megrim_tag,bench_latency,713
megrim_tag,bench_traffic_end_ns,51439
megrim_tag,bench_traffic_start_ns,37480
megrim_tag,cell_area_um2,8039.66
megrim_tag,core_area_um2,18966.8
megrim_tag,die_area_um2,19582.7
megrim_tag,excepted_endpoints,1368
megrim_tag,exceptions,11
megrim_tag,hold_slack_ns,0.001147
megrim_tag,interval_over_schedule,-24
megrim_tag,latency_over_bound,-127
megrim_tag,max_delays_ns,0.891
megrim_tag,period_ns,0.891
megrim_tag,power_mw,50.4633
megrim_tag,setup_slack_ns,0.05413
megrim_tag,synth_cells,57071
megrim_tag,timed_endpoints,32112
megrim_tag,wire_length_um,311134
