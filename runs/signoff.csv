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
