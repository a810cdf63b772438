name,figure,value
bcid,bench_cycles,37378
bcid,bench_lane_throughput_permille,1000
bcid,bench_result_latency_cycles,8
bcid,cell_area_um2,10668.3
bcid,core_area_um2,25898.2
bcid,die_area_um2,27337.5
bcid,excepted_endpoints,330
bcid,exceptions,13
bcid,hold_slack_ns,0.013377
bcid,max_delays_ns,0.941
bcid,period_ns,0.941
bcid,power_mw,86.0958
bcid,setup_slack_ns,0.010048
bcid,synth_cells,68621
bcid,timed_endpoints,56022
bcid,wire_length_um,443539
