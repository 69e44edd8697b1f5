# CLOCKS
create_clock -name clk_core -period 888.9 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# In shift the ring inputs are timed against the mean arrival of all
# registers, which can lie 10 ps ahead of the ring flops' own mean after
# routing. The flow holds them 15 ps longer to cover it.
set_input_delay {*}$ring_arrival -min -15 [get_ports {ring_in_* ring_rst_n}]

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that repair sees the shift
# paths. They are timed from the core clock edge with the whole period, which
# is the nearest the core clock comes to the 3 ns that shift leaves the enable.
set_input_delay {*}$port_arrival 0 [get_ports {scan_en test_mode}]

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

# The scan enable reaches the ring flops from a port that already counts the
# core tree, so its bound counts the ring tree as well.
set_max_delay 888.9 -from [get_ports scan_en] -to [get_clocks clk_ring]

# Hold between the two clocks is kept in the flow, although they are
# asynchronous in func. In shift both clock ports carry one phase, so paths
# from the ring flops into the synchronizers are timed against the clk tree.
# In shift the two ports carry one phase through separate muxes and trunks at
# the top, so their arrivals differ by up to 100 ps, which the top's own
# script measures (make check-shift-skew). The flow keeps that skew as hold
# uncertainty between the two clocks, as the shift constraints do.
set_clock_uncertainty -hold 108 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_clock_uncertainty -hold 108 -from [get_clocks clk_core] -to [get_clocks clk_ring]
