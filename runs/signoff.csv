name,figure,value
srhv_lane,bench_latency_cycles,13
srhv_lane,bench_packets_per_clock,1
srhv_lane,bench_workload_end_ns,7853
srhv_lane,bench_workload_start_ns,5637
srhv_lane,cell_area_um2,2464.87
srhv_lane,core_area_um2,11081.3
srhv_lane,die_area_um2,11673.3
srhv_lane,excepted_endpoints,0
srhv_lane,exceptions,6
srhv_lane,hold_slack_ns,0.007996
srhv_lane,period_ns,1
srhv_lane,power_mw,20.1407
srhv_lane,setup_slack_ns,0.016563
srhv_lane,synth_cells,11486
srhv_lane,timed_endpoints,21051
srhv_lane,wire_length_um,184208
