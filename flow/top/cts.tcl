source flow/top/top_common.tcl

# The placed design is read from its DEF with the partition views of this run,
# so that the partitions take the master of the abstract that the tree and
# the later stages are built on.
read_top_lefs
read_def $top_build/3_place.def
read_top_libraries {slow fast}
read_top_sdc constraints/top_func.sdc
set_top_layers
set block [ord::get_db_block]

# CLOCK TREE
# Each clock mux output gets a tree of its own: the top's core and ring
# registers behind u_top_clk_mux and u_top_ring_mux, and each pair of
# partitions behind its pair muxes. The muxes themselves stay as the RTL gives
# them, beside the clock ports.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
set ::clock_tree_built 1
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# PARTITION INSERTION DELAY
# A partition's registers are clocked later than its clock pin by between the
# min_clock_tree_path and max_clock_tree_path of its timing view, on rising
# edges.
proc view_insertion {pin_name} {
  global partition_views
  set handle [open $partition_views/fxm_partition_SS.lib]
  set text [read $handle]
  close $handle
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)} $pin_name] $text pin_start]} {
    error "no pin $pin_name in the partition's timing view"
  }
  set text [string range $text [lindex $pin_start 1] end]
  set next_pin [expr {[regexp -indices {\mpin\s*\(} $text next] ? [lindex $next 0] : [string length $text]}]
  set text [string range $text 0 $next_pin]
  set rise {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set found [string first $type $text]
    if {$found < 0 || ![regexp {cell_rise\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
        [string range $text $found end] -> value]} {
      error "the partition's timing view gives no $type for $pin_name"
    }
    lappend rise [expr {$scale * $value}]
  }
  return $rise
}

# The late arrival of the rising clock edge at a partition's clock pin.
proc pin_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

# TREE ROOTS
# The tree builder may clone a clock mux, so the roots of a tree are found back
# from its sinks, through the tree's buffers, to the first cell that is not one.
proc tree_roots {clock_pins} {
  set roots [dict create]
  foreach iterm $clock_pins {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      dict set roots [$inst getName] $driver
      break
    }
  }
  return [dict values $roots]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach register [all_registers -clock $clock] {
    set iterm [[sta::sta_to_db_inst $register] findITerm CLK]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A buffer between a root and the tree that it drives.
proc delay_root {driver} {
  global delay_count
  set block [ord::get_db_block]
  set root_net [$driver getNet]
  set name "clock_delay_$delay_count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set tree_net [odb::dbNet_create $block "${name}_net"]
  $tree_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tree_net
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $tree_net
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr delay_count
}
set delay_count 0

# TREE BALANCE
# The top's registers and the partitions' registers must see one clock, since
# the strobe, the lane words, the ring and the chains cross between them every
# cycle. The earlier side is delayed at the roots of its trees, a BUFx12 at a
# time, until the mean arrivals agree within 15 ps at the slow corner.
proc balance {clock pin_name} {
  set block [ord::get_db_block]
  lassign [view_insertion $pin_name] earliest latest
  set insertion [expr {($earliest + $latest) / 2}]
  set partition_pins {}
  for {set part 0} {$part < 8} {incr part} {
    lappend partition_pins [[$block findInst u_part$part] findITerm $pin_name]
  }
  set delays 0
  while {1} {
    report_worst_slack -max
    set partition_sum 0.0
    for {set part 0} {$part < 8} {incr part} {
      set partition_sum [expr {$partition_sum + [pin_arrival u_part$part/$pin_name]}]
    }
    set partition_mean [expr {$partition_sum / 8 + $insertion}]
    set top_mean [mean_clock_arrival $clock slow]
    puts [format "Balance %s: top registers %.1f ps, partition registers %.1f ps (insertion %.1f ps)" \
      $clock $top_mean $partition_mean $insertion]
    if {abs($top_mean - $partition_mean) <= 15.0 || $delays >= 20} {
      break
    }
    if {$top_mean < $partition_mean} {
      set roots {}
      foreach driver [tree_roots [register_clock_pins $clock]] {
        if {![string match *u_pair* [[$driver getInst] getName]]} {
          lappend roots $driver
        }
      }
    } else {
      set roots [tree_roots $partition_pins]
    }
    foreach driver $roots {
      delay_root $driver
    }
    estimate_parasitics -placement
    incr delays
  }
  puts "Balance $clock: $delays delay steps"
}

# PARTITION INTERFACE BALANCE
# Hold across a partition's edge pulls its clock two ways. The lane words leave
# it for the near registers beside it, 1,600 paths with about 800 ps of setup
# slack and no logic, and want the partition late. The client words come from
# the ports, timed against the mean arrival of the top's registers, and want it
# early. Balanced on the means alone, the lane words missed hold by 175 ps at
# the ends of the column, and balanced on the partition's earliest registers,
# the client words missed by 121 ps and hold repair ran out of buffers. Each
# pair's tree is delayed, a step at a time, until the worst hold slack of its
# lane words is no longer below that of its client words.
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc balance_partitions {} {
  set block [ord::get_db_block]
  set delays 0
  while {$delays < 20} {
    set late_pairs {}
    for {set pair 0} {$pair < 4} {incr pair} {
      set lane_pins {}
      set client_pins {}
      foreach part [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        for {set bit 0} {$bit < 200} {incr bit 4} {
          lappend lane_pins "u_lane_switch/near_data\[[expr {$part * 200 + $bit}]\]\$_DFF_P_/D"
        }
        for {set bit 0} {$bit < 264} {incr bit 4} {
          lappend client_pins "u_part$part/cli_data\[$bit\]"
        }
        lappend client_pins u_part$part/cli_valid
      }
      set lane_hold [worst_hold $lane_pins]
      set client_hold [worst_hold $client_pins]
      puts [format "Pair %d: worst hold %.1f ps on lane words, %.1f ps on client words" $pair $lane_hold $client_hold]
      if {$lane_hold < $client_hold - 30.0} {
        lappend late_pairs $pair
      }
    }
    if {![llength $late_pairs]} {
      break
    }
    foreach pair $late_pairs {
      foreach driver [tree_roots [list [[$block findInst u_part[expr {2 * $pair}]] findITerm clk]]] {
        delay_root $driver
      }
    }
    estimate_parasitics -placement
    incr delays
  }
  puts "Partition interface: $delays delay steps"
}

# The constraints are read again with the tree built, so that the balance
# sees propagated clocks and the port budgets against the registers' mean.
read_top_sdc constraints/top_func.sdc
balance_partitions
balance clk_ring clk_ring
global_connect
report_clock_skew
report_clock_latency -include_internal_latency -digits 1

write_db $top_build/4_tree.odb
