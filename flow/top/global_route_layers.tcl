# Layers of the top's global routes (global_route.tcl and eco_guides.tcl).
# The router takes M8 as the signal layers' top with none of its capacity, so
# that no guide lies on M8 while M7 is routed over the partitions. With M7 as
# the top signal layer, the router routed no signal over a partition: M7 had
# 2,322,804 resources instead of 3,910,004, and a net between two channels at
# x = 90 um went round the partitions' west side on M2 and M3 (probe
# tests/probes/top_m7_over_partitions.tcl). Clocks stay on M4 to M7, and the
# detailed router keeps M7 as its top layer. A quarter of every other layer's
# capacity is held back for the detailed router.
proc set_global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
}
