# PARTITION PINS UNDER TOP STRAPS
# Fails where a supply shape of the top on M5 lies within 0.2 um of a
# partition's M5 pin and within 1 um of the partition's edge, where the router
# must reach that pin. Sourced by pdn.tcl, or run alone on PIN_STRAP_DB.
if {[info exists ::env(PIN_STRAP_DB)]} {
  read_db $::env(PIN_STRAP_DB)
}
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set side_gap [expr {round(0.2 * $dbu)}]
set edge_reach [expr {round(1.0 * $dbu)}]

set supply_shapes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set checked 0
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set on_m5 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m5} {
          set on_m5 1
        }
      }
    }
    if {!$on_m5} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] >= [$outline yMax]} {
      set y0 [$outline yMax]
      set y1 [expr {[$outline yMax] + $edge_reach}]
    } elseif {[$pin yMin] <= [$outline yMin]} {
      set y0 [expr {[$outline yMin] - $edge_reach}]
      set y1 [$outline yMin]
    } else {
      continue
    }
    incr checked
    foreach shape $supply_shapes {
      lassign $shape x0 sy0 x1 sy1
      if {$x1 > [$pin xMin] - $side_gap && $x0 < [$pin xMax] + $side_gap && $sy1 > $y0 && $sy0 < $y1} {
        lappend blocked [format "%s/%s at x = %.3f um" [$inst getName] [$mterm getName] [expr {double([$pin xMin]) / $dbu}]]
        break
      }
    }
  }
}
if {$checked == 0} {
  error "PIN STRAPS: no partition M5 pin on a north or south edge was found"
}
if {[llength $blocked]} {
  puts "PIN STRAPS: [join [lrange $blocked 0 9] {, }]"
  error "PIN STRAPS FAIL: [llength $blocked] of $checked partition M5 pins have a top supply strap on M5 beside them"
}
puts "PIN STRAPS PASS: none of $checked partition M5 pins has a top supply strap on M5 beside it"
