source flow/top/top_common.tcl

set ::clock_tree_built 1
load_top 4_modes {slow fast}

# PARTITION EDGES
# The router ended M6 wires beside a partition's edge whose line end reached
# 14 nm into the partition's M6 obstruction, and kept them through every pass:
# two shorts on the ring reset net at u_part2 and u_part3's east edge in M5
# (five in T16). A strip of M6 blockage 0.3 um wide around each partition keeps
# the via stacks off the edge.
# The same net, ring_rst_n to u_part0 to u_part3, then ran on M3 tracks 27 nm
# from their east edges and jogged between them on M2, and one jog's via
# enclosure stood 13 nm from u_part3's M2 obstruction: the one marker that
# detailed routing left in S4 and M9, which no ECO round touches. Strips on
# M2 and M3 as well left 14 violations on two lane nets at their east-edge M4
# pins (S6), and on M2 alone 4 on three (S7), against M9's one, so M6 keeps
# the only strip here. The M2 strip is laid only in the leftover round after
# the ECO (flow/top.mk), where every other net is held.
source flow/top/global_route_layers.tcl
add_edge_strips M6

# GLOBAL ROUTE
# Signals route on M2 to M7, clocks on M4 to M7 (see global_route_layers.tcl).
set_global_route_layers
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $top_build/logs/congestion.rpt

estimate_parasitics -global_routing
report_top_timing global_route

# TIMING REPAIR
# Repair on global-route parasitics, then legalize and reroute the nets that
# moved or are new.
proc reroute_repaired {report} {
  global top_build
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $top_build/logs/$report
  estimate_parasitics -global_routing
}

# Hold is not repaired again here. The misses left after the tree are the
# client and lane words across the partition edges, about 2,600 endpoints, and
# a second round on global-route parasitics placed 340 buffers in four minutes
# without moving the worst slack (-308.5 ps).
repair_design_free
repair_timing -setup -setup_margin 10 -skip_crit_vt_swap -verbose
set_placement_padding -global -left 1 -right 1
reroute_repaired congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# be clean and repair to add no diodes.
check_antennas

report_top_timing repaired

write_guides $top_build/route.guide
write_db $top_build/5_global_route.odb
