# Probe: do the nets that repair_design adds or changes get wire parasitics
# when the extracted SPEF is read alone (PROBE_MODE=spef_only), or after a
# placement estimate (PROBE_MODE=est_first)? Run from the checkout once the
# partition's ECO stage has written build/partition/eco.spef:
#   PROBE_MODE=est_first openroad -no_init -threads 2 -exit tests/probes/eco_parasitics.tcl
# It writes nothing. A 40 ps slew limit makes repair_design buffer thousands of
# nets; report_parasitic_annotation then counts drivers without parasitics,
# and five untouched nets show whether they kept their extracted wires.
source flow/scripts/partition_common.tcl
set ::clock_tree_built 1
load_partition route {slow}
set mode $::env(PROBE_MODE)
if {$mode eq "est_first"} {
  estimate_parasitics -placement
} elseif {$mode ne "spef_only"} {
  error "PROBE_MODE must be spef_only or est_first"
}
read_spef build/partition/eco.spef
set probe_nets {}
foreach net [lrange [[ord::get_db_block] getNets] 1000 1004] {
  lappend probe_nets [$net getName]
}
foreach n $probe_nets { report_net -digits 4 $n }
report_parasitic_annotation
set_max_transition 40 [current_design]
repair_design -verbose
report_parasitic_annotation -report_unannotated
foreach n $probe_nets { report_net -digits 4 $n }
report_check_types -max_slew -violators -max_count 5
