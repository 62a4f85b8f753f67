name,figure,value
fec_lane,bench_lane_gbps,53.139
fec_lane,bench_latency_cycles,74
fec_lane,bench_load_from_ns,444.4
fec_lane,bench_load_to_ns,1856.4
fec_lane,cell_area_um2,6619.48
fec_lane,core_area_um2,11178.3
fec_lane,die_area_um2,11639.7
fec_lane,excepted_endpoints,828
fec_lane,exceptions,36
fec_lane,hold_slack_ns,0.009013
fec_lane,max_delays_ns,1.332
fec_lane,period_ns,0.888
fec_lane,power_mw,13.6511
fec_lane,setup_slack_ns,0.036951
fec_lane,synth_cells,41948
fec_lane,timed_endpoints,20016
fec_lane,wire_length_um,214416
fec_top,bench_idle_from_ns,882.3
fec_top,bench_idle_to_ns,2382.3
fec_top,bench_lane_gbps,53.139
fec_top,bench_latency_cycles,74
fec_top,bench_load_from_ns,444.4
fec_top,bench_load_to_ns,1856.4
fec_top,cell_area_um2,1791.78
fec_top,core_area_um2,77651
fec_top,die_area_um2,77651
fec_top,excepted_endpoints,483
fec_top,exceptions,24
fec_top,hold_slack_ns,0.012141
fec_top,max_delays_ns,0.888
fec_top,period_ns,0.888
fec_top,power_mw,126.407
fec_top,setup_slack_ns,0.111551
fec_top,synth_cells,7686
fec_top,timed_endpoints,11124
fec_top,wire_length_um,130138
