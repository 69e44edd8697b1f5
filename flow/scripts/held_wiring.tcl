# ROUTING AN ECO ON A ROUTED DATABASE
# The changed nets are routed while every other net is held: in a window
# around the changed nets with its wire's shapes as special wiring, which the
# detailed router only routes around, and outside it without shapes. Routed
# with every net ordinary, the router copied every routed net that it met,
# passing 10 GB a third of the way through its first pass on the partition,
# and stopped on pins that the ECO had not touched at the top (DRT-1231).
# Sourced after the database is read.

# TILES
# The window is kept on a grid of one-micron tiles, 3 um wider than the
# changed nets' guides and cells on every side.
set tile 1000
set margin 3000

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

proc window_of {nets} {
  global margin
  set window {}
  foreach net $nets {
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach box $boxes {
      foreach key [tiles_of [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] {
        dict set window $key 1
      }
    }
  }
  return $window
}

# WIRE SHAPES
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
foreach via [[ord::get_db_block] getVias] {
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

# HOLD
# Returns the held and the hidden nets, each with its detached wire and its
# guides, and the hidden ones with their shapes. The wires are detached,
# because the router rewrites the wiring of every net it holds.
proc hold_wiring {window} {
  set held {}
  set hidden {}
  foreach net [[ord::get_db_block] getNets] {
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
  puts "ECO route: [dict size $held] nets held as special wiring, [dict size $hidden] hidden"
  return [list $held $hidden]
}

# HIDDEN WIRES
# The router did not see the hidden nets, so no new wire may come within a
# layer's minimum spacing of their shapes.
proc check_hidden_wires {changed_nets hidden} {
  global tile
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
}

# RETURN
proc return_held_wiring {held hidden} {
  foreach nets [list $held $hidden] {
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
}
