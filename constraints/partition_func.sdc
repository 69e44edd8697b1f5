# CLOCKS
create_clock -name clk_core -period 888.9 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds the scan enable and the test mode low. The timing
# views leave the scan enable free, so that they carry its setup and hold and
# the top times scan_en_int into the partition in shift and capture.
if {![info exists ::partition_timing_view]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# PORTS
set port_clock clk_core
set ring_clock clk_ring
set ring_budget 5000

# Outside shift the scan ports carry no data, but their paths still exist.
# scan_in takes the input budget of the other ports, and scan_out leaves the
# top the time after the half cycle in which its lockup latch opens.
set scan_in_budget 400
set scan_out_budget 200
source constraints/partition_ports.tcl

# CORE AND RING CROSSINGS
# Ring settings and status cross through two-flop synchronizers or a held bus
# qualified by a synchronized toggle. One core period bounds the wire and logic
# up to the first stage and keeps a held bus settled before its toggle is seen.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The ring reset reaches the core side of the GID handshake as a level through
# a synchronizer. Its port delay counts into the bound, which therefore adds
# the ring budget to the period.
set_max_delay [expr {$ring_budget + 888.9}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
