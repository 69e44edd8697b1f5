name,figure,value
fxm_partition,bench_lane_gbps,225
fxm_partition,bench_power_from_ns,6216.1
fxm_partition,bench_power_to_ns,12698.5
fxm_partition,bench_read_to_lane_cycles,123
fxm_partition,bench_shift_end_ns,3209.8
fxm_partition,bench_shift_start_ns,209.8
fxm_partition,cell_area_um2,4304.79
fxm_partition,core_area_um2,18669.7
fxm_partition,die_area_um2,19276.6
fxm_partition,excepted_endpoints,262
fxm_partition,exceptions,15
fxm_partition,hold_slack_ns,0.007523
fxm_partition,max_delays_ns,2.1389
fxm_partition,period_ns,0.8889
fxm_partition,power_mw,34.7471
fxm_partition,setup_slack_ns,0.021377
fxm_partition,synth_cells,29144
fxm_partition,timed_endpoints,34572
fxm_partition,wire_length_um,315247
fxm_top,bench_lane_gbps,225
fxm_top,bench_power_from_ns,6216.1
fxm_top,bench_power_to_ns,19003.3
fxm_top,bench_read_to_lane_cycles,123
fxm_top,bench_shift_end_ns,3209.8
fxm_top,bench_shift_start_ns,209.8
fxm_top,cell_area_um2,6317.88
fxm_top,core_area_um2,247470
fxm_top,die_area_um2,250211
fxm_top,excepted_endpoints,1440
fxm_top,exceptions,39
fxm_top,hold_slack_ns,0.009645
fxm_top,max_delays_ns,17.1389
fxm_top,period_ns,0.8889
fxm_top,power_mw,48.7152
fxm_top,setup_slack_ns,0.008795
fxm_top,synth_cells,22207
fxm_top,timed_endpoints,50310
fxm_top,wire_length_um,843035
