source flow/scripts/partition_common.tcl

read_db $partition_build/eco_placed.odb
set_routing_layers -signal $partition_signal_layers -clock $partition_clock_layers
set block [ord::get_db_block]

# NETS TO ROUTE
# The changed nets are the signal nets that have pins to join and no wires.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed_nets $net
  }
}
puts "ECO: [llength $changed_nets] changed nets to route"

# WINDOW
# The changed nets' guides and cells, 3 um wider on every side, on a grid of
# one-micron tiles
set margin 3000
set tile 1000
set window {}

proc tiles_of {x1 y1 x2 y2} {
  global tile
  set keys {}
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}

proc add_to_window {x1 y1 x2 y2} {
  global window margin
  foreach key [tiles_of [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
    dict set window $key 1
  }
}

foreach net $changed_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    add_to_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    add_to_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Wire shapes as {layers x1 y1 x2 y2 layer}, and vias as {layers x1 y1 x2 y2
# via x y}. The path iterator leaves out the router's patches, so each is
# decoded from the wire, as an offset from the point before it, on the layer
# that the wire is on there.
set tech [[ord::get_db] getTech]
set layers_by_id {}
foreach layer [$tech getLayers] {
  dict set layers_by_id [$layer getId] $layer
}
set vias_by_id {}
foreach via [$tech getVias] {
  dict set vias_by_id 8,[$via getId] $via
}
foreach via [$block getVias] {
  dict set vias_by_id 7,[$via getId] $via
}

proc wire_layer {wire index} {
  global layers_by_id vias_by_id
  while {$index >= 0} {
    set opcode [$wire getOpcode $index]
    switch [expr {$opcode & 0x1F}] {
      0 - 1 {
        return [dict get $layers_by_id [$wire getData $index]]
      }
      2 {
        set index [$wire getData $index]
        continue
      }
      7 - 8 {
        set via [dict get $vias_by_id [expr {$opcode & 0x1F}],[$wire getData $index]]
        return [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
    incr index -1
  }
  error "no layer before wire opcode $index"
}

proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend boxes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {*}$box \
          $via [$point getX] [$point getY]]
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] {*}$box [$shape getTechLayer]]
      }
    }
  }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) != 14} continue
    lassign [$wire getCoord $index] x y
    set layer [wire_layer $wire $index]
    lappend boxes [list [$layer getName] \
      [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] $layer]
  }
  return $boxes
}

proc meets {boxes tiles} {
  foreach box $boxes {
    foreach key [tiles_of {*}[lrange $box 1 4]] {
      if {[dict exists $tiles $key]} {
        return 1
      }
    }
  }
  return 0
}

# HELD WIRING
# On the routed block the detailed router copies every routed net that it
# meets, and its memory passed 10 GB a third of the way through its first
# pass. Every other net is therefore made special for the routing: in the
# window with its wire's shapes as special wiring, which the router only
# routes around, and outside it without shapes. Their own wires are detached
# meanwhile, because the router rewrites the wiring of every net it holds,
# and their guides are put aside.
set held {}
set hidden {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set boxes [wire_boxes [$net getWire]]
  set guides {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set wire [$net getWire]
  $wire detach
  if {[meets $boxes $window]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[llength $box] == 8} {
        lassign [lrange $box 5 7] via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign [lrange $box 1 5] x1 y1 x2 y2 layer
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
    }
    dict set held $net [list $wire $guides]
  } else {
    dict set hidden $net [list $wire $guides $boxes]
  }
  $net setSpecial
}
puts "ECO: [dict size $held] nets held as special wiring, [dict size $hidden] hidden"

# DETAILED ROUTE
detailed_route \
  -output_drc $partition_build/logs/eco_route_drc.rpt \
  -output_maze $partition_build/logs/eco_route_maze.log \
  -no_pin_access \
  -verbose 1
set file [open $partition_build/logs/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations} {
  error "the ECO routes end with $violations violations"
}

# HIDDEN WIRES
# The router did not see the hidden nets, so no new wire may come within a
# layer's minimum spacing of their shapes.
set spacing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set spacing [$layer getName] [$layer getSpacing]
  }
}
set routed {}
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} continue
  foreach box [wire_boxes [$net getWire]] {
    foreach key [tiles_of {*}[lrange $box 1 4]] {
      dict lappend routed $key [lrange $box 0 4]
    }
  }
}
set conflicts 0
dict for {net kept} $hidden {
  foreach box [lindex $kept 2] {
    lassign $box layers x1 y1 x2 y2
    foreach key [tiles_of [expr {$x1 - $tile}] [expr {$y1 - $tile}] [expr {$x2 + $tile}] [expr {$y2 + $tile}]] {
      if {![dict exists $routed $key]} continue
      foreach other [dict get $routed $key] {
        lassign $other other_layers ox1 oy1 ox2 oy2
        foreach layer $layers {
          if {$layer ni $other_layers || ![dict exists $spacing $layer]} continue
          set gap [dict get $spacing $layer]
          if {$ox1 < $x2 + $gap && $ox2 > $x1 - $gap && $oy1 < $y2 + $gap && $oy2 > $y1 - $gap} {
            puts "ECO route: new wire at ($ox1 $oy1 $ox2 $oy2) on $layer meets [$net getName]"
            incr conflicts
          }
        }
      }
    }
  }
}
if {$conflicts} {
  error "ECO route: $conflicts new wires come too close to hidden ones"
}

# HELD WIRING RETURNED
foreach {nets} [list $held $hidden] {
  dict for {net kept} $nets {
    lassign $kept wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 to_term
      set rect [odb::Rect]
      $rect init $x1 $y1 $x2 $y2
      set restored [odb::dbGuide_create $net $layer $via_layer $rect 0]
      $restored setIsConnectedToTerm $to_term
    }
  }
}

# ROUTE CHECKS
if {[check_antennas -report_file $partition_build/logs/eco_antennas.rpt] > 0} {
  error "antenna violations after the ECO"
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed after the ECO"
}
global_connect
report_design_area

write_db $partition_build/eco.odb

# ROUTED RESULT
# Extraction drops the router's patches, so it follows the database.
set ::clock_tree_built 1
read_partition_libraries {slow typical fast}
read_partition_sdc constraints/partition_flow.sdc
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $partition_build/eco_routed.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $partition_build/eco_routed.spef
}
report_partition_timing eco_routed
foreach corner {slow typical fast} {
  report_check_types -max_slew -scenes $corner -max_count 10 -no_line_splits -digits 1
}

# Slews on the edited nets, found by the names in the edit list
set nets {}
set file [open $partition_build/eco_layout.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    resize {
      set pins [get_pins -quiet [lindex $fields 1]/Y]
      if {[llength $pins]} {
        lappend nets {*}[get_nets -of_objects $pins]
      }
    }
    buffer {
      lappend nets {*}[get_nets -quiet [list [lindex $fields 5] [lindex $fields 1]_net]]
    }
    retap {
      lappend nets {*}[get_nets -quiet [lindex $fields 3]]
    }
  }
}
close $file
foreach net $nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    report_slews $pin
  }
}
