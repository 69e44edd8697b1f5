# CLOCKS
create_clock -name clk_test -period 1250 [get_ports clk_test]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode high with the clock select low puts clk_test on every core clock
# and clk_ring on every ring clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_test_clocks/u_shift_select/Q]

# clk_core is held low in test mode.
set_case_analysis 0 [get_ports clk_core]

# INTERNAL SCAN ENABLE
# scan_en_int is timed from its register, which changes on a falling edge of
# clk_test. No output clock of the test clocks rises on the next rising edge
# (the clock bench's check scan_en_settle in make test-clocks), so a change
# has one and a half test cycles to reach the scan enables, the clock gates'
# test enables and the SRAM hold-off before the next clock edge, and is held
# for hold against the rising edge half a test cycle before it.
set_multicycle_path -setup -start 2 -from [get_cells u_test_clocks/u_scan_en_flop]
set_multicycle_path -hold -start 1 -from [get_cells u_test_clocks/u_scan_en_flop]

# The tester holds the scan inputs through capture.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/top_common.tcl
set test_arrival [at_mean_arrival clk_test]
set ring_arrival [at_mean_arrival clk_ring]

# CLIENT INTERFACE
set_input_delay {*}$test_arrival -max 360 [get_ports {cli*_data[*] cli*_valid}]
set_input_delay {*}$test_arrival -min 0 [get_ports {cli*_data[*] cli*_valid}]
set_output_delay {*}$test_arrival -max 360 [get_ports cli*_ready]
set_output_delay {*}$test_arrival -min 0 [get_ports cli*_ready]

# LANE INTERFACE
set_output_delay {*}$test_arrival -max 400 [get_ports {lane*_data[*] lane*_start lane_mode[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {lane*_data[*] lane*_start lane_mode[*]}]

# RING INTERFACE
set_input_delay {*}$ring_arrival -max 5000 [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {ring_ready ring_resp ring_rdata[*] ring_err}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_ready ring_resp ring_rdata[*] ring_err}]

# SCAN INTERFACE
# scan_out is strobed only while shifting, so it has no requirement here.
set_output_delay {*}$test_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# A partition takes scan_in only with its scan_en high, and scan_en_int is low
# at every capture edge (make test-clocks), so nothing reaches a partition's
# scan_in pins. The
# partition's view times them against its clock all the same. scan_in[8] heads
# the partition chain that holds its ring flops, so it is timed against
# clk_ring and keeps the crossing bound below instead.
# make test-clocks checks that scan_en_int is low at every capture edge.
set partition_scan_in {}
foreach pin [get_pins {u_part*/scan_in[*]}] {
  if {![string match {*/scan_in\[8\]} [get_full_name $pin]]} {
    lappend partition_scan_in $pin
  }
}
set_false_path -to $partition_scan_in

# RESETS
# In test mode the resets bypass their synchronizers and reach the registers
# directly. Each is asynchronous to the capture pulses and is bounded by one
# period of the clock it reaches, with no hold relation to any clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_test_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n rst_test_n}]

# TEST AND RING CROSSINGS
# The commit request, the held line mode and selects, and the acknowledgement
# cross between clk_ring and the test clock through two-flop synchronizers.
# One test period bounds the wire and logic up to the first stage and keeps the
# held set settled before the synchronized request loads it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_test]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks clk_ring]

# scan_en_int reaches the ring flops' scan enables, inside the partitions and
# at the top, and the ring-clock mux selects. clk_ring is held low from one
# test cycle before to two test cycles after each change of scan_en_int
# (specification, Mode changes), so two test cycles from its register bound
# the change; the partition's share of that is its own capture bound from
# scan_en. Before scan insertion the scan enables do not exist and no path
# ends on clk_ring, so the bound stands only where a path exists.
set enable_flop [get_cells u_test_clocks/u_scan_en_flop]
if {[top_paths_exist $enable_flop [get_clocks clk_ring]]} {
  set_max_delay 2500 -ignore_clock_latency -from $enable_flop -to [get_clocks clk_ring]
}

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_test]
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_ring]
