# ELECTRICAL
# Timing views are written without the port drivers, because a driving cell
# would count into every arc of the view.
if {![info exists ::partition_ideal_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# REFERENCE ARRIVALS
source /opt/signoff/sdc.tcl
set port_arrival [at_mean_arrival $port_clock]
set ring_arrival [at_mean_arrival $ring_clock]

# CLIENT INTERFACE
# cli_valid enables the client clock gate, whose clock pin lies at the root of
# the gated branch, ahead of the registers' mean arrival that the budget counts
# from. It is held to 460 ps rather than the 400 of the data, so that the
# partition's own timing keeps the gate's early clock out of the top's share
# of the period (flat timing of M3 missed setup by 55.2 ps at the gates).
set_input_delay {*}$port_arrival -max 400 [get_ports {cli_data[*]}]
set_input_delay {*}$port_arrival -min 0 [get_ports {cli_data[*]}]
set_input_delay {*}$port_arrival -max 460 [get_ports cli_valid]
set_input_delay {*}$port_arrival -min 0 [get_ports cli_valid]
set_output_delay {*}$port_arrival -max 400 [get_ports cli_ready]
set_output_delay {*}$port_arrival -min 0 [get_ports cli_ready]

# LANE INTERFACE
set_output_delay {*}$port_arrival -max 400 [get_ports {lane_data[*] lane_start}]
set_output_delay {*}$port_arrival -min 0 [get_ports {lane_data[*] lane_start}]

# STROBE AND CORE RESET
# The core reset reaches the reset logic of every register and also gates
# cli_ready directly, so it takes the strobe's short budget.
set_input_delay {*}$port_arrival -max 200 [get_ports {mf_strobe rst_n}]
set_input_delay {*}$port_arrival -min 0 [get_ports {mf_strobe rst_n}]

# RING INTERFACE
set_input_delay {*}$ring_arrival -max $ring_budget [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_arrival -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# SCAN INTERFACE
# scan_in[8] heads the chain that holds the ring flops, so it counts from the
# ring clock, like the ring ports, and carries no skew between the two clock
# ports.
set core_scan_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[8]}]]
set_input_delay {*}$port_arrival -max $scan_in_budget $core_scan_in
set_input_delay {*}$port_arrival -min 0 $core_scan_in
set_input_delay {*}$ring_arrival -max $scan_in_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_arrival -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$port_arrival -min 0 [get_ports {scan_out[*]}]
