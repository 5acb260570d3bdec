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
