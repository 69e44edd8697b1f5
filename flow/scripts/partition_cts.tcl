source flow/scripts/partition_common.tcl

load_partition placed {slow fast}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the banks
# well ahead of their flops. Their clock pins are taken off before the tree and
# joined to the register tree after it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend banks [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# Flops clocked straight from the port, without a clock gate, are the
# candidates to share their leaf with a bank.
set clock_net [[$block findBTerm clk] getNet]
set ungated_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_flops [$iterm getInst]
  }
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6. The M5 figure is closer.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# BANKS ON THE REGISTER TREE
# Each bank takes the net that feeds the leaf buffer of the nearest ungated
# flop, so it is clocked one buffer ahead of its flops. That leaves room for
# the banks' hold time at their inputs.
foreach entry $banks {
  lassign $entry bank old_net
  set pin_box [[$bank findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best_distance ""
  foreach flop $ungated_flops {
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest $flop
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set bank_net [[$leaf_buffer findITerm A] getNet]
  [$bank findITerm clk] connect $bank_net
  puts "[$bank getName] clocked from [$bank_net getName], beside [$nearest getName]"
}

# RING TREE DELAY
# In shift both clock ports carry one phase, and the ring ports are timed
# against the mean arrival of every register. Buffers at the root of the ring
# tree bring its flops to the mean latency of the core flops, so that the ring
# ports and the ring to core paths see one clock.
set ::clock_tree_built 1
estimate_parasitics -placement
set ring_net [[$block findBTerm clk_ring] getNet]
set ring_root [[lindex [$ring_net getITerms] 0] getInst]
lassign [$ring_root getLocation] root_x root_y
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ring_delays 0
while {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_ring slow] > 15} {
  set delay [odb::dbInst_create $block $delay_master "clk_ring_delay_$ring_delays"]
  set delayed_net [odb::dbNet_create $block "clk_ring_delayed_$ring_delays"]
  $delayed_net setSigType CLOCK
  foreach iterm [$ring_net getITerms] {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  [$delay findITerm A] connect $ring_net
  [$delay findITerm Y] connect $delayed_net
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  incr ring_delays
}
puts [format "Ring tree delayed by %d buffers: core %.1f ps, ring %.1f ps" $ring_delays \
  [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_ring slow]]
report_clock_skew

# POST-TREE CONSTRAINTS
# The port budgets are set against the mean arrival at the registers, which
# exists only once the tree is built.
read_partition_sdc constraints/partition_flow.sdc
report_partition_timing tree

# TIMING REPAIR
# Setup and hold at the slow and fast corners, with margins for the
# difference between placement estimates and extracted wires.
repair_timing -setup -setup_margin 10 -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin 8 -verbose

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_partition_constraints
report_partition_timing cts

write_db $partition_build/cts.odb
