name,figure,value
eco_trial,bench_lane_triplets_per_cycle,1
eco_trial,bench_latency_cycles,17
eco_trial,bench_power_window_end_ns,288612
eco_trial,bench_power_window_start_ns,284555
eco_trial,cell_area_um2,688538
eco_trial,core_area_um2,2.10587e+06
eco_trial,die_area_um2,2.22244e+06
eco_trial,die_aspect,1.50015
eco_trial,excepted_endpoints,508
eco_trial,exceptions,14
eco_trial,hold_slack_ns,0.073153
eco_trial,max_delays_ns,7.27
eco_trial,period_ns,7.27
eco_trial,power_mw,95.3092
eco_trial,setup_slack_ns,0.019387
eco_trial,synth_cells,39341
eco_trial,timed_endpoints,33394
eco_trial,wire_length_um,2.27756e+06
tyne_mpa,bench_lane_triplets_per_cycle,1
tyne_mpa,bench_latency_cycles,17
tyne_mpa,bench_power_window_end_ns,288612
tyne_mpa,bench_power_window_start_ns,284555
tyne_mpa,cell_area_um2,688431
tyne_mpa,core_area_um2,2.10587e+06
tyne_mpa,die_area_um2,2.22244e+06
tyne_mpa,die_aspect,1.50015
tyne_mpa,excepted_endpoints,508
tyne_mpa,exceptions,14
tyne_mpa,hold_slack_ns,0.070154
tyne_mpa,max_delays_ns,7.27
tyne_mpa,period_ns,7.27
tyne_mpa,power_mw,94.5845
tyne_mpa,setup_slack_ns,0.274376
tyne_mpa,synth_cells,39168
tyne_mpa,timed_endpoints,34058
tyne_mpa,wire_length_um,2.28054e+06
