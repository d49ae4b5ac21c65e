name,figure,value
augite_cfr,bench_latency_cycles,18236
augite_cfr,bench_pass_gap_cycles,1080
augite_cfr,bench_symbol_cycles,20283
augite_cfr,bench_workload_end_ns,105913
augite_cfr,bench_workload_start_ns,67689
augite_cfr,cell_area_um2,18811.5
augite_cfr,core_area_um2,53024.2
augite_cfr,die_area_um2,54032.2
augite_cfr,excepted_endpoints,1439
augite_cfr,exceptions,36
augite_cfr,hold_slack_ns,0.0138
augite_cfr,max_delays_ns,8.709
augite_cfr,period_ns,0.709
augite_cfr,power_mw,142.619
augite_cfr,setup_slack_ns,0.0151
augite_cfr,synth_cells,97541
augite_cfr,timed_endpoints,109472
augite_cfr,wire_length_um,579076
augite_cfr_eco,bench_latency_cycles,18237
augite_cfr_eco,bench_pass_gap_cycles,1081
augite_cfr_eco,bench_symbol_cycles,20284
augite_cfr_eco,bench_workload_end_ns,105961
augite_cfr_eco,bench_workload_start_ns,67737
augite_cfr_eco,cell_area_um2,19005.5
augite_cfr_eco,core_area_um2,53024.2
augite_cfr_eco,die_area_um2,54032.2
augite_cfr_eco,excepted_endpoints,1775
augite_cfr_eco,exceptions,36
augite_cfr_eco,hold_slack_ns,0.012945
augite_cfr_eco,max_delays_ns,8.709
augite_cfr_eco,period_ns,0.709
augite_cfr_eco,power_mw,142.788
augite_cfr_eco,setup_slack_ns,0.006534
augite_cfr_eco,synth_cells,97837
augite_cfr_eco,timed_endpoints,110672
augite_cfr_eco,wire_length_um,640255
