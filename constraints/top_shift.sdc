# CLOCKS
create_clock -name clk_test -period 1250 [get_ports clk_test]

# Each phase divides clk_test by four with 50% duty, and phase k rises k test
# cycles after phase 0, so its edges are test edges 1+2k, 5+2k and 9+2k.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins u_test_clocks/u_shift_flop0/Q]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 7 11} [get_pins u_test_clocks/u_shift_flop1/Q]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 9 13} [get_pins u_test_clocks/u_shift_flop2/Q]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 11 15} [get_pins u_test_clocks/u_shift_flop3/Q]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode high and the clock select high put shift phase k on pair k's core
# and ring clocks, and phase 0 on the top's own registers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins u_test_clocks/u_shift_select/Q]

# clk_core and clk_ring are held low while shifting.
set_case_analysis 0 [get_ports {clk_core clk_ring}]

# INTERNAL SCAN ENABLE
# scan_en_int is timed from its register, which changes on a falling edge of
# clk_test. No output clock of the test clocks rises on the next rising edge
# (the clock bench's check scan_en_settle in make test-clocks), so a change
# has one and a half test cycles to reach the scan enables, the clock gates'
# test enables and the SRAM hold-off before the next clock edge, and is held
# for hold against the rising edge half a test cycle before it.
set_multicycle_path -setup -start 2 -from [get_cells u_test_clocks/u_scan_en_flop]
set_multicycle_path -hold -start 1 -from [get_cells u_test_clocks/u_scan_en_flop]

source constraints/top_common.tcl
set shift_arrival [list [at_mean_arrival clk_shift0] [at_mean_arrival clk_shift1] \
  [at_mean_arrival clk_shift2] [at_mean_arrival clk_shift3]]

# SCAN INTERFACE
# The through-chains enter on clk_shift0 and leave on clk_shift3. Chains 16 to
# 23 hold only the top's own registers, which shift on clk_shift0.
set_input_delay {*}[lindex $shift_arrival 0] -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}[lindex $shift_arrival 0] -min 0 [get_ports {scan_in[*] scan_en}]
for {set chain 0} {$chain < 24} {incr chain} {
  set arrival [lindex $shift_arrival [expr {$chain < 16 ? 3 : 0}]]
  set_output_delay {*}$arrival -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL INPUTS
# The tester holds the client and ring inputs while shifting.
set_case_analysis 0 [get_ports {cli*_data[*] cli*_valid ring_req ring_write ring_addr[*] ring_wdata[*]}]

# FUNCTIONAL OUTPUTS
# The functional outputs change with every shift. The tester strobes them at
# the scan budget, each against the phase of the registers behind it.
for {set part 0} {$part < 8} {incr part} {
  set arrival [lindex $shift_arrival [expr {$part / 2}]]
  set_output_delay {*}$arrival -max 2000 [get_ports cli${part}_ready]
  set_output_delay {*}$arrival -min 0 [get_ports cli${part}_ready]
}
set_output_delay {*}[lindex $shift_arrival 0] -max 2000 [get_ports {lane*_data[*] lane*_start lane_mode[*]}]
set_output_delay {*}[lindex $shift_arrival 0] -min 0 [get_ports {lane*_data[*] lane*_start lane_mode[*]}]
set_output_delay {*}[lindex $shift_arrival 0] -max 2000 [get_ports {ring_ready ring_resp ring_rdata[*] ring_err}]
set_output_delay {*}[lindex $shift_arrival 0] -min 0 [get_ports {ring_ready ring_resp ring_rdata[*] ring_err}]

# RESETS
# In test mode the resets bypass their synchronizers and reach the registers
# directly. Each is asynchronous to the tester's strobes and is bounded by one
# period of the clock it reaches, with no hold relation to any clock.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_test_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n rst_test_n}]
