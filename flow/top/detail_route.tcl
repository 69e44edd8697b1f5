source flow/top/top_common.tcl

read_db $top_build/5_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# Nothing routes above M7, whose straps join the partitions' supply pins.
# The router stops after 24 passes: in T16 five shorts at the partitions' east
# edge stood from the seventh pass to the 64th, about 50 minutes, and the
# ECO's route of the shorted nets in a session of their own cleared them.
set route_options [list \
  -output_drc $top_build/logs/route_drc.rpt \
  -output_maze $top_build/logs/route_maze.log \
  -drc_report_iter_step 10 \
  -droute_end_iter 24 \
  -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The kit has no antenna rules and no diode cell, so jumpers are the only
# repair and the check is expected to be clean.
set repair_rounds 0
while {[check_antennas -report_file $top_build/logs/antennas.rpt] > 0 && $repair_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  incr repair_rounds
}

# ROUTE CHECKS
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

write_db $top_build/5_route.odb
