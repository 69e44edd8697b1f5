source flow/scripts/partition_common.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$partition_build/floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$partition_build/placed.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_um2 {box} {
  return [expr {[to_um [$box dx]] * [to_um [$box dy]]}]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / [area_um2 [$floorplan_block getCoreArea]]}]
puts [format "Utilization at the floorplan %.1f%%" $utilization]
if {abs($utilization - 53.0) > 2.0} {
  fail [format "utilization %.1f%% is not within 2 points of 53%%" $utilization]
}

# PLACED DATABASE
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACRO COLUMNS
# The banks stand in two columns, GMP to the west, with the lower bank turned
# R180 and the upper one mirrored MY, so that every pin faces east.
set expected {
  *u_gmp_bank0* R180 gmp lower
  *u_gmp_bank1* MY gmp upper
  *u_ilv_bank0* R180 ilv lower
  *u_ilv_bank1* MY ilv upper
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  fail "found [llength $macros] macros, expected 4"
}
foreach {pattern orientation column level} $expected {
  set inst ""
  foreach candidate $macros {
    if {[string match $pattern [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    fail "no macro matches $pattern"
    continue
  }
  set box($column,$level) [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], expected $orientation"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] != [[$inst getBBox] xMax]} {
      fail "pin [[$iterm getMTerm] getName] of [$inst getName] does not face east"
      break
    }
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
}
if {[info exists box(gmp,lower)] && [info exists box(gmp,upper)] && [info exists box(ilv,lower)] && [info exists box(ilv,upper)]} {
  foreach column {gmp ilv} {
    if {[$box($column,lower) xMin] != [$box($column,upper) xMin]} {
      fail "the $column banks are not in one column"
    }
    if {[$box($column,lower) yMax] > [$box($column,upper) yMin]} {
      fail "the lower $column bank is not below the upper one"
    }
  }
  if {[$box(gmp,lower) xMax] >= [$box(ilv,lower) xMin]} {
    fail "the GMP column is not west of the interleaver column"
  }
  set east_strip [to_um [expr {[$core xMax] - [$box(ilv,lower) xMax]}]]
  puts [format "East strip %.2f um" $east_strip]
  if {$east_strip < 14.0} {
    fail [format "east strip %.2f um is narrower than 14 um" $east_strip]
  }
}

# KEEP-OUTS
# No row and no standard cell may come within a micron of a macro.
set keep_out [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst $macros {
  set macro_box [$inst getBBox]
  set x0 [expr {[$macro_box xMin] - $keep_out}]
  set y0 [expr {[$macro_box yMin] - $keep_out}]
  set x1 [expr {[$macro_box xMax] + $keep_out}]
  set y1 [expr {[$macro_box yMax] + $keep_out}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells lie in the keep-out of [$inst getName]"
  }
}

# PIN SIDES
# Clients enter on the west, lane words, strobe, clocks and resets are on the
# east, ring and scan inputs on the south and their outputs on the north.
set sides {
  cli_* west
  lane_* east
  mf_strobe east
  clk east
  clk_ring east
  rst_n east
  ring_rst_n east
  ring_in_* south
  scan_in* south
  scan_en south
  test_mode south
  ring_out_* north
  scan_out* north
}
set mid_height [expr {([$die yMin] + [$die yMax]) / 2}]
set mid_band [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern expected_side} $sides {
    if {[string match $pattern $name]} {
      set side $expected_side
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no assigned edge"
    continue
  }
  set pin [$bterm getBBox]
  switch $side {
    west {set on_side [expr {[$pin xMin] == [$die xMin]}]}
    east {set on_side [expr {[$pin xMax] == [$die xMax]}]}
    south {set on_side [expr {[$pin yMin] == [$die yMin]}]}
    north {set on_side [expr {[$pin yMax] == [$die yMax]}]}
  }
  if {!$on_side} {
    fail "port $name is not on the $side edge"
  }
  if {$name in {clk clk_ring rst_n ring_rst_n}} {
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($y - $mid_height) > $mid_band} {
      fail "port $name is not at mid-height"
    }
  }
}

# ROUTING LAYERS
# Nothing of the partition, pins, supply or signal wires, lies above M6.
set top_routing [[ord::get_db_tech] findLayer M6]
set top_level [$top_routing getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin above M6"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
if {[lindex [split $partition_signal_layers -] end] ne "M6"} {
  fail "the flow routes signals up to [lindex [split $partition_signal_layers -] end], not M6"
}

# SCAN
# Every register is a scan flop. Once stitched, sixteen chains of equal length
# within one flop run from scan_in to scan_out, each ending in a lockup latch,
# with a lockup latch wherever a chain passes from the clk_ring tree to clk.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
puts "Scan flops $scan_flops, other flops [llength $plain_flops]"
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops are not scan flops, first [lindex $plain_flops 0]"
}

# The next flop or latch of a chain, behind any repair or hold buffers.
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      return $inst
    }
    if {[string match DLL* $master_name] && $pin eq "D"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
      set found [next_in_chain [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The net that carries a chain on from a flop or latch, behind any buffers.
proc chain_end_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getBTerms]] > 0} {
        return $out
      }
    }
  }
  return $net
}

set stitched 0
for {set k 0} {$k < 16} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port ne "NULL" && [$port getNet] ne "NULL" && [next_in_chain [$port getNet]] ne ""} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "Chains not stitched yet"
} else {
  set lengths {}
  set chained 0
  for {set k 0} {$k < 16} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set previous_clock ""
    set ends_in_latch 0
    set seen 0
    while {[set inst [next_in_chain $net]] ne ""} {
      set master_name [[$inst getMaster] getName]
      if {[string match DLL* $master_name]} {
        set net [[$inst findITerm Q] getNet]
        set previous_clock ""
        set ends_in_latch 1
        continue
      }
      set ends_in_latch 0
      set clock [clock_root [$inst findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        fail "chain $k passes from $previous_clock to $clock at [$inst getName] without a lockup latch"
      }
      set previous_clock $clock
      incr length
      set net [[$inst findITerm QN] getNet]
      if {[incr seen] > 100000} {
        fail "chain $k does not end"
        break
      }
    }
    set out_bterm ""
    foreach bterm [[chain_end_net $net] getBTerms] {
      set out_bterm [$bterm getName]
    }
    if {$out_bterm ne "scan_out\[$k\]"} {
      fail "chain $k ends at '$out_bterm', not at scan_out\[$k\]"
    }
    if {!$ends_in_latch} {
      fail "chain $k does not end in a lockup latch"
    }
    lappend lengths $length
    incr chained $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Chain lengths $shortest to $longest, $chained of $scan_flops scan flops chained"
  if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}] flops"
  }
  if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] scan flops are in no chain"
  }
}

if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
