source flow/scripts/partition_common.tcl

set ::clock_tree_built 1
load_partition cts {slow fast}

# GLOBAL ROUTE
# Signals route on M2 to M6, clocks on M4 to M6. A quarter of every layer's
# capacity is held back for the detailed router.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $partition_build/logs/congestion.rpt

estimate_parasitics -global_routing
report_partition_timing global_route

# TIMING REPAIR
# Repair on global-route parasitics, then legalize and reroute the nets that
# moved or are new.
proc reroute_repaired {report} {
  global partition_build
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $partition_build/logs/$report
  estimate_parasitics -global_routing
}

repair_design
repair_timing -setup -setup_margin 10 -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin 15 -verbose
set_placement_padding -global -left 1 -right 1
reroute_repaired congestion_repair.rpt

# Hold buffers on the port nets slow the paths from port to port, which shows
# only once the new nets are routed, so setup is repaired once more.
repair_timing -setup -setup_margin 10 -skip_crit_vt_swap -verbose
reroute_repaired congestion_final.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# be clean and repair to add no diodes.
check_antennas

check_partition_constraints
report_partition_timing repaired

write_guides $partition_build/route.guide
write_db $partition_build/global_route.odb
