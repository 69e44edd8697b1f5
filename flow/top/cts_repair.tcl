source flow/top/top_common.tcl

set ::clock_tree_built 1
load_top 4_tree {slow fast}

# The tree stage estimates clock wires on M5, against the platform's 51
# ohm/um, and repair must see the same tree.
set_wire_rc -clock -layer M5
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
hold_repair 20

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_top_timing cts

write_db $top_build/4_cts.odb
