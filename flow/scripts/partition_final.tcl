source flow/scripts/partition_common.tcl

read_db $partition_build/eco.odb

# FILL
# Every gap in the rows is filled, decaps first, so that each n-well run
# reaches a tap. The placer fills a gap with the threshold flavour of its
# neighbours, so each flavour needs its own set.
set fill_masters {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $partition_build/final.odb
write_def $partition_build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_masters] $partition_build/final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $partition_build/final.spef

# FINAL TIMING
# The SPEF is read after the constraints, whose port loads it would otherwise
# miss, and once for each corner.
set ::clock_tree_built 1
read_partition_libraries {slow fast}
read_partition_sdc constraints/partition_flow.sdc
read_spef -corner slow $partition_build/final.spef
read_spef -corner fast $partition_build/final.spef
check_partition_constraints
report_partition_timing final
