source flow/scripts/partition_common.tcl

set ::clock_tree_built 1
load_partition route {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $partition_build/eco.spef
read_spef -corner slow $partition_build/eco.spef
read_spef -corner fast $partition_build/eco.spef
report_partition_timing eco_before

# HOLD BY THRESHOLD SWAP
# Rerouting a routed partition after new hold buffers crashed the detailed
# router, so the last hold misses are mended by moving cells on the path to a
# slower threshold flavour, the launching register last. The flavours share one footprint and pin shapes,
# so the routing and the extracted wires stay valid. A cell is swapped only
# where its setup slack keeps 30 ps. The target leaves room for flat timing at
# the top, where hold inside a block reads a few ps worse.
set hold_target 8
set setup_reserve 30
set slower {SL L L R}

# The cells on each path are collected before any setup slack is asked for
# or any cell swapped, because either invalidates the timer's paths. A path's
# pins run from its endpoint back to the launching clock.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
      if {[sta::pin_direction $pin] eq "output"} {
        lappend cells [list $inst $pin]
      }
      break
    }
    if {[sta::pin_direction $pin] eq "output"} {
      lappend cells [list $inst $pin]
    }
  }
  return $cells
}

set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target]
  puts [format "ECO round %d: %d endpoints under %d ps of hold" $round [llength $ends] $hold_target]
  if {![llength $ends]} {
    break
  }
  set found {}
  foreach path_end $ends {
    lappend found [data_cells $path_end]
  }
  set paths {}
  foreach cells $found {
    set with_slack {}
    foreach cell $cells {
      lassign $cell inst pin
      lappend with_slack [list $inst [get_property $pin slack_max]]
    }
    lappend paths $with_slack
  }
  set changed 0
  foreach cells $paths {
    foreach cell $cells {
      lassign $cell inst setup_slack
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} continue
      if {![dict exists $slower $flavour] || $setup_slack < $setup_reserve} continue
      set master [$db findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr swapped
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts "ECO: $swapped threshold swaps"

# A swapped cell loses the annotation of its pins, and the timer then reads
# the period as slack, so the wires are annotated again before the report.
read_spef -corner slow $partition_build/eco.spef
read_spef -corner fast $partition_build/eco.spef
report_partition_timing eco_after
puts [format "ECO end: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_db $partition_build/eco.odb
