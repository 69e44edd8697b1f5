source flow/top/top_common.tcl

set ::clock_tree_built 1
load_top 4_tree {slow fast}
set block [ord::get_db_block]
estimate_parasitics -placement

# POST-TREE CONSTRAINTS
# The port budgets are set against the mean arrival at the registers, which
# exists only once the tree is built.
read_top_sdc constraints/top_func.sdc
report_top_timing tree

# TIMING REPAIR
# Setup and hold at the slow and fast corners, with margins for the
# difference between placement estimates and extracted wires.
repair_timing -setup -setup_margin 10 -skip_crit_vt_swap -verbose
hold_repair 15

# DETAILED PLACEMENT
# The fences have served global placement. Legalizing the repaired design
# inside them crashed the placer on a group member that repair had removed, so
# they are taken out first.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_top_timing cts

write_db $top_build/4_cts.odb
