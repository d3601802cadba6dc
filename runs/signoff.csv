name,figure,value
tme_a0,bench_hdr_latency_excess_cycles,-1
tme_a0,bench_move_traffic_pair_interval_cycles,4.965
tme_a0,bench_pair_interval_cycles,4.338
tme_a0,bench_spread_bin_pair_interval_cycles,4.616
tme_a0,bench_spread_bin_settle_pairs,16
tme_a0,cell_area_um2,13183.9
tme_a0,core_area_um2,75528.7
tme_a0,die_area_um2,77942.2
tme_a0,excepted_endpoints,4
tme_a0,exceptions,6
tme_a0,hold_slack_ns,0.014366
tme_a0,max_delays_ns,11.0416
tme_a0,period_ns,1.0416
tme_a0,power_mw,85.7919
tme_a0,setup_slack_ns,0.066414
tme_a0,synth_cells,64008
tme_a0,timed_endpoints,69839
tme_a0,wire_length_um,1.17876e+06
tme_b0,bench_hdr_latency_excess_cycles,-1
tme_b0,bench_move_traffic_pair_interval_cycles,4.965
tme_b0,bench_pair_interval_cycles,4.338
tme_b0,bench_spread_bin_pair_interval_cycles,4.616
tme_b0,bench_spread_bin_settle_pairs,16
tme_b0,cell_area_um2,13185
tme_b0,core_area_um2,75528.7
tme_b0,die_area_um2,77942.2
tme_b0,excepted_endpoints,4
tme_b0,exceptions,6
tme_b0,hold_slack_ns,0.014366
tme_b0,max_delays_ns,11
tme_b0,period_ns,1
tme_b0,power_mw,87.3529
tme_b0,setup_slack_ns,0.049556
tme_b0,synth_cells,64008
tme_b0,timed_endpoints,69839
tme_b0,wire_length_um,1.17884e+06
tme_c0,bench_hdr_latency_excess_cycles,-1
tme_c0,bench_move_traffic_pair_interval_cycles,4.965
tme_c0,bench_pair_interval_cycles,4.338
tme_c0,bench_spread_bin_pair_interval_cycles,4.616
tme_c0,bench_spread_bin_settle_pairs,16
tme_c0,cell_area_um2,13436
tme_c0,core_area_um2,75528.7
tme_c0,die_area_um2,77942.2
tme_c0,excepted_endpoints,4
tme_c0,exceptions,6
tme_c0,hold_slack_ns,0.011548
tme_c0,max_delays_ns,10.909
tme_c0,period_ns,0.909
tme_c0,power_mw,91.6958
tme_c0,setup_slack_ns,0.033836
tme_c0,synth_cells,66587
tme_c0,timed_endpoints,69839
tme_c0,wire_length_um,1.23778e+06
