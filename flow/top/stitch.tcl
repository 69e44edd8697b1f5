# CHAIN STITCHING
# Chains 16 to 23 hold the top's own scan flops. Chain 16 + k takes the k-th
# strip of flops from the west and runs through it from south to north, from
# its scan_in on the south edge to its scan_out on the north edge. The flops of
# the ring tree are kept together in as few chains as they fill, and a lockup
# latch on the launching clock stands where a chain passes between the core
# and ring trees, because in shift both carry clk_shift0 through separate
# muxes and trees. Every chain ends in a lockup latch, as the partition's do.
set block [ord::get_db_block]
set first_chain 16
set chain_count 8
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_height {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc mean_height {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [centre $inst] 1]}]
  }
  return [expr {$sum / max(1, [llength $insts])}]
}

# A segment must not end on the first stage of a synchronizer, whose output
# may feed only the second stage, so such a flop trades places with its
# neighbour.
proc last_not_first_stage {insts} {
  if {[llength $insts] > 1 && [string match */stage1* [[lindex $insts end] getName]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }
  return $insts
}

proc add_lockup {name source_flop} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [centre $source_flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$source_flop findITerm CLK] getNet]
  [$latch findITerm D] connect [[$source_flop findITerm QN] getNet]
  set out_net [odb::dbNet_create $block "${name}_net"]
  [$latch findITerm Q] connect $out_net
  return $latch
}

# CLOCK TREES
# Before the tree is built, each flop's clock pin hangs straight on its mux.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      if {[string match u_test_clocks/u_top_clk_mux/* $driver]} {
        return core
      }
      if {[string match u_test_clocks/u_top_ring_mux/* $driver]} {
        return ring
      }
      error "scan flop [$inst getName] is clocked from $driver"
    }
  }
  error "scan flop [$inst getName] has no clock driver"
}

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tree($inst) [clock_tree $inst]
  if {$tree($inst) eq "core"} {
    lappend core_flops $inst
  } else {
    lappend ring_flops $inst
  }
}
set flop_count [expr {[llength $ring_flops] + [llength $core_flops]}]
puts "Top scan flops: [llength $core_flops] on the core tree, [llength $ring_flops] on the ring tree"

# CHAIN LENGTHS
set capacity {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend capacity [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}

# RING SEGMENTS
# The ring flops fill chains from the strip that holds their mean x.
set keyed {}
foreach inst [concat $ring_flops $core_flops] {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $keyed]
set ring_x 0.0
foreach inst $ring_flops {
  set ring_x [expr {$ring_x + [lindex [centre $inst] 0]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
set rank 0
foreach entry $by_x {
  if {[lindex $entry 0] >= $ring_x} {
    break
  }
  incr rank
}
set ring_chain [expr {min($chain_count - 1, $rank * $chain_count / $flop_count)}]

set ring_parts [lrepeat $chain_count {}]
set remaining [by_height $ring_flops]
set k $ring_chain
while {[llength $remaining] > 0} {
  set take [lindex $capacity $k]
  lset ring_parts $k [lrange $remaining 0 [expr {$take - 1}]]
  set remaining [lrange $remaining $take end]
  set k [expr {($k + 1) % $chain_count}]
}

# CORE SEGMENTS
set core_by_x {}
foreach entry $by_x {
  if {$tree([lindex $entry 1]) eq "core"} {
    lappend core_by_x [lindex $entry 1]
  }
}

# The segment that lies further south comes first.
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set take [expr {[lindex $capacity $k] - [llength [lindex $ring_parts $k]]}]
  set core_part [by_height [lrange $core_by_x $start [expr {$start + $take - 1}]]]
  incr start $take
  set ring_part [lindex $ring_parts $k]
  set parts {}
  foreach part [list $core_part $ring_part] {
    if {[llength $part] > 0} {
      lappend parts [list [mean_height $part] [last_not_first_stage $part]]
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $parts] {
    lappend ordered [lindex $entry 1]
  }
  lappend chains $ordered
}

# PORT ENDS
# A port buffer, where placement added one, stays between the port and the
# chain. For an input this gives the net that the first flop takes, and for an
# output the pin that the last latch drives.
proc buffer_on {iterm} {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

proc port_side_net {bterm direction} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$bterm getName]_chain"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set buffer [buffer_on $iterm]
    if {$buffer eq ""} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return [[$buffer findITerm Y] getNet]
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return [$buffer findITerm A]
    }
  }
  if {$direction eq "input"} {
    return $net
  }
  return $bterm
}

# The RTL ties the top's own scan outputs low.
proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      return
    }
  }
  if {$tie ne ""} {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# WIRING
# The chain map lists every element in shift order: chain, position, kind,
# instance and clock tree.
set map_lines {}
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [expr {$first_chain + $k}]
  set shift_net [port_side_net [$block findBTerm "scan_in\[$chain\]"] input]
  set position 0
  set parts [lindex $chains $k]
  set last ""
  foreach part $parts {
    foreach flop $part {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $shift_net
      set shift_net [[$flop findITerm QN] getNet]
      lappend map_lines "$chain $position flop [$flop getName] $tree($flop)"
      incr position
      set last $flop
    }
    set name [expr {$part eq [lindex $parts end] ? "scan_lockup_out_$chain" : "scan_lockup_tree_$chain"}]
    set latch [add_lockup $name $last]
    set shift_net [[$latch findITerm Q] getNet]
    lappend map_lines "$chain $position latch $name $tree($last)"
    incr position
    incr lockups
  }

  set out_pin [port_side_net [$block findBTerm "scan_out\[$chain\]"] output]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $shift_net
  remove_unloaded_tie $tie_net
  set counts {}
  foreach part $parts {
    lappend counts "[llength $part] $tree([lindex $part 0])"
  }
  puts "Chain $chain: [join $counts {, }] flops"
}
global_connect
puts "Stitched $flop_count flops into $chain_count chains with $lockups lockup latches"

set map [open $top_build/scan_chains.txt w]
puts $map [join $map_lines "\n"]
close $map
