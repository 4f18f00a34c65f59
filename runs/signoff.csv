name,figure,value
policy_mapper,bench_cycles,6305
policy_mapper,bench_latency_cycles,11
policy_mapper,bench_results_per_cycle,8
policy_mapper,bench_window_end_ns,7001.15
policy_mapper,bench_window_start_ns,4723.78
policy_mapper,cell_area_um2,4872.55
policy_mapper,core_area_um2,173223
policy_mapper,descriptors_per_ns,7.20072
policy_mapper,die_area_um2,177060
policy_mapper,excepted_endpoints,204
policy_mapper,exceptions,7
policy_mapper,hold_slack_ns,-0.00665
policy_mapper,multicycles,20
policy_mapper,period_ns,1.111
policy_mapper,power_mw,210.681
policy_mapper,setup_slack_ns,-0.027112
policy_mapper,synth_cells,21264
policy_mapper,timed_endpoints,32467
policy_mapper,wire_length_um,690184
policy_slice,bench_cycles,6305
policy_slice,bench_latency_cycles,11
policy_slice,bench_results_per_cycle,8
policy_slice,bench_window_end_ns,7001.15
policy_slice,bench_window_start_ns,4723.78
policy_slice,cell_area_um2,4889.02
policy_slice,core_area_um2,13719.9
policy_slice,die_area_um2,15044.5
policy_slice,excepted_endpoints,64
policy_slice,exceptions,3
policy_slice,hold_slack_ns,0.012882
policy_slice,multicycles,3
policy_slice,period_ns,1.111
policy_slice,power_mw,23.5224
policy_slice,setup_slack_ns,0.000895
policy_slice,synth_cells,24073
policy_slice,timed_endpoints,30230
policy_slice,wire_length_um,254346
