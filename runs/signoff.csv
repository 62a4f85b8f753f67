name,figure,value
fec_lane,bench_lane_gbps,53.139
fec_lane,bench_latency_cycles,74
fec_lane,bench_load_from_ns,444.4
fec_lane,bench_load_to_ns,1856.4
fec_lane,cell_area_um2,6678.02
fec_lane,core_area_um2,11178.3
fec_lane,die_area_um2,11639.7
fec_lane,excepted_endpoints,828
fec_lane,exceptions,36
fec_lane,hold_slack_ns,0.016134
fec_lane,max_delays_ns,1.332
fec_lane,period_ns,0.888
fec_lane,power_mw,13.7296
fec_lane,setup_slack_ns,0.054371
fec_lane,synth_cells,41948
fec_lane,timed_endpoints,20016
fec_lane,wire_length_um,215408
