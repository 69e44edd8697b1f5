source flow/top/top_common.tcl

read_db $top_build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps at the partition's own pitch for the top's
# cells, and M7 straps over the whole die, which land on the partitions' M6 pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# BUMP MESH
# M8 and M9 carry the current from the bumps, VDD and VSS alternating every
# 5 um, so that each 16 um pad lies over straps of both nets. The width comes
# from the grid-only drop run at 1.25 times the estimated power: 0.5 um straps
# dropped 2.8% on VSS, over the top's 2.5% share, and 2.0 um, the widest that
# M8 takes, drops 1.0%.
set mesh_width 2.0
set mesh_pitch 10.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 1.0

# Cut pitches keep the stacked vias at the deck's via spacing, which the
# default arrays break above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION PINS
define_pdn_grid -name partition -macro -cells fxm_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.08

# PARTITION PIN WINDOWS
# A top strap on M5 in a channel can stand over a partition's M5 pin on its
# north or south edge, and the router then cannot reach that pin (M6: hop_addr
# at u_part3's north edge, x = 98.7 um, beside a VDD strap). Each such pin gets
# an M5 obstruction out to 1 um from the edge while pdngen runs, which cuts the
# straps there, and the obstructions are taken out again afterwards.
set pin_windows {}
set pin_clearance [expr {round(0.25 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set pin_reach [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set on_m5 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m5} { set on_m5 1 }
      }
    }
    if {!$on_m5} continue
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $pin_clearance}]
    set x1 [expr {[$box xMax] + $pin_clearance}]
    if {[$box yMax] >= [$outline yMax]} {
      set y0 [$outline yMax]
      set y1 [expr {[$outline yMax] + $pin_reach}]
    } elseif {[$box yMin] <= [$outline yMin]} {
      set y0 [expr {[$outline yMin] - $pin_reach}]
      set y1 [$outline yMin]
    } else {
      continue
    }
    lappend pin_windows [odb::dbObstruction_create [ord::get_db_block] $m5 $x0 $y0 $x1 $y1]
  }
}
puts "PDN: [llength $pin_windows] partition M5 pin windows"

pdngen

foreach window $pin_windows {
  odb::dbObstruction_destroy $window
}

# BUMPS
# The bump array is on a 50 um grid centred on the die, VDD and VSS alternating
# in both directions. Each bump becomes block pins on the M9 straps of its own
# net under its 16 um pad, which is where the drop analysis feeds the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set bump_count [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set pad_x0 [expr {round(($x - $pad_size / 2) * $dbu)}]
    set pad_y0 [expr {round(($y - $pad_size / 2) * $dbu)}]
    set pad_x1 [expr {round(($x + $pad_size / 2) * $dbu)}]
    set pad_y1 [expr {round(($y + $pad_size / 2) * $dbu)}]
    set bterm [[$block findNet $name] get1stBTerm]
    set pieces 0
    foreach strap $straps($name) {
      lassign $strap x0 y0 x1 y1
      set x0 [expr {max($x0, $pad_x0)}]
      set y0 [expr {max($y0, $pad_y0)}]
      set x1 [expr {min($x1, $pad_x1)}]
      set y1 [expr {min($y1, $pad_y1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr pieces
      }
    }
    if {$pieces == 0} {
      error "bump $name at $x $y lies over no $name strap"
    }
    dict incr bump_count $name
  }
}
puts "Bumps: $bump_count, $columns columns by $rows rows from ($first_x, $first_y) um"

# GRID CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
source flow/top/check_pin_straps.tcl

write_db $top_build/2_pdn.odb
