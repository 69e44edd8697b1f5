source flow/scripts/partition_common.tcl

# NETLIST
read_partition_lefs
read_partition_libraries
read_verilog $partition_build/synth.v
link_design fxm_partition
read_partition_sdc constraints/partition_flow.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# SYNTHESIZED AREA
# Standard cell area is summed by unit so that the macro columns can be placed
# between the units that feed them.
set west_units {u_client_rx u_transcoder}
set east_units {u_interleaver u_lane_tx}
set unit_area [dict create west 0.0 centre 0.0 east 0.0]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $west_units} {
    dict set unit_area west [expr {[dict get $unit_area west] + $area}]
  } elseif {$unit in $east_units} {
    dict set unit_area east [expr {[dict get $unit_area east] + $area}]
  } else {
    dict set unit_area centre [expr {[dict get $unit_area centre] + $area}]
  }
}
set cell_area [tcl::mathop::+ {*}[dict values $unit_area]]
puts [format "Cell area %.1f um2, macro area %.1f um2, by region %s" $cell_area $macro_area $unit_area]

# OUTLINE
# The core is the one frozen with the RTL, derived at 53% from the frozen
# synthesis (specification, Outlines at RTL freeze). A later synthesis that
# would need a larger core at 53% stops here.
set utilization 0.53
set row_height 0.27
set site_width 0.054
set core_width 167.022
set core_height 111.780
set needed [expr {($cell_area + $macro_area) / $utilization}]
if {$needed > $core_width * $core_height * 1.01} {
  error [format "the cells need %.0f um2 of core at 53%%, more than the frozen %.0f um2" \
    $needed [expr {$core_width * $core_height}]]
}
puts [format "Core %.3f x %.3f um, %.1f%% of it needed at 53%%" $core_width $core_height \
  [expr {100.0 * $needed / ($core_width * $core_height)}]]

# A margin of four rows keeps the outer rails inside the die, where the straps
# can reach them with vias.
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO COLUMNS
# From west to east: client and transcoder, the GMP column, the mapper and
# frame builder, the interleaver column, then the east strip with the bank
# select, rotate and lane register.
set keep_out 1.0
set seam 1.08
set east_strip_min 14.0
set west_strip_min 10.0

set macro_master [[lindex $macros 0] getMaster]
set macro_width [to_um [$macro_master getWidth]]
set macro_height [to_um [$macro_master getHeight]]
set free_width [expr {$core_width - 2 * ($macro_width + 2 * $keep_out)}]

set west_width [expr {$free_width * [dict get $unit_area west] / $cell_area}]
set east_width [expr {$free_width * [dict get $unit_area east] / $cell_area}]
set west_width [expr {max($west_width, $west_strip_min)}]
set east_width [expr {max($east_width, $east_strip_min + $keep_out)}]

set gmp_x [expr {$margin + $site_width * round(($west_width + $keep_out) / $site_width)}]
set ilv_x [expr {$margin + $site_width * round(($core_width - $east_width - $macro_width) / $site_width)}]
set lower_y [expr {$margin + $row_height * round(($core_height - $seam) / 2 / $row_height) - $macro_height}]
set upper_y [expr {$lower_y + $macro_height + $seam}]

# Pins face east. The lower bank is turned R180 and the upper one mirrored MY,
# so that both read ports meet at the seam.
proc place_bank {pattern x y orientation} {
  global macros
  set matches {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "expected one macro matching $pattern, found [llength $matches]"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

place_bank *u_gmp_bank0* $gmp_x $lower_y R180
place_bank *u_gmp_bank1* $gmp_x $upper_y MY
place_bank *u_ilv_bank0* $ilv_x $lower_y R180
place_bank *u_ilv_bank1* $ilv_x $upper_y MY

# MACRO LEGALITY
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# KEEP-OUTS AND TAPS
# Rows are cut a micron around each macro, so no cell sits against its pins or
# edges, and every row end gets an end cap. A placement blockage over the same
# area keeps global placement out of it too.
set keep_out_dbu [expr {round($keep_out * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keep_out_dbu, [$core xMin])}] \
    [expr {max([$box yMin] - $keep_out_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $keep_out_dbu, [$core xMax])}] \
    [expr {min([$box yMax] + $keep_out_dbu, [$core yMax])}]
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# PINS
# Clients enter on the west and lane words leave on the east. Ring and scan
# inputs are on the south edge, their outputs on the north edge. Clocks and
# resets sit at mid-height on the east edge, between the two halves of the lane.
set die_height [expr {$core_height + 2 * $margin}]
set mid_low [expr {$die_height / 2 - 3}]
set mid_high [expr {$die_height / 2 + 3}]

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set_io_pin_constraint -pin_names {cli_*} -region left:*
set_io_pin_constraint -pin_names {clk clk_ring rst_n ring_rst_n} -region right:$mid_low-$mid_high
set_io_pin_constraint -pin_names [bus_bits lane_data 0 99] -region right:0-$mid_low
set_io_pin_constraint -pin_names [concat [bus_bits lane_data 100 199] lane_start mf_strobe] -region right:$mid_high-$die_height
set_io_pin_constraint -pin_names {ring_in_* scan_en test_mode} -region bottom:*
set_io_pin_constraint -pin_names {ring_out_*} -region top:*

# Chain k is stitched through the k-th strip of flops from the west, so its
# scan pins stand over the middle of that strip.
set die_width [expr {$core_width + 2 * $margin}]
for {set k 0} {$k < 16} {incr k} {
  set x [expr {($k + 0.5) * $die_width / 16}]
  set_io_pin_constraint -pin_names "scan_in\[$k\]" -region bottom:[expr {$x - 1}]-[expr {$x + 1}]
  set_io_pin_constraint -pin_names "scan_out\[$k\]" -region top:[expr {$x - 1}]-[expr {$x + 1}]
}
place_pins -hor_layers M4 -ver_layers M5 \
  -group_pins [bus_bits cli_data 0 263] \
  -group_pins [bus_bits lane_data 0 99] \
  -group_pins [bus_bits lane_data 100 199]

write_db $partition_build/floorplan.odb
