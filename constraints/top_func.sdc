# CLOCKS
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode low selects clk_core and clk_ring at every clock mux and holds the
# internal scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are tied low in the application.
set_case_analysis 0 [get_ports {scan_in[*]}]

# clk_test is held low in the application, which leaves the shift phase
# generator parked and its registers without a clock.
set_case_analysis 0 [get_ports clk_test]

source constraints/top_common.tcl
set core_arrival [at_mean_arrival clk_core]
set ring_arrival [at_mean_arrival clk_ring]

# CLIENT INTERFACE
set_input_delay {*}$core_arrival -max 360 [get_ports {cli*_data[*] cli*_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cli*_data[*] cli*_valid}]
set_output_delay {*}$core_arrival -max 360 [get_ports cli*_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cli*_ready]

# LANE INTERFACE
set_output_delay {*}$core_arrival -max 400 [get_ports {lane*_data[*] lane*_start lane_mode[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {lane*_data[*] lane*_start lane_mode[*]}]

# RING INTERFACE
set_input_delay {*}$ring_arrival -max 5000 [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {ring_ready ring_resp ring_rdata[*] ring_err}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_ready ring_resp ring_rdata[*] ring_err}]

# SCAN INTERFACE
# scan_out is strobed only while shifting, so it has no requirement here.
set_output_delay {*}$core_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# A partition takes scan_in only with its scan_en high, and scan_en_int is held
# low in this mode, so nothing reaches a partition's scan_in pins. The
# partition's view times them against its clock all the same. scan_in[8] heads
# the partition chain that holds its ring flops, so it is timed against
# clk_ring and keeps the crossing bound below instead.
# The X-check bench of make test asserts that scan_en_int stays low outside
# test mode.
set partition_scan_in {}
foreach pin [get_pins {u_part*/scan_in[*]}] {
  if {![string match {*/scan_in\[8\]} [get_full_name $pin]]} {
    lappend partition_scan_in $pin
  }
}
set_false_path -to $partition_scan_in

# RESETS
# Each reset is asynchronous and enters its synchronizer on the muxed clock.
# One period of that clock bounds it, with no hold relation to any clock.
# rst_test_n reaches only the stopped test domain and keeps the bound of clk_test.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_test_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n rst_test_n}]

# A partition drops cli_ready with rst_n itself, through a gate. rst_n comes
# from the partition's reset repeater. Its release reaches the gate while the
# ready register is still low, so the rising path to cli_ready never changes
# it and is false; the X-check bench of make test asserts that every ready
# register is low as its partition's reset releases. The falling path, which
# drops the ready, stays timed. The partition's estimated view, used before its
# layout exists, has no arc from rst_n to cli_ready, so the exception stands
# only where the view has one.
if {[llength [get_timing_edges -from [get_pins u_part0/rst_n] -to [get_pins u_part0/cli_ready]]]} {
  set_false_path -rise_through [get_pins {u_part*/rst_n}] -to [get_ports {cli*_ready}]
}

# CORE AND RING CROSSINGS
# The commit request, the held line mode and selects, and the acknowledgement
# cross through two-flop synchronizers. One core period bounds the wire and
# logic up to the first stage and keeps the held set settled before the
# synchronized request loads it.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The ring reset reaches the core side of each partition's GID handshake as a
# level through a synchronizer on the partition's clk. The partition's own
# constraints let it arrive at ring_rst_n within the ring budget of 5,000 ps
# and bound it from there to the synchronizer by one core period, so the top
# bounds the whole path from its ring reset synchronizer by their sum. The
# partition's estimated view, used before its layout exists, has no arc from
# ring_rst_n to its clock, so the bound stands only where a path exists.
set ring_reset_flop [get_cells -quiet {u_test_clocks/u_ring_reset_sync/stage2*}]
if {[llength $ring_reset_flop] != 1} {
  error "top_func.sdc: the ring reset synchronizer's last stage is not one cell"
}
if {[top_paths_exist $ring_reset_flop [get_clocks clk_core]]} {
  set_max_delay [expr {5000 + 888.9}] -ignore_clock_latency -from $ring_reset_flop -to [get_clocks clk_core]
}

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
