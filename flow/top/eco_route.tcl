source flow/top/top_common.tcl

read_db $top_build/$::env(ECO_FROM).odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# WIRES
# The ECO's first route kept the old wires and routed only the changed nets
# again, and the detailed router stopped after 95 minutes on a pin that the ECO
# had not touched (DRT-1231, u_lane_switch/switch_data[690] D). The top is
# routed again whole instead, from a new global route, as in the flow.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO route: wires of $removed nets removed"

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $top_build/logs/congestion_eco.rpt

# DETAILED ROUTE
set route_options [list \
  -output_drc $top_build/logs/route_eco_drc.rpt \
  -output_maze $top_build/logs/route_eco_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
set repair_rounds 0
while {[check_antennas -report_file $top_build/logs/antennas_eco.rpt] > 0 && $repair_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  incr repair_rounds
}

# ROUTE CHECKS
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

write_db $top_build/5_eco.odb
