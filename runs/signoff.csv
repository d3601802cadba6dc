name,figure,value
tme_a0,bench_hdr_latency_excess_cycles,-1
tme_a0,bench_pair_interval_cycles,4.343
tme_a0,bench_spread_bin_pair_interval_cycles,10.899
tme_a0,cell_area_um2,13567.8
tme_a0,core_area_um2,75002.4
tme_a0,die_area_um2,77407.6
tme_a0,excepted_endpoints,4
tme_a0,exceptions,6
tme_a0,hold_slack_ns,0.006164
tme_a0,max_delays_ns,11.0416
tme_a0,period_ns,1.0416
tme_a0,power_mw,85.316
tme_a0,setup_slack_ns,0.081159
tme_a0,synth_cells,61776
tme_a0,timed_endpoints,69699
tme_a0,wire_length_um,1.03523e+06
