name,figure,value
augite_cfr,bench_latency_cycles,18236
augite_cfr,bench_pass_gap_cycles,1080
augite_cfr,bench_symbol_cycles,20283
augite_cfr,bench_workload_end_ns,105913
augite_cfr,bench_workload_start_ns,67689
augite_cfr,cell_area_um2,19721.6
augite_cfr,core_area_um2,53024.2
augite_cfr,die_area_um2,54032.2
augite_cfr,excepted_endpoints,1444
augite_cfr,exceptions,32
augite_cfr,hold_slack_ns,0.009343
augite_cfr,max_delays_ns,8.709
augite_cfr,period_ns,0.709
augite_cfr,power_mw,144.275
augite_cfr,setup_slack_ns,0.01568
augite_cfr,synth_cells,98069
augite_cfr,timed_endpoints,109062
augite_cfr,wire_length_um,596326
augite_cfr_eco,bench_latency_cycles,18237
augite_cfr_eco,bench_pass_gap_cycles,1081
augite_cfr_eco,bench_symbol_cycles,20284
augite_cfr_eco,bench_workload_end_ns,105961
augite_cfr_eco,bench_workload_start_ns,67737
augite_cfr_eco,cell_area_um2,19934.9
augite_cfr_eco,core_area_um2,53024.2
augite_cfr_eco,die_area_um2,54032.2
augite_cfr_eco,excepted_endpoints,1780
augite_cfr_eco,exceptions,32
augite_cfr_eco,hold_slack_ns,0.009343
augite_cfr_eco,max_delays_ns,8.709
augite_cfr_eco,period_ns,0.709
augite_cfr_eco,power_mw,144.536
augite_cfr_eco,setup_slack_ns,0.011833
augite_cfr_eco,synth_cells,97390
augite_cfr_eco,timed_endpoints,110262
augite_cfr_eco,wire_length_um,656815
