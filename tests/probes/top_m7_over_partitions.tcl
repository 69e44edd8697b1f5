# Probe: does the top's global router route a signal over a partition on M7?
# Two BUFx16f are added in the channels above and below u_part7 at x = 90 um
# and joined by one net, which alone is routed. PROBE_LAYERS=m7_top sets the
# signal layers M2 to M7, as the top's stages did up to run M1;
# PROBE_LAYERS=m8_none sets them as set_global_route_layers does (M2 to M8,
# M8 with no capacity). Run from the checkout once build/top/4_modes.odb
# exists:
#   PROBE_LAYERS=m7_top openroad -no_init -threads 2 -exit tests/probes/top_m7_over_partitions.tcl
# It writes nothing. It prints the route's guides and their length on each
# layer, and the router's resources for M7.
# On run M1's database: m7_top went round the partitions' west side
# (M2 154 um, M3 124 um, no M7); m8_none went straight up on M7 (123 um).
source flow/top/top_common.tcl
read_db $top_build/4_modes.odb
read_top_libraries slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

switch $::env(PROBE_LAYERS) {
  m7_top {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
  }
  m8_none {
    source flow/top/global_route_layers.tcl
    set_global_route_layers
  }
  default {
    error "PROBE_LAYERS must be m7_top or m8_none"
  }
}

# The two ends: above u_part7 and in the channel between u_part6 and u_part7
set partition [$block findInst u_part7]
set box [$partition getBBox]
set x [expr {int(90.0 * $dbu)}]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set top_end [odb::dbInst_create $block $master probe_top]
set bottom_end [odb::dbInst_create $block $master probe_bottom]
$top_end setLocation $x [expr {[$box yMax] + int(1.35 * $dbu)}]
$bottom_end setLocation $x [expr {[$box yMin] - int(7.83 * $dbu)}]
$top_end setPlacementStatus PLACED
$bottom_end setPlacementStatus PLACED
set net [odb::dbNet_create $block probe_net]
[$top_end findITerm Y] connect $net
[$bottom_end findITerm A] connect $net

set_nets_to_route probe_net
global_route -verbose

set lengths {}
foreach guide [$net getGuides] {
  set b [$guide getBox]
  set layer [[$guide getLayer] getName]
  puts [format "guide %s %.2f %.2f %.2f %.2f" $layer \
    [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
    [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
  dict incr lengths $layer [expr {max([$b dx], [$b dy]) / $dbu}]
}
if {![dict size $lengths]} {
  error "probe: the net has no guides"
}
puts "PROBE $::env(PROBE_LAYERS): guide length by layer (um): $lengths"
