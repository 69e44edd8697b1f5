source flow/top/top_common.tcl

# The top's grid is judged before placement, with the partitions and the top's
# own logic drawing estimated currents. The drop is that of the top's share,
# from the bumps down to the partitions' M6 pins and the top's M1 rails.
read_db $top_build/2_pdn.odb
read_top_libraries
read_top_sdc constraints/top_func.sdc
set_top_layers

set block [ord::get_db_block]
set out_dir $top_build/ir_grid
set scale 1.25

# TOP LOGIC POWER
# The top's own cells are estimated by OpenSTA from the synthesized netlist at
# the slow corner, with every input and register toggling in half the cycles
# as random payload does. Wire capacitance and the clock tree's buffers are not
# counted yet, so the figure is doubled.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.5
tee -variable power_report {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> top_watts]} {
  error "no total in the power report"
}
set top_mw [expr {2.0 * $top_watts * 1e3}]
puts [format "Top logic estimate %.2f mW (OpenSTA %.2f mW, doubled)" $top_mw [expr {$top_watts * 1e3}]]

# PARTITION POWER
# Each partition draws 29 mW in func: 3 mW of clock energy and 0.75 mW of pin
# energy in each of its four SRAMs, and 14 mW of logic.
set partition_mw 29.0
set sram_mw 3.75
set sram_count 4
set logic_mw [expr {$partition_mw - $sram_count * $sram_mw}]

# SRAM places inside a partition, relative to its origin. They are taken from
# the partition's latest database when there is one, scaled to the abstract's
# outline, and otherwise from the planned columns: two banks stacked either
# side of the centre, the interleaver column 15 um from the east edge.
set partition_master [[ord::get_db] findMaster fxm_partition]
set partition_width [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]
set sram_width 33.25
set sram_height 46.8
set sram_boxes {}
set partition_floorplan ""
foreach stage {placed pdn floorplan} {
  if {$partition_floorplan eq "" && [file exists build/partition/$stage.odb]} {
    set partition_floorplan build/partition/$stage.odb
  }
}
if {$partition_floorplan ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_floorplan
  set partition_block [[$partition_db getChip] getBlock]
  set partition_die [$partition_block getDieArea]
  set x_scale [expr {$partition_width / [to_um [$partition_die dx]]}]
  set y_scale [expr {$partition_height / [to_um [$partition_die dy]]}]
  foreach inst [$partition_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set box [$inst getBBox]
      lappend sram_boxes [list [expr {[to_um [$box xMin]] * $x_scale}] [expr {[to_um [$box yMin]] * $y_scale}] \
        [expr {[to_um [$box xMax]] * $x_scale}] [expr {[to_um [$box yMax]] * $y_scale}]]
    }
  }
  puts "SRAM places from $partition_floorplan"
} else {
  set lower_y [expr {$partition_height / 2 - 0.54 - $sram_height}]
  set upper_y [expr {$partition_height / 2 + 0.54}]
  set gmp_x 40.0
  set ilv_x [expr {$partition_width - 15.0 - $sram_width}]
  foreach x [list $gmp_x $ilv_x] {
    foreach y [list $lower_y $upper_y] {
      lappend sram_boxes [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    }
  }
  puts "SRAM places from the plan"
}
if {[llength $sram_boxes] != $sram_count} {
  error "expected $sram_count SRAMs, found [llength $sram_boxes]"
}

# CURRENT TILES
# Each partition is replaced by tiles that carry its M6 supply pins, one tile
# for each strap pair and about 10 um of width, so that its current enters the
# top's M7 straps where it is drawn. A tile takes the SRAM power of the SRAM
# area it covers and the logic power of the rest. The straps are read from the
# partition's abstract, which has a VSS strap above each VDD strap.
proc m6_boxes {master net} {
  set boxes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      }
    }
  }
  return [lsort -real -index 1 $boxes]
}

set vdd_straps [m6_boxes $partition_master VDD]
set vss_straps [m6_boxes $partition_master VSS]
lassign [lindex $vdd_straps 0] strap_left first_strap strap_right vdd_top
lassign [lindex $vss_straps 0] vss_left vss_bottom vss_right vss_top
set strap_pitch [expr {[lindex $vdd_straps 1 1] - $first_strap}]
set columns [expr {int(round(($strap_right - $strap_left) / 10.0))}]
set tile_width [expr {($strap_right - $strap_left) / $columns}]
set vdd_height [expr {$vdd_top - $first_strap}]
set vss_offset [expr {$vss_bottom - $first_strap}]
set vss_height [expr {$vss_top - $vss_bottom}]

