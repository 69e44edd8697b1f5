source flow/scripts/partition_common.tcl

set ::clock_tree_built 1
load_partition route {slow fast}
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
proc read_extracted {name} {
  global partition_build platform_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $partition_build/$name.spef
  read_spef -corner slow $partition_build/$name.spef
  read_spef -corner fast $partition_build/$name.spef
}

read_extracted eco_before
report_partition_timing eco_before

# REPAIR
# Hold is repaired against the extracted wires with a margin for the flat
# timing at the top, where hold inside a block reads a few ps worse.
set hold_target 8
set setup_target 5
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "ECO start: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

if {$hold_slack < $hold_target || $setup_slack < $setup_target} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$setup_slack < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_crit_vt_swap -verbose
  }
  repair_timing -hold -hold_margin $hold_target -verbose
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # Every net on a new, resized or moved cell loses its wires and is routed
  # again, together with the nets that the repair created.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets rerouted"
  global_connect
  global_route -end_incremental -congestion_report_file $partition_build/logs/congestion_eco.rpt

  detailed_route \
    -output_drc $partition_build/logs/eco_drc.rpt \
    -output_maze $partition_build/logs/eco_maze.log \
    -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
  }
  check_antennas -report_file $partition_build/logs/eco_antennas.rpt

  read_extracted eco_after
  report_partition_timing eco_after
}

puts [format "ECO end: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_db $partition_build/eco.odb
