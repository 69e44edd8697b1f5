source flow/top/top_common.tcl

# The flow's timing repair reads the functional constraints. Shift and capture
# clock the partitions and the top from the test clock through other mux
# inputs, so their hold is repaired here, one mode a session, and the
# functional mode last, so that its setup has the final word.
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
read_db $top_build/$::env(HOLD_FROM).odb
read_top_libraries {slow fast}
read_top_sdc constraints/top_$mode.sdc
set_top_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 10 -skip_crit_vt_swap -verbose
}
hold_repair 20

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_top_timing $mode
write_db $top_build/$::env(HOLD_TO).odb