set tile_lef $out_dir/fxm_ir_tile.lef
set lef [open $tile_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO fxm_ir_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $tile_width BY $strap_pitch ;"
puts $lef "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $tile_width $vdd_height ;\n    END\n  END VDD"
puts $lef "  PIN VSS\n    DIRECTION INOUT ;\n    USE GROUND ;\n    PORT\n      LAYER M6 ;\n        RECT 0 $vss_offset $tile_width [expr {$vss_offset + $vss_height}] ;\n    END\n  END VSS"
puts $lef "END fxm_ir_tile\n\nEND LIBRARY"
close $lef
read_lef $tile_lef
set tile_master [[ord::get_db] findMaster fxm_ir_tile]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set sram_area [expr {$sram_count * $sram_width * $sram_height}]
set logic_area [expr {$partition_width * $partition_height - $sram_area}]
set sram_density [expr {$sram_mw / ($sram_width * $sram_height)}]
set logic_density [expr {$logic_mw / $logic_area}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_left [expr {[to_um [[[$block findInst u_part0] getBBox] xMax]] + 1.0}]
set tile_powers {}
set tile_count 0
for {set part 0} {$part < 8} {incr part} {
  set partition [$block findInst u_part$part]
  set origin_x [to_um [[$partition getBBox] xMin]]
  set origin_y [to_um [[$partition getBBox] yMin]]
  odb::dbInst_destroy $partition
  set strap_count [llength $vdd_straps]
  for {set strap 0} {$strap < $strap_count} {incr strap} {
    set y [lindex $vdd_straps $strap 1]
    set row_bottom [expr {$strap == 0 ? 0.0 : $y}]
    set row_top [expr {$strap == $strap_count - 1 ? $partition_height : [lindex $vdd_straps [expr {$strap + 1}] 1]}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$strap_left + $column * $tile_width}]
      set left [expr {$column == 0 ? 0.0 : $x}]
      set right [expr {$column == $columns - 1 ? $partition_width : $x + $tile_width}]
      set area [list $left $row_bottom $right $row_top]
      set covered 0.0
      foreach sram $sram_boxes {
        set covered [expr {$covered + [overlap $area $sram]}]
      }
      set total [expr {($right - $left) * ($row_top - $row_bottom)}]
      set power_mw [expr {$sram_density * $covered + $logic_density * ($total - $covered)}]
      set tile [odb::dbInst_create $block $tile_master "ir_tile_${part}_$tile_count"]
      $tile setOrigin [expr {round(($origin_x + $x) * $dbu)}] [expr {round(($origin_y + $y) * $dbu)}]
      $tile setPlacementStatus FIRM
      [$tile findITerm VDD] connect $vdd
      [$tile findITerm VSS] connect $vss
      lappend tile_powers $tile [expr {$scale * $power_mw}]
      incr tile_count
    }
  }
}

# TOP LOGIC CURRENT
# The lane switch, strobe counter and clock generator fill the east strip, so
# the top's current is spread over the taps there.
set strip_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L" && [to_um [[$inst getBBox] xMin]] > $strip_left} {
    lappend strip_taps $inst
  }
}
set tap_mw [expr {$scale * $top_mw / [llength $strip_taps]}]

# DROP
# The grid is solved at the voltage that the sign-off drop check uses, the
# typical corner's 0.70 V. With the same power at the slow corner's 0.63 V the
# current, and so the drop, rises by 0.70/0.63, which the summary adds.
set supply 0.70
set slow_supply 0.63
foreach {tile power_mw} $tile_powers {
  set_pdnsim_inst_power -inst [$tile getName] -power [expr {$power_mw * 1e-3}]
}
foreach tap $strip_taps {
  set_pdnsim_inst_power -inst [$tap getName] -power [expr {$tap_mw * 1e-3}]
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set total_mw [expr {$scale * (8 * $partition_mw + $top_mw)}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "Estimated power at %.2f times: %.1f mW (partitions %.1f mW each, top %.1f mW)" \
  $scale $total_mw [expr {$scale * $partition_mw}] [expr {$scale * $top_mw}]]
puts $summary "Current tiles: $tile_count, east strip taps: [llength $strip_taps]"
foreach net {VDD VSS} {
  tee -variable result [list analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv]
  if {![regexp {Worstcase IR drop:\s+(\S+)\s+V} $result -> drop]} {
    error "no worst drop for $net"
  }
  set slow_drop [expr {$drop * $supply / $slow_supply}]
  puts $summary [format "%s worst static drop %.2f mV, %.2f%% of %.2f V; at %.2f V %.2f mV, %.2f%%" \
    $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply \
    $slow_supply [expr {$slow_drop * 1e3}] [expr {100.0 * $slow_drop / $slow_supply}]]
}
close $summary
puts [exec cat $out_dir/summary.txt]
