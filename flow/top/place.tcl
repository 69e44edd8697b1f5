source flow/top/top_common.tcl

load_top 3_global_place
set block [ord::get_db_block]
set partition_box [[$block findInst u_part0] getBBox]
set partition_height [to_um [expr {[$partition_box yMax] - [$partition_box yMin]}]]

# SCAN ENABLE TREE
# scan_en_int reaches every scan flop and partition, 6,600 pins, and repair
# did not finish buffering it in 15 minutes. It gets a tree by location first:
# the pins in bands of 24 by height, each band on a BUFx4 at its centre, and
# the bands' buffers in turn under BUFx12s, until the driver has 24 loads.
proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc split_net {net master_name group level} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list $y $x $iterm]
    }
  }
  set loads {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend loads [lindex $entry 2]
  }
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $group} {
    set members [lrange $loads $first [expr {$first + $group - 1}]]
    set name "[$net getName]_tree${level}_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lassign [centre_of $members] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

set scan_enable [$block findNet scan_en_int]
set level 0
set buffers [split_net $scan_enable BUFx4_ASAP7_75t_R 24 $level]
puts "Scan enable tree level $level: $buffers buffers"
while {$buffers > 24} {
  incr level
  set buffers [split_net $scan_enable BUFx12_ASAP7_75t_R 24 $level]
  puts "Scan enable tree level $level: $buffers buffers"
}
global_connect

# LEGALIZATION
# Electrical repair waits for the clock tree. Before it, every change near a
# register made repair estimate the clock net again, which reaches 6,500 pins,
# and repair had not finished after 15 minutes.
detailed_placement
check_placement -verbose

# PLACEMENT REPORT
# Mean place of each encoder's registers, against its partition's height.
foreach {kind pattern} {near near_data output lane_data switch switch_data} {
  for {set encoder 0} {$encoder < 8} {incr encoder} {
    set sum_x 0.0
    set sum_y 0.0
    for {set bit 0} {$bit < 200} {incr bit} {
      set inst [$block findInst "u_lane_switch/$pattern\\\[[expr {$encoder * 200 + $bit}]\\\]\$_DFF_P_"]
      set sum_x [expr {$sum_x + [to_um [[$inst getBBox] xMin]]}]
      set sum_y [expr {$sum_y + [to_um [[$inst getBBox] yMin]]}]
    }
    set centre [expr {[to_um [[[$block findInst u_part$encoder] getBBox] yMin]] + $partition_height / 2}]
    puts [format "PLACE %s registers of %d: mean x %.1f um, mean y %.1f um, partition centre y %.1f um" \
      $kind $encoder [expr {$sum_x / 200}] [expr {$sum_y / 200}] $centre]
  }
}
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min

write_db $top_build/3_place.odb
write_def $top_build/3_place.def
