name,figure,value
bcid,bench_cycles,37378
bcid,bench_lane_throughput_permille,1000
bcid,bench_result_latency_cycles,8
bcid,cell_area_um2,10613.7
bcid,core_area_um2,25898.2
bcid,die_area_um2,27337.5
bcid,excepted_endpoints,330
bcid,exceptions,13
bcid,hold_slack_ns,0.007812
bcid,max_delays_ns,0.941
bcid,period_ns,0.941
bcid,power_mw,85.7833
bcid,setup_slack_ns,0.017279
bcid,synth_cells,69421
bcid,timed_endpoints,59850
bcid,wire_length_um,446504
