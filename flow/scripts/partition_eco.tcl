source flow/scripts/partition_common.tcl

set ::clock_tree_built 1
load_partition route {slow typical fast}
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Extraction drops the router's patches, so this session only chooses the
# edits, and partition_eco_apply.tcl makes them on the routed database.
proc annotate {} {
  global partition_build
  foreach corner {slow typical fast} {
    read_spef -corner $corner $partition_build/eco.spef
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $partition_build/eco.spef
annotate
report_partition_timing eco_before

# THRESHOLD SWAPS
# An ECO with new hold buffers crashed the detailed router on the routed
# partition, so the last misses are mended by moving cells to another
# threshold flavour. The flavours share one footprint and pin shapes, so the
# routing and the extracted wires stay valid. A swapped cell loses the
# annotation of its pins, so the wires are annotated again after each round.
set swaps {}
set slower {SL L L R}
set faster {R L L SL}

proc swap {inst table} {
  global db swaps
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return 0
  }
  if {![dict exists $table $flavour]} {
    return 0
  }
  set master [$db findMaster ${base}_ASAP7_75t_[dict get $table $flavour]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  dict set swaps [$inst getName] [$master getName]
  return 1
}

# HOLD
# Cells on each missing path move to a slower flavour, the launching register
# last, where setup keeps 30 ps. The target leaves room for flat timing at
# the top, where hold inside a block reads a few ps worse. A path's pins run
# from its endpoint back to the launching clock, and they are collected before
# any slack is asked for, because that invalidates the timer's paths.
set hold_target 8
set setup_reserve 30

proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      continue
    }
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

for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target]
  puts [format "ECO hold round %d: %d endpoints under %d ps" $round [llength $ends] $hold_target]
  if {![llength $ends]} {
    break
  }
  set found {}
  foreach path_end $ends {
    lappend found [data_cells $path_end]
  }
  set changed 0
  foreach cells $found {
    foreach cell $cells {
      lassign $cell inst pin
      if {[get_property $pin slack_max] >= $setup_reserve && [swap $inst $slower]} {
        incr changed
        break
      }
    }
  }
  annotate
  if {!$changed} {
    break
  }
}

# SLEW
# The driver of each pin over its slew limit moves to a faster flavour where
# hold keeps its target with 5 ps to spare.
proc slew_violators {} {
  tee -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      dict set pins $name 1
    } elseif {[string match "*VIOLATED*" $line]} {
      error "unread slew line: $line"
    }
  }
  return [dict keys $pins]
}

for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators]
  puts [format "ECO slew round %d: %d pins over their limit" $round [llength $violators]]
  if {![llength $violators]} {
    break
  }
  set drivers {}
  foreach name $violators {
    set pin [get_pins $name]
    if {[sta::pin_direction $pin] ne "output"} {
      set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$pin ne "" && [get_property $pin slack_min] >= $hold_target + 5} {
      dict set drivers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set changed 0
  foreach inst [dict keys $drivers] {
    incr changed [swap $inst $faster]
  }
  annotate
  if {!$changed} {
    break
  }
}

# SETUP
# Cells on each path short of the setup target move to a faster flavour, all
# that keep hold 5 ps over its target, since a routed path rarely closes on
# one cell's swap.
set setup_target 3

for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_target]
  puts [format "ECO setup round %d: %d endpoints under %d ps" $round [llength $ends] $setup_target]
  if {![llength $ends]} {
    break
  }
  set found {}
  foreach path_end $ends {
    lappend found [data_cells $path_end]
  }
  set changed 0
  foreach cells $found {
    foreach cell $cells {
      lassign $cell inst pin
      if {[get_property $pin slack_min] >= $hold_target + 5} {
        incr changed [swap $inst $faster]
      }
    }
  }
  annotate
  if {!$changed} {
    break
  }
}

# SWAP LIST
set file [open $partition_build/eco_swaps.txt w]
dict for {name master} $swaps {
  puts $file "$name $master"
}
close $file
puts "ECO: [dict size $swaps] threshold swaps"

