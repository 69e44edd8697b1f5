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
set_wire_rc -clock -layer M5

# COLUMN GEOMETRY
# Every tree follows one binary tree of the column up and down the east strip,
# from the muxes at mid-height to the centre of each half, each pair and each
# partition. A branch to a near pair runs out to its half's centre and back,
# so that every partition and every band of top registers hangs at the same
# depth and wire length, whatever its distance from the muxes.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set part_centres {}
for {set part 0} {$part < 8} {incr part} {
  set box [[$block findInst u_part$part] getBBox]
  lappend part_centres [expr {([$box yMin] + [$box yMax]) / 2}]
}
set half_centres [list [mean [lrange $part_centres 0 3]] [mean [lrange $part_centres 4 7]]]
set pair_centres {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_centres [mean [lrange $part_centres [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
}
set column_centre [mean $half_centres]

# Top trunk mid-strip, pair trunks beside the clock pins
set strip_left [[[$block findInst u_part0] getBBox] xMax]
set strip_right [[$block getDieArea] xMax]
set top_trunk_x [expr {($strip_left + $strip_right) / 2}]
set pair_trunk_x [expr {$strip_left + 4000}]

# TRUNK BUFFERS
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_span 125000 ;# longest wire between repeaters

proc trunk_buffer {name x y input} {
  global block trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc trunk_wire {name input x from_y to_y} {
  global trunk_span
  set steps [expr {max(1, int(ceil(abs($to_y - $from_y) / double($trunk_span))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set input [trunk_buffer ${name}_$step $x $y $input]
  }
  return $input
}

# The net at one node of a tree, built from the root on first use, so that a
# tree holds only the branches that it needs.
proc trunk_to {tree root x part {level part}} {
  global trunk_nets column_centre half_centres pair_centres part_centres
  set half [expr {$part / 4}]
  set pair [expr {$part / 2}]
  if {![dict exists $trunk_nets $tree half $half]} {
    dict set trunk_nets $tree half $half \
      [trunk_wire ${tree}_half$half $root $x $column_centre [lindex $half_centres $half]]
  }
  if {![dict exists $trunk_nets $tree pair $pair]} {
    dict set trunk_nets $tree pair $pair \
      [trunk_wire ${tree}_pair$pair [dict get $trunk_nets $tree half $half] $x \
        [lindex $half_centres $half] [lindex $pair_centres $pair]]
  }
  if {$level eq "pair"} {
    return [dict get $trunk_nets $tree pair $pair]
  }
  if {![dict exists $trunk_nets $tree part $part]} {
    dict set trunk_nets $tree part $part \
      [trunk_wire ${tree}_part$part [dict get $trunk_nets $tree pair $pair] $x \
        [lindex $pair_centres $pair] [lindex $part_centres $part]]
  }
  return [dict get $trunk_nets $tree part $part]
}
set trunk_nets [dict create]

proc nearest_part {y} {
  global part_centres
  set nearest 0
  for {set part 1} {$part < 8} {incr part} {
    if {abs($y - [lindex $part_centres $part]) < abs($y - [lindex $part_centres $nearest])} {
      set nearest $part
    }
  }
  return $nearest
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc mux_output {mux} {
  global block
  return [[[$block findInst u_test_clocks/$mux/u_mux] findITerm Y] getNet]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Root buffer beside the mux
proc tree_root {tree net} {
  global block
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set box [$driver getBBox]
  set loads [loads_of $net]
  set root [trunk_buffer ${tree}_root [$box xMax] [$box yMin] $net]
  move_loads $loads $root
  return $root
}

# CLOCK MUX SELECTS
# test_mode enters at the south edge, and its port buffer also drives the
# selects of the clock muxes at mid-height, 510 um away. The timer carries the
# slew of that wire (10 ns at SS) through every mux into the late clock
# arrival, though a select never changes within a mode: 380 ps of slew at the
# mux outputs made every late arrival 45 ps later than the early one at SS. The
# test-clock cells therefore take test_mode from a repeated wire of their own.
set port_buffer [[lindex [[[$block findBTerm test_mode] getNet] getITerms] 0] getInst]
set select_net [[$port_buffer findITerm Y] getNet]
set select_loads {}
foreach iterm [loads_of $select_net] {
  if {[string match u_test_clocks/* [[$iterm getInst] getName]]} {
    lappend select_loads $iterm
  }
}
set port_box [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
lassign [centre_of $select_loads] select_x select_y
set select_root [trunk_wire test_mode_select $select_net [$port_box xMin] [$port_box yMax] $select_y]
move_loads $select_loads $select_root

# CLOCK PORTS
# One buffer beside the muxes, shared by every tree. clk_test already has its
# port buffer.
foreach port {clk_core clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set loads [loads_of $net]
  set first [[lindex $loads 0] getInst]
  lassign [$first getLocation] x y
  set root [trunk_buffer ${port}_root $x $y $net]
  move_loads $loads $root
}

# TAPS
# In each partition's band the top's registers are split by place into two
# columns, and each column into two halves, all of equal count, so that the
# tree builder gives every tap a tree of the same depth. A tap stands at the
# median place of its registers, or just outside the partition that this falls
# on. A tap more than 60 um from its trunk node is fed through repeaters, one
# every 125 um at most, on a path up the strip and then along the tap's row,
# clear of the partitions.
proc clear_of_partitions {x y} {
  global block
  for {set part 0} {$part < 8} {incr part} {
    set box [[$block findInst u_part$part] getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set edges [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 1000}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1000}]] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 1000}] $y]]
      return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
    }
  }
  return [list $x $y]
}

proc median_of {iterms} {
  set xs [lsort -real [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]]
  set ys [lsort -real [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
  set middle [expr {[llength $iterms] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

set tap_nets {}

# TAP SITES
# A tap under an M7 strap has no M7 above it, so the clock nets of its
# subtree, which route on M4 to M7, leave it on M5 alone. Two ring clock taps
# on the ring master's registers stood together under one strap in M10, and
# global routing kept an overflow of 79 on that gcell. A tap is therefore
# moved east until it keeps 0.5 um clear of every M7 strap and 2 um from the
# taps placed before it.
set strap_spans {}
set m7 [[ord::get_db_tech] findLayer M7]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      if {[$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
        dict set strap_spans "[$wire xMin] [$wire xMax]" 1
      }
    }
  }
}
set strap_spans [dict keys $strap_spans]
set tap_width [[[ord::get_db] findMaster BUFx12_ASAP7_75t_L] getWidth]
set tap_sites {}
puts "CTS tap sites: [llength $strap_spans] M7 strap spans"

proc tap_site {x y} {
  global strap_spans tap_sites tap_width
  set clearance 500
  set apart 2000
  for {set tries 0} {$tries < 50} {incr tries} {
    set moved 0
    foreach span $strap_spans {
      lassign $span x0 x1
      if {$x + $tap_width > $x0 - $clearance && $x < $x1 + $clearance} {
        set x [expr {$x1 + $clearance}]
        set moved 1
      }
    }
    foreach site $tap_sites {
      lassign $site site_x site_y
      if {abs($x - $site_x) < $apart && abs($y - $site_y) < $apart} {
        set x [expr {$site_x + $apart}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  lappend tap_sites [list $x $y]
  return [list $x $y]
}

proc add_tap {name input node_x node_y iterms {delay_stages 0}} {
  global tap_nets trunk_span
  lassign [clear_of_partitions {*}[median_of $iterms]] x y
  lassign [clear_of_partitions {*}[tap_site $x $y]] x y
  set rise [expr {abs($y - $node_y)}]
  set run [expr {abs($x - $node_x)}]
  set distance [expr {$rise + $run}]
  if {$distance > 60000} {
    set steps [expr {int(ceil($distance / double($trunk_span)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {$distance * $step / $steps}]
      if {$along <= $rise} {
        set feed_x $node_x
        set feed_y [expr {$node_y + ($y > $node_y ? $along : -$along)}]
      } else {
        set feed_x [expr {$node_x + ($x > $node_x ? 1 : -1) * ($along - $rise)}]
        set feed_y $y
      }
      set input [trunk_buffer ${name}_feed$step $feed_x $feed_y $input]
    }
  }
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set input [trunk_buffer ${name}_delay$stage [expr {$x - 1000 * ($stage + 1)}] $y $input]
  }
  set tap [trunk_buffer $name $x $y $input]
  move_loads $iterms $tap
  lappend tap_nets [$tap getName]
}

proc split_by {iterms axis} {
  set sorted [lsort -real -index 0 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list [expr {$axis eq "x" ? $x : $y}] $iterm
  }]]
  set half [expr {[llength $sorted] / 2}]
  return [list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}] \
               [lmap entry [lrange $sorted $half end] {lindex $entry 1}]]
}

# A tree of fewer registers, such as the ring master's or the through-chains'
# tail registers, takes a tap for each module instead, so that the two stages
# of a synchronizer share one. The rows west of the strip, the through-chains'
# head registers, hang one level higher, since their feed is a level longer.
proc hang_registers {tree root x loads {level part} {delay_stages 0}} {
  global strip_left part_centres pair_centres
  set groups [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {[llength $loads] < 1000} {
      set path [split [[$iterm getInst] getName] /]
      set key "module [expr {[llength $path] > 1 ? [lindex $path 0] : {}}]"
    } elseif {$load_x < $strip_left} {
      set key "west [nearest_part $load_y]"
    } else {
      set key "strip [nearest_part $load_y]"
    }
    dict lappend groups $key $iterm
  }

  # A register more than 60 um from its module's median takes a tap of its own,
  # so that it does not stretch the module's tree.
  foreach key [dict keys $groups] {
    if {[lindex $key 0] ne "module"} {
      continue
    }
    lassign [median_of [dict get $groups $key]] median_x median_y
    set near {}
    foreach iterm [dict get $groups $key] {
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $median_x) + abs($load_y - $median_y) > 60000} {
        dict lappend groups "far [nearest_part $load_y] $load_x" $iterm
      } else {
        lappend near $iterm
      }
    }
    dict set groups $key $near
  }
  set count 0
  dict for {key members} $groups {
    lassign [centre_of $members] centre_x centre_y
    set part [nearest_part $centre_y]
    set node_level [expr {[lindex $key 0] eq "west" ? "pair" : $level}]
    set band [trunk_to $tree $root $x $part $node_level]
    set band_y [lindex [set ${node_level}_centres] [expr {$node_level eq "pair" ? $part / 2 : $part}]]
    if {[lindex $key 0] ne "strip" || [llength $members] < 100} {
      add_tap ${tree}_tap${part}_$count $band $x $band_y $members $delay_stages
      incr count
      continue
    }
    foreach column {west east} registers [split_by $members x] {
      set column_x [lindex [centre_of $registers] 0]
      set column_net [trunk_buffer ${tree}_column${part}_$column $column_x $band_y $band]
      foreach half {south north} group [split_by $registers y] {
        add_tap ${tree}_tap${part}_${column}_$half $column_net $column_x $band_y $group $delay_stages
      }
    }
  }
}

# TRUNK COLUMNS
# Every tree takes a column of its own, 2 um apart, and its repeater nets a
# rule of four times the spacing on M5, so that no wire runs on the three
# tracks beside them. Wider wires are not an option, since M5 allows no width
# between 24 and 120 nm.
set trunk_column_step 2000
create_ndr -name clock_trunk -spacing {M5 *4} -width *1

# TOP TREES
# The top's registers must be clocked about 125 ps after the partitions' clock
# pins at FF. A partition's client inputs need up to 96 ps of hold against the
# top's mean arrival, and its lane words reach the near registers 213 ps after
# its pin at the earliest. Bands, taps and local trees give 100 ps, and two
# buffers at the root of top_clk give the rest, common to every top register.
set top_root [tree_root top_clk [mux_output u_top_clk_mux]]
set loads [loads_of $top_root]
lassign [[$block findInst top_clk_root] getLocation] root_x root_y
for {set stage 0} {$stage < 2} {incr stage} {
  set top_root [trunk_buffer top_clk_balance$stage [expr {$root_x + 2000 * ($stage + 1)}] $root_y $top_root]
}
move_loads $loads $top_root
hang_registers top_clk $top_root $top_trunk_x [loads_of $top_root]
set ring_root [tree_root top_clk_ring [mux_output u_top_ring_mux]]
hang_registers top_clk_ring $ring_root [expr {$top_trunk_x + $trunk_column_step}] [loads_of $ring_root]

# SHIFT PHASE REPLICAS
# In shift a pair's clk pins take the shift phase through the pair's test mux
# and then its clock mux, but its clk_ring pins through the ring mux alone, so
# the clk pins came one AO22 arc later (33 ps at SS on M6's layout) and every
# clk_ring pin sat at the early side of the skew that the partition's shift
# constraints allow. Each ring mux therefore takes the phase through a replica
# of the test mux: the same cell, passing B1 with B2 tied high and A1 and A2
# tied low, as the test mux does in shift. In func and capture the ring mux
# passes clk_ring, and the replica is off its path.
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
proc place_beside {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
for {set pair 0} {$pair < 4} {incr pair} {
  set test_mux [$block findInst u_test_clocks/u_pair${pair}_test_mux/u_mux]
  set ring_mux [$block findInst u_test_clocks/u_pair${pair}_ring_mux/u_mux]
  set phase_pin [$ring_mux findITerm B1]
  set phase [$phase_pin getNet]
  if {[[$test_mux findITerm B1] getNet] ne $phase} {
    error "u_pair${pair}_test_mux and u_pair${pair}_ring_mux take different phase nets"
  }
  lassign [$ring_mux getLocation] x y
  set name pair${pair}_ring_phase
  set replica [odb::dbInst_create $block [$test_mux getMaster] $name]
  set high [odb::dbInst_create $block $tie_high ${name}_high]
  set low [odb::dbInst_create $block $tie_low ${name}_low]
  place_beside $replica [expr {$x + 1000}] $y
  place_beside $high [expr {$x + 2500}] $y
  place_beside $low [expr {$x + 3000}] $y
  set high_net [odb::dbNet_create $block ${name}_high_net]
  set low_net [odb::dbNet_create $block ${name}_low_net]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  [$replica findITerm B1] connect $phase
  [$replica findITerm B2] connect $high_net
  [$replica findITerm A1] connect $low_net
  [$replica findITerm A2] connect $low_net
  [$replica findITerm Y] connect $output
  move_loads [list $phase_pin] $output
}

# PAIR TREES
# A partition's clock pin takes a buffer of its own at the last node of the
# pair tree, beside the pin. The top registers that a pair clock reaches, the
# tail registers of the through-chains, hang on a tap fed from the pair's
# node, so that they load no partition's branch.
#
# The eight pair trees run up and down the strip for up to 250 um each. On one
# column, as in M6, their repeater nets lay on neighbouring M5 tracks, with
# about 0.22 fF/um of coupling to each neighbour against 0.03 fF/um to ground:
# a trunk between two others took twice the coupling of one at the edge (the
# first two repeater nets to u_part2's clk pin 23.0 and 30.5 fF, those to its
# clk_ring pin 12.4 and 20.7 fF), and the clk pin came 76 ps later than the
# clk_ring pin at SS, over and above the test mux.
# Each tree therefore takes a column of its own, a pair's clk and clk_ring
# trees side by side. Run M8 isolated only the pair trees: their pins then came
# about 150 ps earlier at SS against the top's registers than the balance of
# the tree, set on estimated wires, gives, so that the top trees take the same
# rule.
#
# A tail register takes the end of u_part7's chain from its end latch, which
# opens on the falling edge at the partition's internal clock arrival, so the
# path has half a cycle less that internal latency. Hung straight on the pair
# node, the tail registers were clocked at about the partition's pin (333.9 ps
# at SS against 520.8 ps for the top's registers and 630 ps at the latch, S4),
# and scan_tail[14] missed setup in flat func timing by 12.5 ps. Their taps
# therefore take five more buffers, about 160 ps at SS, which brings them to
# about the top's registers. Nothing else bounds them: the latch path has half
# a cycle of hold margin, and scan_out, their only load, is unconstrained in
# func and capture and has a 2 ns budget of a 5 ns cycle in shift.
set tail_delay_stages 5
for {set pair 0} {$pair < 4} {incr pair} {
  set column 0
  foreach {tree mux} [list pair_clk$pair u_pair${pair}_clk_mux pair_clk_ring$pair u_pair${pair}_ring_mux] {
    set tree_x [expr {$pair_trunk_x + (2 * $pair + $column) * $trunk_column_step}]
    incr column
    set root [tree_root $tree [mux_output $mux]]
    set registers {}
    foreach iterm [loads_of $root] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set part [string range [$inst getName] 6 end]
        move_loads [list $iterm] [trunk_to $tree $root $tree_x $part]
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      hang_registers $tree $root $tree_x $registers pair $tail_delay_stages
    }
  }
}
set trunk_rule_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^(top_clk|pair_clk)} [$inst getName]] && [$inst getMaster] eq $trunk_master} {
    set net [[$inst findITerm Y] getNet]
    if {[lsearch -exact $tap_nets [$net getName]] < 0} {
      $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
      incr trunk_rule_nets
    }
  }
}
puts "Trunk nets on their own rule: $trunk_rule_nets"
puts "Clock trunks: [dict size $trunk_nets] trees, [llength $tap_nets] taps"

# LOCAL TREES
# The tree builder works below the taps only, and its latency balance is left
# out, since the trunk sets the balance.
clock_tree_synthesis \
  -clk_nets $tap_nets \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -delay_buffer_derate 0

# LEGALIZATION
# The fences have served global placement, and no clock buffer belongs to one,
# so they are taken out before the trunk and tree buffers are legalized.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design_free

# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean arrival.
read_top_sdc constraints/top_func.sdc
global_connect

# TREE REPORT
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

proc pin_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach {clock pin_name} {clk_core clk clk_ring clk_ring} {
  lassign [view_insertion $pin_name] earliest latest
  set arrivals {}
  for {set part 0} {$part < 8} {incr part} {
    lappend arrivals [pin_arrival u_part$part/$pin_name]
  }
  puts [format "TREE %s: top registers %.1f ps, partition %s pins %.1f to %.1f ps, partition registers %.1f ps at SS" \
    $clock [mean_clock_arrival $clock slow] $pin_name [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {[mean $arrivals] + ($earliest + $latest) / 2}]]
}
report_clock_skew
report_clock_latency -include_internal_latency -digits 1

write_db $top_build/4_tree.odb
