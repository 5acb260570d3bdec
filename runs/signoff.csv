name,figure,value
lmu_slice,bench_bytes_per_cycle,64
lmu_slice,bench_load_hit_cycles,7
lmu_slice,bench_storm_end_ns,1802.7
lmu_slice,bench_storm_start_ns,1078.6
lmu_slice,cell_area_um2,3745.14
lmu_slice,core_area_um2,11341.1
lmu_slice,die_area_um2,11812.9
lmu_slice,excepted_endpoints,0
lmu_slice,exceptions,2
lmu_slice,hold_slack_ns,0.011422
lmu_slice,period_ns,0.943
lmu_slice,power_mw,14.0416
lmu_slice,setup_slack_ns,0.02456
lmu_slice,synth_cells,19358
lmu_slice,timed_endpoints,22502
lmu_slice,wire_length_um,209728
lmu_slice_48k,bench_bytes_per_cycle,64
lmu_slice_48k,bench_load_hit_cycles,7
lmu_slice_48k,bench_storm_end_ns,1561
lmu_slice_48k,bench_storm_start_ns,837
lmu_slice_48k,cell_area_um2,3763.52
lmu_slice_48k,core_area_um2,11497
lmu_slice_48k,die_area_um2,11972
lmu_slice_48k,excepted_endpoints,0
lmu_slice_48k,exceptions,2
lmu_slice_48k,hold_slack_ns,0.006398
lmu_slice_48k,period_ns,0.943
lmu_slice_48k,power_mw,17.478
lmu_slice_48k,setup_slack_ns,0.021314
lmu_slice_48k,synth_cells,19764
lmu_slice_48k,timed_endpoints,23118
lmu_slice_48k,wire_length_um,212484
lmu_top,bench_bytes_per_cycle,64
lmu_top,bench_load_hit_cycles,7
lmu_top,bench_storm_end_ns,1802.7
lmu_top,bench_storm_start_ns,1078.6
lmu_top,cell_area_um2,8553.78
lmu_top,core_area_um2,44812.7
lmu_top,die_area_um2,160744
lmu_top,excepted_endpoints,92
lmu_top,exceptions,8
lmu_top,hold_slack_ns,0.010052
lmu_top,max_delays_ns,0.943
lmu_top,period_ns,0.943
lmu_top,power_mw,149.589
lmu_top,setup_slack_ns,0.030187
lmu_top,synth_cells,27601
lmu_top,timed_endpoints,45099
lmu_top,wire_length_um,2.2693e+06
lmu_top_48k,bench_bytes_per_cycle,64
lmu_top_48k,bench_load_hit_cycles,7
lmu_top_48k,bench_storm_end_ns,1561
lmu_top_48k,bench_storm_start_ns,837
lmu_top_48k,cell_area_um2,8651
lmu_top_48k,core_area_um2,34038.8
lmu_top_48k,die_area_um2,122563
lmu_top_48k,excepted_endpoints,84
lmu_top_48k,exceptions,8
lmu_top_48k,hold_slack_ns,0.008145
lmu_top_48k,max_delays_ns,0.943
lmu_top_48k,period_ns,0.943
lmu_top_48k,power_mw,141.247
lmu_top_48k,setup_slack_ns,0.024055
lmu_top_48k,synth_cells,24932
lmu_top_48k,timed_endpoints,39299
lmu_top_48k,wire_length_um,1.64811e+06
lmu_top_eco,bench_bytes_per_cycle,64
lmu_top_eco,bench_load_hit_cycles,7
lmu_top_eco,bench_storm_end_ns,1802.7
lmu_top_eco,bench_storm_start_ns,1078.6
lmu_top_eco,cell_area_um2,7242.48
lmu_top_eco,core_area_um2,44812.7
lmu_top_eco,die_area_um2,160744
lmu_top_eco,excepted_endpoints,92
lmu_top_eco,exceptions,8
lmu_top_eco,hold_slack_ns,0.012594
lmu_top_eco,max_delays_ns,0.943
lmu_top_eco,period_ns,0.943
lmu_top_eco,power_mw,144.659
lmu_top_eco,power_saved_mw,3.95266
lmu_top_eco,setup_slack_ns,0.007052
lmu_top_eco,synth_cells,27601
lmu_top_eco,timed_endpoints,45099
lmu_top_eco,wire_length_um,2.27044e+06
