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

# Strips of blockage 0.3 um wide around each partition on the named layers.
# Returns the obstructions, so that a round can take them out again.
proc add_edge_strips {layer_names} {
  set block [ord::get_db_block]
  set keepout [expr {round(0.3 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set layers [lmap name $layer_names {[ord::get_db_tech] findLayer $name}]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach strip [list \
        [list [expr {$x0 - $keepout}] $y0 $x0 $y1] \
        [list $x1 $y0 [expr {$x1 + $keepout}] $y1] \
        [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] $y0] \
        [list [expr {$x0 - $keepout}] $y1 [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]] {
      foreach layer $layers {
        lappend strips [odb::dbObstruction_create $block $layer {*}$strip]
      }
    }
  }
  return $strips
}
