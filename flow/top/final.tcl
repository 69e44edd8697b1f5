source flow/top/top_common.tcl

read_db $top_build/5_swap.odb
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# The tree stage starts from the placed DEF, which carries no connection
# rules, so the cells added from there on are tied to the supplies here.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# NAMES
# Port buffers named after a bus bit read as bus members in the parasitics,
# so the brackets are dropped from their instance and net names.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match port_buffer_* $name] && [regexp {[][]} $name]} {
    $object rename [string map {[ _ ] {}} $name]
  }
}

# FILL
# Every gap in the rows is filled, decaps first, in each threshold flavour, as
# in the partition.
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
write_db $top_build/6_final.odb
write_def $top_build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_masters] $top_build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/6_final.spef

# FINAL TIMING
# The SPEF is read once for each corner, and the constraints after it, as in
# sign-off, since the port delays count from the register nearest the mean
# clock arrival when they are read.
set ::clock_tree_built 1
read_top_libraries {slow fast}

# The SPEF reader takes a divider in a name for a level of hierarchy, which
# the flat database does not have, so it found none of the cells and nets
# named after their RTL path (u_lane_switch/_31278_) and left their nets
# without parasitics (STA-1648, STA-1650). The dividers are escaped in this
# session's copy of the database only, after every output has been written.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] >= 0} {
    $object rename [string map {/ \\/} $name]
  }
}
read_spef -corner slow $top_build/6_final.spef
read_spef -corner fast $top_build/6_final.spef
read_top_sdc constraints/top_func.sdc
set_top_layers
report_top_timing final
