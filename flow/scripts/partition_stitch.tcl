# CHAIN STITCHING
# Chain k takes the k-th strip of flops from the west and runs through it from
# south to north. Ring flops are kept together at the head of one chain and end
# in a lockup latch on the ring clock, because in shift the clk_ring and clk
# trees carry the same phase with different insertion delays.
set block [ord::get_db_block]
set chain_count 16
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

# A chain must not end on the first stage of a synchronizer, whose output may
# feed only the second stage, so such a flop trades places with its neighbour.
proc last_not_first_stage {insts} {
  set count [llength $insts]
  if {$count > 1 && [string match */stage1* [[lindex $insts end] getName]]} {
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
  return $latch
}

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk_ring {
      lappend ring_flops $inst
    }
    clk {
      lappend core_flops $inst
    }
    default {
      error "scan flop [$inst getName] is clocked from neither clk nor clk_ring"
    }
  }
}
set flop_count [expr {[llength $ring_flops] + [llength $core_flops]}]

# CHAIN LENGTHS
set capacity {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend capacity [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}

# RING SEGMENTS
set keyed {}
foreach inst [concat $ring_flops $core_flops] {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $keyed]
set ring_x 0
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
  incr k
  if {$k == $chain_count} {
    set k 0
  }
}

# CORE SEGMENTS
foreach inst $core_flops {
  set is_core($inst) 1
}
set core_by_x {}
foreach entry $by_x {
  if {[info exists is_core([lindex $entry 1])]} {
    lappend core_by_x [lindex $entry 1]
  }
}
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set take [expr {[lindex $capacity $k] - [llength [lindex $ring_parts $k]]}]
  set core_part [by_height [lrange $core_by_x $start [expr {$start + $take - 1}]]]
  incr start $take
  lappend chains [list [last_not_first_stage [lindex $ring_parts $k]] [last_not_first_stage $core_part]]
}

# WIRING
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $chains $k] ring_part core_part
  set shift_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set last ""
  foreach part [list $ring_part $core_part] {
    foreach flop $part {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $shift_net
      set shift_net [[$flop findITerm QN] getNet]
      set last $flop
    }
    if {$part eq $ring_part && [llength $ring_part] > 0 && [llength $core_part] > 0} {
      set latch [add_lockup "scan_lockup_ring_$k" $last]
      set shift_net [odb::dbNet_create $block "scan_lockup_ring_net_$k"]
      [$latch findITerm Q] connect $shift_net
      incr lockups
    }
  }

  set latch [add_lockup "scan_lockup_out_$k" $last]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$k"]
  $out_port connect $out_net
  [$latch findITerm Q] connect $out_net
  incr lockups
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Chain $k: [llength $ring_part] ring flops, [llength $core_part] core flops"
}
global_connect
puts "Stitched $flop_count flops into $chain_count chains with $lockups lockup latches"