# DRIVERS AND FAR SINKS
# Threshold swaps do not reach a slew that comes from a weak driver or a long
# wire. Every data pin within 25 ps of its limit at any corner is taken at
# least 30 ps under it, because sign-off's extraction read a pin 13.5 ps
# slower than this stage's in M4 (323.1 ps against 309.6). Where the driver's own output slew is at least half of
# the worst on its net, the driver goes up one drive strength a round, judged
# on the extracted wires. Otherwise the far sinks get one buffer halfway along
# the routed wire.
set slew_guard 25
set slew_margin 30
set far_buffer BUFx4f

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], \
    [$vertex slew_scenes_string fall $scene max 0 3])}]
}

# Data pins less than $guard ps under their slew limit, with their least
# slack. The report lists pins by slack, so it is read up to the first pin
# with enough.
proc slew_misses {guard} {
  set misses {}
  set count 1000
  foreach corner {slow typical fast} {
    tee -variable report [list report_check_types -max_slew -scenes $corner \
      -max_count $count -no_line_splits -digits 2]
    set listed 0
    set complete 0
    foreach line [split $report "\n"] {
      set line [string trim $line]
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name slack]} {
        incr listed
        if {$slack >= $guard} {
          set complete 1
          break
        }
        if {[sta::is_clock [get_pins $name]]} continue
        if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
          dict set misses $name $slack
        }
      } elseif {[regexp {VIOLATED|MET} $line]} {
        error "unread slew line: $line"
      }
    }
    if {!$complete && $listed >= $count} {
      error "more than $count pins within $guard ps of their slew limit at $corner"
    }
  }
  return $misses
}

proc net_driver_pin {net} {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Masters of the same function and flavour with a larger drive, smallest first
proc larger_masters {name} {
  global db
  if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> base size fast flavour]} {
    return {}
  }
  set found {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${base}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" [$master getName] -> other other_fast] \
          && ($other > $size || ($other == $size && $other_fast ne "" && $fast eq ""))} {
        lappend found [list $other $other_fast [$master getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

# A port's net and the buffer tree behind an input port are left alone,
# because the top was closed against the partition's port timing.
proc near_port {net} {
  while {1} {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 1
    }
    set driver [net_driver_pin $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [get_property [$driver instance] ref_name]]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
}

set chosen {}
dict for {name slack} [slew_misses $slew_guard] {
  set net [get_nets -of_objects [get_pins $name]]
  if {[net_driver_pin $net] eq "" || [near_port $net]} {
    puts "ECO slew: $name is on a port's net or buffer tree and is left"
    continue
  }
  dict set chosen [get_full_name $net] 1
}
puts "ECO slew: [dict size $chosen] nets within $slew_guard ps of a slew limit"

set resizes {}
set buffered {}
for {set round 1} {$round <= 4} {incr round} {
  set open {}
  dict for {name slack} [slew_misses $slew_margin] {
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {[dict exists $chosen $net_name] && ![dict exists $buffered $net_name]} {
      dict lappend open $net_name $name
    }
  }
  puts [format "ECO sizing round %d: %d nets less than %d ps under a slew limit" $round [dict size $open] $slew_margin]
  if {![dict size $open]} {
    break
  }
  set changed 0
  dict for {net_name names} $open {
    set driver [net_driver_pin [get_nets $net_name]]
    set worst 0
    set driver_slew 0
    foreach corner {slow typical fast} {
      foreach name $names {
        set worst [expr {max($worst, [pin_slew [get_pins $name] $corner])}]
      }
      set driver_slew [expr {max($driver_slew, [pin_slew $driver $corner])}]
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set larger [larger_masters [[$inst getMaster] getName]]
    if {$driver_slew >= 0.5 * $worst && [llength $larger] && $round < 4} {
      set master [lindex $larger 0]
      replace_cell [get_cells [get_full_name [$driver instance]]] $master
      dict set resizes [$inst getName] $master
      incr changed
      puts [format "ECO slew: %s drives %.1f ps of %.1f on %s, now %s" [$inst getName] $driver_slew $worst $net_name $master]
    } else {
      dict set buffered $net_name $names
      puts [format "ECO slew: %s drives %.1f ps of %.1f on %s, far sinks buffered" [$inst getName] $driver_slew $worst $net_name]
    }
  }
  if {$changed} {
    annotate
  }
}

# The far sinks are those closer to the centre of the pins over the target
# than to the driver. Their buffer goes halfway along the routed wire to the
# farthest of them, not halfway in a straight line, because a wire that meets
# a bank goes round it. The wire's segments form a graph of their ends, and a
# segment that another one ends on halfway is split there.
proc wire_graph {wire} {
  set segments {}
  set nodes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set from [list [$point getX] [$point getY]]
    dict set nodes $from 1
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set to [list [$point getX] [$point getY]]
      dict set nodes $to 1
      if {$to ne $from} {
        lappend segments [list $from $to]
      }
      set from $to
    }
  }
  set graph {}
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1
    lassign $to x2 y2
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] start a
      lassign [lindex $on $i] end b
      dict lappend graph $a [list $b [expr {$end - $start}]]
      dict lappend graph $b [list $a [expr {$end - $start}]]
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best ""
  foreach node [dict keys $graph] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Distances along the wire from one node, with the node before each
proc wire_distances {graph start} {
  set distance [dict create $start 0]
  set previous [dict create $start ""]
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set total [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set previous $next $node
        lappend open $next
      }
    }
  }
  return [list $distance $previous]
}

