name,figure,value
tme_a0,bench_hdr_latency_excess_cycles,-1
tme_a0,bench_pair_interval_cycles,4.338
tme_a0,bench_spread_bin_pair_interval_cycles,4.616
tme_a0,bench_spread_bin_settle_pairs,16
tme_a0,cell_area_um2,13135.5
tme_a0,core_area_um2,75528.7
tme_a0,die_area_um2,77942.2
tme_a0,excepted_endpoints,4
tme_a0,exceptions,6
tme_a0,hold_slack_ns,0.01565
tme_a0,max_delays_ns,11.0416
tme_a0,period_ns,1.0416
tme_a0,power_mw,86.1069
tme_a0,setup_slack_ns,0.039194
tme_a0,synth_cells,65200
tme_a0,timed_endpoints,69839
tme_a0,wire_length_um,1.22258e+06
tme_b0,bench_hdr_latency_excess_cycles,-1
tme_b0,bench_pair_interval_cycles,4.338
tme_b0,bench_spread_bin_pair_interval_cycles,4.616
tme_b0,bench_spread_bin_settle_pairs,16
tme_b0,cell_area_um2,13135.5
tme_b0,core_area_um2,75528.7
tme_b0,die_area_um2,77942.2
tme_b0,excepted_endpoints,4
tme_b0,exceptions,6
tme_b0,hold_slack_ns,0.01565
tme_b0,max_delays_ns,11
tme_b0,period_ns,1
tme_b0,power_mw,87.6795
tme_b0,setup_slack_ns,0.041764
tme_b0,synth_cells,65200
tme_b0,timed_endpoints,69839
tme_b0,wire_length_um,1.22258e+06
tme_c0,bench_hdr_latency_excess_cycles,-1
tme_c0,bench_pair_interval_cycles,4.338
tme_c0,bench_spread_bin_pair_interval_cycles,4.616
tme_c0,bench_spread_bin_settle_pairs,16
tme_c0,cell_area_um2,13246
tme_c0,core_area_um2,75528.7
tme_c0,die_area_um2,77942.2
tme_c0,excepted_endpoints,4
tme_c0,exceptions,6
tme_c0,hold_slack_ns,0.011613
tme_c0,max_delays_ns,10.909
tme_c0,period_ns,0.909
tme_c0,power_mw,91.3847
tme_c0,setup_slack_ns,0.033795
tme_c0,synth_cells,67797
tme_c0,timed_endpoints,69839
tme_c0,wire_length_um,1.24377e+06
