source flow/scripts/partition_common.tcl

read_db $partition_build/global_route.odb
set_routing_layers -signal $partition_signal_layers -clock $partition_clock_layers

# DETAILED ROUTE
# Nothing routes above M6, whose straps are the block's supply pins.
set route_options [list \
  -output_drc $partition_build/logs/route_drc.rpt \
  -output_maze $partition_build/logs/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# be clean. Jumpers are the only repair, since the kit has no diode cell.
set repair_rounds 0
while {[check_antennas -report_file $partition_build/logs/antennas.rpt] > 0 && $repair_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  incr repair_rounds
}

# ROUTE CHECKS
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

write_db $partition_build/route.odb
