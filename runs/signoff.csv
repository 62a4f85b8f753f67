name,figure,value
fec_lane,bench_lane_gbps,53.139
fec_lane,bench_latency_cycles,74
fec_lane,bench_load_from_ns,444.4
fec_lane,bench_load_to_ns,1856.4
fec_lane,cell_area_um2,6492.28
fec_lane,core_area_um2,11178.3
fec_lane,die_area_um2,11639.7
fec_lane,excepted_endpoints,828
fec_lane,exceptions,36
fec_lane,hold_slack_ns,0.010762
fec_lane,max_delays_ns,1.332
fec_lane,period_ns,0.888
fec_lane,power_mw,13.5222
fec_lane,setup_slack_ns,0.037689
fec_lane,synth_cells,42102
fec_lane,timed_endpoints,20266
fec_lane,wire_length_um,204530
fec_top,bench_idle_from_ns,882.3
fec_top,bench_idle_to_ns,2382.3
fec_top,bench_lane_gbps,53.139
fec_top,bench_latency_cycles,74
fec_top,bench_load_from_ns,444.4
fec_top,bench_load_to_ns,1856.4
fec_top,cell_area_um2,1505.14
fec_top,core_area_um2,77651
fec_top,die_area_um2,77651
fec_top,excepted_endpoints,483
fec_top,exceptions,24
fec_top,hold_slack_ns,0.017378
fec_top,max_delays_ns,0.888
fec_top,period_ns,0.888
fec_top,power_mw,125.95
fec_top,setup_slack_ns,0.049985
fec_top,synth_cells,7454
fec_top,timed_endpoints,10856
fec_top,wire_length_um,130902
