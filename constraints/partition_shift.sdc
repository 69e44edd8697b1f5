# CLOCKS
# In shift both clock ports carry the same shift phase, so the ring flops shift
# on the clock of the rest of the partition.
create_clock -name clk_shift -period 5000 [get_ports {clk clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The scan enable is left free, so that its rise and fall are timed in shift.
set_case_analysis 1 [get_ports test_mode]

# PORTS
# The ring ports move to the shift clock and take the scan port budget.
set port_clock clk_shift
set ring_clock clk_shift
set ring_budget 2000
set scan_in_budget 2000
set scan_out_budget 2000
source constraints/partition_ports.tcl

# SCAN ENABLE
set_input_delay {*}$port_arrival -max 2000 [get_ports scan_en]
set_input_delay {*}$port_arrival -min 0 [get_ports scan_en]