proc halfway_along {graph from to} {
  lassign [wire_distances $graph $from] distance previous
  if {![dict exists $distance $to]} {
    return ""
  }
  set half [expr {[dict get $distance $to] / 2.0}]
  set node $to
  while {[dict get $distance [dict get $previous $node]] > $half} {
    set node [dict get $previous $node]
  }
  set before [dict get $previous $node]
  set fraction [expr {($half - [dict get $distance $before]) / \
    double([dict get $distance $node] - [dict get $distance $before])}]
  return [list \
    [expr {round([lindex $before 0] + $fraction * ([lindex $node 0] - [lindex $before 0]))}] \
    [expr {round([lindex $before 1] + $fraction * ([lindex $node 1] - [lindex $before 1]))}]]
}

set edits {}
set buffer_count 0
dict for {net_name names} $buffered {
  set net [get_nets $net_name]
  set driver_inst [sta::sta_to_db_inst [[net_driver_pin $net] instance]]
  lassign [centre $driver_inst] driver_x driver_y
  set far_x 0
  set far_y 0
  foreach name $names {
    lassign [centre [sta::sta_to_db_inst [[get_pins $name] instance]]] x y
    set far_x [expr {$far_x + $x / double([llength $names])}]
    set far_y [expr {$far_y + $y / double([llength $names])}]
  }
  set loads {}
  set farthest ""
  set farthest_distance 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [centre $inst] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {abs($x - $far_x) + abs($y - $far_y) < $distance} {
      lappend loads "[$inst getName]:[[[sta::sta_to_db_pin $pin] getMTerm] getName]"
      if {$distance > $farthest_distance} {
        set farthest [list $x $y]
        set farthest_distance $distance
      }
    }
  }
  set graph [wire_graph [[sta::sta_to_db_net $net] getWire]]
  set location [halfway_along $graph [nearest_node $graph $driver_x $driver_y] \
    [nearest_node $graph {*}$farthest]]
  if {$location eq ""} {
    error "ECO slew: the wire of $net_name does not join its driver to [join $farthest {, }]"
  }
  lassign $location x y
  regexp {_ASAP7_75t_(L|R|SL)$} [[$driver_inst getMaster] getName] -> flavour
  set buffer_name eco_slew_buffer_$buffer_count
  lappend edits "buffer $buffer_name ${far_buffer}_ASAP7_75t_$flavour $x $y [[sta::sta_to_db_net $net] getName] [join $loads]"
  puts [format "ECO slew: %s on %s drives %d sinks from (%.2f, %.2f)" $buffer_name $net_name [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr buffer_count
}
dict for {name master} $resizes {
  lappend edits "resize $name $master"
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT. A register over
# 55 ps takes its clock from the nearest leaf buffer below the same clock gate
# or port whose output arrives within 15 ps of the register's own clock,
# where its paths keep their hold and setup margins after the shift. The leaf
# must lie within 40 um: in P15 a move of 96 um left the pin at 62.8 ps in
# sign-off, the new wire's own slew. Where no leaf is near enough, the
# overloaded leaf buffer itself takes the stronger BUFx16f.
set clock_slew_target 55
set clock_slew_limit 60
set clock_window 15
set clock_window_wide 45
set clock_move_limit 40000
set clock_leaf_upsize BUFx16f_ASAP7_75t_L

# The clock gate or port above a chain of buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Setup into the register and out of it, and hold into it and out of it.
proc register_slacks {instance} {
  set capture 1e30
  set launch 1e30
  set hold 1e30
  set launch_hold 1e30
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} continue
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup]} {
      if {[sta::pin_direction $pin] eq "output"} {
        set launch [expr {min($launch, $setup)}]
      } else {
        set capture [expr {min($capture, $setup)}]
      }
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      if {[sta::pin_direction $pin] eq "output"} {
        set launch_hold [expr {min($launch_hold, $slack)}]
      } else {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return [list $capture $launch $hold $launch_hold]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}

set retaps 0
set upsized_leaves {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set slew [pin_slew $pin typical]
  if {$slew <= $clock_slew_target} continue
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set source [clock_source $old_net]
  set arrival [get_property $pin arrival_max_rise]
  lassign [register_slacks [$pin instance]] capture_slack launch_slack hold_slack launch_hold_slack
  lassign [centre $inst] x y
  # A leaf within the window is taken first. A register on an overloaded
  # leaf, whose arrival lies late, may take one further off where its own
  # slacks allow the shift.
  set best ""
  foreach window [list $clock_window $clock_window_wide] {
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      if {$net eq $old_net || [clock_source $net] ne $source} continue
      set shift [expr {[get_property [get_pins [$leaf getName]/Y] arrival_max_rise] - $arrival}]
      # A later clock gives the paths into the register the shift of setup and
      # takes it from those out of it, and the other way round for hold.
      # Setup may not fall below the reserve, or below where it stands, and
      # hold not below its target.
      if {abs($shift) > $window || $hold_slack - $shift < $hold_target \
          || $launch_hold_slack + $shift < $hold_target \
          || $capture_slack + $shift < min($capture_slack, $setup_reserve) \
          || $launch_slack - $shift < min($launch_slack, $setup_reserve)} continue
      lassign [centre $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > $clock_move_limit} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
        set best_shift $shift
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq "" && $slew <= $clock_slew_limit} {
    puts [format "ECO clock: %s at %.1f ps of slew stays, under the limit, with no leaf to move to" \
      [get_full_name $pin] $slew]
    continue
  }
  if {$best eq ""} {
    set driver ""
    foreach old_iterm [$old_net getITerms] {
      if {[$old_iterm isOutputSignal]} {
        set driver [$old_iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
      if {![dict exists $upsized_leaves [$driver getName]]} {
        dict set upsized_leaves [$driver getName] 1
        lappend edits "resize [$driver getName] $clock_leaf_upsize"
      }
      puts [format "ECO clock: %s at %.1f ps of slew has no leaf within %.0f um; its leaf %s takes %s" \
        [get_full_name $pin] $slew [expr {$clock_move_limit / 1000.0}] [$driver getName] $clock_leaf_upsize]
      continue
    }
    puts [format "ECO clock: %s setup in %.1f ps, out %.1f ps, hold in %.1f ps, out %.1f ps" \
      [get_full_name $pin] $capture_slack $launch_slack $hold_slack $launch_hold_slack]
    error [format "ECO clock: %s at %.1f ps of slew has no leaf to move to" [get_full_name $pin] $slew]
  }
  set new_net [[$best findITerm Y] getNet]
  lappend edits "retap [$inst getName] [[$iterm getMTerm] getName] [$new_net getName]"
  incr retaps
  puts [format "ECO clock: %s at %.1f ps of slew moves from %s to %s, %.1f um away, %+.1f ps" \
    [get_full_name $pin] $slew [$old_net getName] [$new_net getName] [expr {$best_distance / 1000.0}] $best_shift]
}

# EDIT LIST
set file [open $partition_build/eco_layout.txt w]
foreach edit $edits {
  puts $file $edit
}
close $file
puts "ECO: [dict size $resizes] resized drivers, $buffer_count buffers, $retaps clock pins moved, [dict size $upsized_leaves] leaf buffers upsized"

# The buffers and moved clock pins are not in this report, which is taken on
# the extracted wires with the swaps and resized drivers only.
report_partition_timing eco_after
report_check_types -max_slew -violators
puts [format "ECO end: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
