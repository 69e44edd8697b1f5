# CLOCKS
# In shift both clock ports carry the shift phase of the partition's pair, but
# through separate muxes and trunks at the top, so the ring flops' clock
# reaches the clk_ring port up to 100 ps before or after the clk port. The two
# ports therefore take clocks of their own with one waveform, and the skew
# enters as uncertainty between them, hold and setup alike. The top measures
# the skew at every partition in shift at each corner and holds it to 100 ps
# (make check-shift-skew).
create_clock -name clk_shift -period 5000 [get_ports clk]
create_clock -name clk_shift_ring -period 5000 [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The scan enable is left free, so that its rise and fall are timed in shift.
set_case_analysis 1 [get_ports test_mode]

# PORTS
# The ring ports move to the ring flops' shift clock and take the scan port
# budget.
set port_clock clk_shift
set ring_clock clk_shift_ring
set ring_budget 2000
set scan_in_budget 2000
set scan_out_budget 2000
source constraints/partition_ports.tcl

set_clock_uncertainty -setup 127 -from [get_clocks clk_shift] -to [get_clocks clk_shift_ring]
set_clock_uncertainty -setup 127 -from [get_clocks clk_shift_ring] -to [get_clocks clk_shift]
set_clock_uncertainty -hold 108 -from [get_clocks clk_shift] -to [get_clocks clk_shift_ring]
set_clock_uncertainty -hold 108 -from [get_clocks clk_shift_ring] -to [get_clocks clk_shift]

# SCAN ENABLE
# The top's scan_en_int changes on a falling edge of clk_test, while every
# output clock stays low for the next test cycle, so the first phase edge
# after a change comes at least one and a half test cycles (1,875 ps) later
# (the clock bench's check scan_en_settle in make test-clocks). With the top's
# share of 700 ps, as in capture, scan_en arrives 1,175 ps before that edge:
# 3,825 ps after the edge before.
set_input_delay {*}$port_arrival -max 3825 [get_ports scan_en]
set_input_delay {*}$port_arrival -min 0 [get_ports scan_en]
