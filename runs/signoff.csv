name,figure,value
tyne_mpa,bench_lane_triplets_per_cycle,1
tyne_mpa,bench_latency_cycles,17
tyne_mpa,bench_power_window_end_ns,288612
tyne_mpa,bench_power_window_start_ns,284555
tyne_mpa,cell_area_um2,682806
tyne_mpa,core_area_um2,2.10587e+06
tyne_mpa,die_area_um2,2.22244e+06
tyne_mpa,die_aspect,1.50015
tyne_mpa,excepted_endpoints,508
tyne_mpa,exceptions,14
tyne_mpa,hold_slack_ns,0.072024
tyne_mpa,max_delays_ns,7.27
tyne_mpa,period_ns,7.27
tyne_mpa,power_mw,97.5844
tyne_mpa,setup_slack_ns,0.036176
tyne_mpa,synth_cells,39341
tyne_mpa,timed_endpoints,33391
tyne_mpa,wire_length_um,2.26378e+06
