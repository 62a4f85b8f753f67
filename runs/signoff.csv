name,figure,value
fec_lane,bench_lane_gbps,53.139
fec_lane,bench_latency_cycles,74
fec_lane,bench_load_from_ns,444.4
fec_lane,bench_load_to_ns,1856.4
fec_lane,cell_area_um2,6591.63
fec_lane,core_area_um2,11178.3
fec_lane,die_area_um2,11639.7
fec_lane,excepted_endpoints,828
fec_lane,exceptions,36
fec_lane,hold_slack_ns,0.003073
fec_lane,max_delays_ns,1.332
fec_lane,period_ns,0.888
fec_lane,power_mw,13.6287
fec_lane,setup_slack_ns,0.055088
fec_lane,synth_cells,42102
fec_lane,timed_endpoints,20266
fec_lane,wire_length_um,205231
fec_lane_eco,bench_lane_gbps,53.139
fec_lane_eco,bench_latency_cycles,74
fec_lane_eco,bench_load_from_ns,444.4
fec_lane_eco,bench_load_to_ns,1856.4
fec_lane_eco,cell_area_um2,6591.63
fec_lane_eco,core_area_um2,11178.3
fec_lane_eco,die_area_um2,11639.7
fec_lane_eco,excepted_endpoints,828
fec_lane_eco,exceptions,36
fec_lane_eco,hold_slack_ns,0.003073
fec_lane_eco,max_delays_ns,1.332
fec_lane_eco,period_ns,0.888
fec_lane_eco,power_mw,13.6293
fec_lane_eco,setup_slack_ns,0.055088
fec_lane_eco,synth_cells,42090
fec_lane_eco,timed_endpoints,20272
fec_lane_eco,wire_length_um,205494
fec_top,bench_idle_from_ns,882.3
fec_top,bench_idle_to_ns,2382.3
fec_top,bench_lane_gbps,53.139
fec_top,bench_latency_cycles,74
fec_top,bench_load_from_ns,444.4
fec_top,bench_load_to_ns,1856.4
fec_top,cell_area_um2,1535.93
fec_top,core_area_um2,77651
fec_top,die_area_um2,77651
fec_top,excepted_endpoints,483
fec_top,exceptions,24
fec_top,hold_slack_ns,0.017625
fec_top,max_delays_ns,0.888
fec_top,period_ns,0.888
fec_top,power_mw,126.423
fec_top,setup_slack_ns,0.039388
fec_top,synth_cells,7454
fec_top,timed_endpoints,10856
fec_top,wire_length_um,131730
fec_top_eco,bench_idle_from_ns,882.3
fec_top_eco,bench_idle_to_ns,2382.3
fec_top_eco,bench_lane_gbps,53.139
fec_top_eco,bench_latency_cycles,74
fec_top_eco,bench_load_from_ns,444.4
fec_top_eco,bench_load_to_ns,1856.4
fec_top_eco,cell_area_um2,1535.93
fec_top_eco,core_area_um2,77651
fec_top_eco,die_area_um2,77651
fec_top_eco,excepted_endpoints,483
fec_top_eco,exceptions,24
fec_top_eco,hold_slack_ns,0.017625
fec_top_eco,max_delays_ns,0.888
fec_top_eco,period_ns,0.888
fec_top_eco,power_mw,126.426
fec_top_eco,setup_slack_ns,0.039388
fec_top_eco,synth_cells,7362
fec_top_eco,timed_endpoints,10862
fec_top_eco,wire_length_um,132126
