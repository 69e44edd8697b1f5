name,figure,value
fxm_partition,bench_lane_gbps,225
fxm_partition,bench_lane_to_output_cycles,4
fxm_partition,bench_power_from_ns,6216.1
fxm_partition,bench_power_to_ns,12698.5
fxm_partition,bench_read_to_lane_cycles,123
fxm_partition,bench_shift_end_ns,9579.8
fxm_partition,bench_shift_start_ns,6579.8
fxm_partition,cell_area_um2,4471.64
fxm_partition,core_area_um2,18669.7
fxm_partition,die_area_um2,19276.6
fxm_partition,excepted_endpoints,9584
fxm_partition,exceptions,17
fxm_partition,hold_slack_ns,0.009787
fxm_partition,max_delays_ns,16.8528
fxm_partition,multicycles,3
fxm_partition,period_ns,0.8889
fxm_partition,power_mw,34.8815
fxm_partition,setup_slack_ns,0.021822
fxm_partition,synth_cells,29166
fxm_partition,timed_endpoints,39044
fxm_partition,wire_length_um,318440
fxm_top,bench_lane_gbps,225
fxm_top,bench_lane_to_output_cycles,4
fxm_top,bench_power_from_ns,6216.1
fxm_top,bench_power_to_ns,19003.3
fxm_top,bench_read_to_lane_cycles,123
fxm_top,bench_shift_end_ns,9579.8
fxm_top,bench_shift_start_ns,6579.8
fxm_top,cell_area_um2,6324.96
fxm_top,core_area_um2,247470
fxm_top,die_area_um2,250211
fxm_top,excepted_endpoints,28223
fxm_top,exceptions,43
fxm_top,hold_slack_ns,0.018004
fxm_top,max_delays_ns,25.5278
fxm_top,multicycles,3
fxm_top,period_ns,0.8889
fxm_top,power_mw,48.5455
fxm_top,setup_slack_ns,0.017059
fxm_top,synth_cells,22175
fxm_top,timed_endpoints,63578
fxm_top,wire_length_um,847149
