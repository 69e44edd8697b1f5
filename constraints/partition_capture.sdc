# CLOCKS
create_clock -name clk_test -period 1250 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Capture holds the test mode high. The scan enable is left free, so that its
# rise and fall are timed against the capture edges.
set_case_analysis 1 [get_ports test_mode]

# PORTS
set port_clock clk_test
set ring_clock clk_ring
set ring_budget 5000

# Outside shift the scan ports carry no data, but their paths still exist.
# scan_in takes the input budget of the other ports, and scan_out leaves the
# top the time after the half cycle in which its lockup latch opens.
set scan_in_budget 400
set scan_out_budget 200
source constraints/partition_ports.tcl

# SCAN ENABLE
# The top's scan_en_int changes on a falling edge of clk_test, and no output
# clock rises on the next rising edge (the clock bench's check scan_en_settle
# in make test-clocks). The change is timed from that falling edge to the
# capture edge one and a half test cycles later, and for hold against the
# capture edge half a cycle before it. The top's share is 700 ps from the
# falling edge.
set_input_delay -clock_fall {*}$port_arrival -max 700 [get_ports scan_en]
set_input_delay -clock_fall {*}$port_arrival -min 0 [get_ports scan_en]
set_multicycle_path -setup -start 2 -from [get_ports scan_en]
set_multicycle_path -hold -start 1 -from [get_ports scan_en]

# The ring flops capture on clk_ring, which the tester holds low from one test
# cycle before to two test cycles after a change of scan_en (specification,
# Mode changes). The change must settle at them within one test cycle of its
# arrival, and its port delay from the falling edge counts into the bound.
set_max_delay [expr {625 + 700 + 1250}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]

# TEST AND RING CROSSINGS
# Ring settings and status cross through two-flop synchronizers or a held bus
# qualified by a synchronized toggle. One test period bounds the wire and logic
# up to the first stage and keeps a held bus settled before its toggle is seen.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_test]

# The ring reset reaches the core side of the GID handshake as a level through
# a synchronizer. Its port delay counts into the bound, which therefore adds
# the ring budget to the period.
set_max_delay [expr {$ring_budget + 1250}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_test]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks clk_ring]

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_test]
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_ring]
