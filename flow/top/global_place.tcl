source flow/top/top_common.tcl

load_top 2_scan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc instances {pattern} {
  set found {}
  foreach inst [get_cells -quiet $pattern] {
    lappend found [sta::sta_to_db_inst $inst]
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

# Fenced groups take only their own cells, and nothing else may enter.
proc fence {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells in %.1f x %.1f um" $name [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# STRIP GEOMETRY
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set part0 [$block findInst u_part0]
set part4 [$block findInst u_part4]
set strip_left [to_um [[$part0 getBBox] xMax]]
set partition_height [to_um [expr {[[$part0 getBBox] yMax] - [[$part0 getBBox] yMin]}]]
set partition_pitch [expr {[to_um [[[$block findInst u_part1] getBBox] yMin]] - [to_um [[$part0 getBBox] yMin]]}]
set channel [expr {$partition_pitch - $partition_height}]
set mid [expr {[to_um [[$part4 getBBox] yMin]] - $channel / 2}]

# The near registers sit in the west 12 um of the strip, beside the partition
# pins, and the output registers and port buffers in the east 12 um, beside the
# lane ports. The fences take the middle of the strip.
set fence_left [expr {$strip_left + 12.0}]
set fence_right [expr {$die_width - 12.0}]
set control_half 8.0

# CONTROL AT MID-HEIGHT
# The clock muxes, phase generator, reset synchronizers, strobe counter and the
# switch's committed setting sit beside the clock ports, at equal distance from
# the partitions at both ends of the column. The ring master's select register
# joins them: its crossing into the committed setting is bound to one core
# period, and from beside the ring ports it missed that by 207 ps (T11).
set control [concat \
  [instances u_test_clocks/*] \
  [instances u_ring_master/select*] \
  [instances u_mf_counter/*count*] \
  [instances u_mf_counter/strobe*] \
  [instances u_lane_switch/active_*] \
  [instances u_lane_switch/commit_ack*] \
  [instances u_lane_switch/switch_mode*] \
  [instances u_lane_switch/u_commit_sync/*]]

# The partitions' reset stages and the test-mode selects that they drive stand
# beside the partitions instead.
proc reset_selects {repeater} {
  set selects {}
  foreach iterm [[[$repeater findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match u_part? [[$iterm getInst] getName]]} {
      lappend selects [$iterm getInst]
    }
  }
  if {![llength $selects]} {
    error "no test-mode select behind [$repeater getName]"
  }
  return $selects
}

set beside {}
foreach repeater [instances u_test_clocks/u_part_rst_rep*] {
  lappend beside $repeater {*}[reset_selects $repeater]
}
set control [lmap inst $control {expr {$inst in $beside ? [continue] : $inst}}]
fence control [list $fence_left [expr {$mid - $control_half}] $fence_right [expr {$mid + $control_half}]] $control

# LANE SWITCH BY ENCODER
# Encoder e's switch registers and the muxes that feed only them stand at the
# height of partition e, which feeds the encoder with the identity select. A
# mux cell that feeds several encoders stays free.
proc combinational_fanin {iterms} {
  set found {}
  set seen [dict create]
  while {[llength $iterms]} {
    set iterm [lindex $iterms end]
    set iterms [lrange $iterms 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set seen $inst 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend iterms $input
        }
      }
    }
  }
  return $found
}

set owner [dict create]
for {set encoder 0} {$encoder < 8} {incr encoder} {
  set inputs {}
  for {set bit 0} {$bit < 200} {incr bit} {
    set register [$block findInst "u_lane_switch/switch_data\\\[[expr {$encoder * 200 + $bit}]\\\]\$_DFF_P_"]
    lappend inputs [$register findITerm D]
  }
  foreach inst [combinational_fanin $inputs] {
    if {[dict exists $owner $inst] && [dict get $owner $inst] != $encoder} {
      dict set owner $inst shared
    } else {
      dict set owner $inst $encoder
    }
  }
}

for {set encoder 0} {$encoder < 8} {incr encoder} {
  set members [instances "u_lane_switch/switch_start\[$encoder\]*"]
  for {set bit 0} {$bit < 200} {incr bit} {
    lappend members {*}[instances "u_lane_switch/switch_data\[[expr {$encoder * 200 + $bit}]\]*"]
  }
  dict for {inst owner_encoder} $owner {
    if {$owner_encoder eq $encoder} {
      lappend members $inst
    }
  }
  set bottom [expr {[to_um [[[$block findInst u_part$encoder] getBBox] yMin]] - $channel / 2}]
  set top [expr {$bottom + $partition_pitch}]
  if {$encoder == 3} {
    set top [expr {$mid - $control_half}]
  }
  if {$encoder == 4} {
    set bottom [expr {$mid + $control_half}]
  }
  fence lane$encoder [list $fence_left $bottom $fence_right $top] $members
}

# STROBE AND RESET REPEATERS
# Each strobe repeater is fixed in the first free row beside its partition's
# mf_strobe pin, so that the strobe reaches every marker register in two
# cycles, and each partition's reset stage beside its rst_n pin, so that the
# reset arrives within the partition's input budget.
set site_width 0.054
proc place_beside {inst_name part pin_name offset} {
  global block site_width strip_left
  set pin [[$block findInst u_part$part] findITerm $pin_name]
  set pin_y [to_um [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]]
  set x [expr {$strip_left + $offset}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMin]] <= $pin_y && $pin_y < [to_um [$box yMax]] && [to_um [$box xMin]] <= $x && $x < [to_um [$box xMax]]} {
      set origin_x [expr {[$box xMin] + [dbu $site_width] * round(([dbu $x] - [$box xMin]) / double([dbu $site_width]))}]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name"
      }
      $inst setOrient [$row getOrient]
      $inst setOrigin $origin_x [$box yMin]
      $inst setPlacementStatus FIRM
      return [expr {[to_um [expr {$origin_x + [[$inst getMaster] getWidth]}]] - $strip_left}]
    }
  }
  error "no row beside u_part$part/$pin_name"
}

# The reset's test-mode select follows its stage in the same row, so that the
# partition's rst_n pin is driven from beside it.
for {set part 0} {$part < 8} {incr part} {
  place_beside u_mf_counter/u_strobe_rep$part $part mf_strobe 1.5
  set offset [place_beside u_test_clocks/u_part_rst_rep$part $part rst_n 4.0]
  foreach select [reset_selects [$block findInst u_test_clocks/u_part_rst_rep$part]] {
    set offset [place_beside [$select getName] $part rst_n [expr {$offset + 0.216}]]
  }
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -density 0.6 -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/top/stitch.tcl

# BARE PORTS
# buffer_ports passes over ports held by case analysis in the functional
# constraints (the scan ports, scan_en and test_mode) and over clk_test, which
# has no clock there. Each of them gets a buffer of its own here, beside its
# pin, so that every port that switches in some mode drives or loads one cell.
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

proc add_port_buffer {bterm master_name} {
  global block
  set name [$bterm getName]
  set port_net [$bterm getNet]
  set base port_buffer_[string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $base]
  set cell_net [odb::dbNet_create $block "${base}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $cell_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $cell_net
  } else {
    $bterm disconnect
    $bterm connect $cell_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $cell_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

set bare_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {clk_core clk_ring} || [port_buffered $bterm]} {
    continue
  }
  add_port_buffer $bterm [expr {$name eq "clk_test" ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  incr bare_ports
}
global_connect
puts "Buffers added on $bare_ports bare ports"

write_db $top_build/3_global_place.odb
