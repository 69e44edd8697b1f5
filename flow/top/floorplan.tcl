source flow/top/top_common.tcl

# NETLIST
read_top_lefs
read_top_libraries
read_verilog $top_build/1_synth.v
link_design fxm_top
read_top_sdc constraints/top_func.sdc

set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster fxm_partition]
set partition_width [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]

# COLUMN OF PARTITIONS
# A partition keeps its pins on the M4 and M5 tracks and on the rows when its
# origin is a multiple of 0.432 um in x and 2.16 um in y. The pitch of the
# column is the largest such step that leaves a channel of at most 10 um.
set row_height 0.27
set site_width 0.054
set track_step_x 0.432
set track_step_y 2.16
set partition_pitch [expr {$track_step_y * floor(($partition_height + 10.0) / $track_step_y)}]
set channel [expr {$partition_pitch - $partition_height}]
set column_height [expr {7 * $partition_pitch + $partition_height}]

# The west margin holds the client port buffers. The east strip holds the lane
# switch, the strobe counter and the clock generator. The north and south
# margins hold the scan head and tail registers and the ring master.
set west_margin [expr {$track_step_x * ceil(14.0 / $track_step_x)}]
set east_strip 60.0
set south_margin [expr {$track_step_y * 12}]
set die_width [expr {$site_width * ceil(($west_margin + $partition_width + $east_strip) / $site_width)}]
set die_height [expr {$row_height * ceil(($column_height + 2 * $south_margin) / $row_height)}]
puts [format "Partition pitch %.2f um, channel %.2f um, die %.3f x %.3f um" \
  $partition_pitch $channel $die_width $die_height]

# A margin of four rows keeps the outer rails inside the die.
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# u_part0 is at the south, so the ring and the scan chains climb the column
# from one partition's north pins to the next one's south pins.
for {set part 0} {$part < 8} {incr part} {
  set y [expr {$south_margin + $part * $partition_pitch}]
  place_macro -macro_name u_part$part -location [list $west_margin $y] -orientation R0
  [$block findInst u_part$part] setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
# Rows are cut a micron around each partition, so no cell sits against its
# pins, and every row end gets an end cap.
set keep_out 1.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# PINS
# Every port that meets a partition pin is placed level with it, on the same
# layer, so that the wire between them runs straight across the margin. The
# placer reports each pin that it moves onto the die edge.
suppress_message PPL 70
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_port {port layer x y} {
  if {$layer eq "M4"} {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

proc partition_pins {part pattern} {
  set inst [[ord::get_db_block] findInst u_part$part]
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match $pattern $name]} {
      lappend found $name $iterm
    }
  }
  return $found
}

# Clients enter on the west edge, level with their partition's pins.
for {set part 0} {$part < 8} {incr part} {
  foreach {name iterm} [partition_pins $part cli_*] {
    lassign [pin_centre $iterm] x y
    place_port [string map [list cli_ cli${part}_] $name] M4 0 $y
  }
}

# Lane words leave on the east edge, level with the partition that feeds the
# encoder with the identity select.
for {set part 0} {$part < 8} {incr part} {
  foreach {name iterm} [partition_pins $part lane_*] {
    lassign [pin_centre $iterm] x y
    place_port [string map [list lane_ lane${part}_] $name] M4 $die_width $y
  }
}

# Clocks, resets and the line mode sit on the east edge in the channel at
# mid-height, where the clock generator and the strobe counter are placed.
set mid_channel [expr {$south_margin + 4 * $partition_pitch - $channel / 2}]
set mid_ports {clk_core clk_test clk_ring rst_core_n rst_ring_n rst_test_n lane_mode[0] lane_mode[1]}
set mid_step [expr {0.048 * floor(($channel - 2.0) / [llength $mid_ports] / 0.048)}]
set y [expr {0.012 + 0.048 * round(($mid_channel - $mid_step * [llength $mid_ports] / 2 - 0.012) / 0.048)}]
foreach port $mid_ports {
  place_port $port M4 $die_width $y
  set y [expr {$y + $mid_step}]
}

# The through-chains enter below u_part0's scan inputs and leave above
# u_part7's scan outputs.
foreach {name iterm} [partition_pins 0 scan_in*] {
  lassign [pin_centre $iterm] x y
  place_port $name M5 $x 0
}
foreach {name iterm} [partition_pins 7 scan_out*] {
  lassign [pin_centre $iterm] x y
  place_port $name M5 $x $die_height
}

# The top's own chains, the scan enable and the test mode enter and leave over
# the east strip, where their registers are.
set strip_x [expr {$west_margin + $partition_width + 4.0}]
set strip_step 1.92
for {set chain 16} {$chain < 24} {incr chain} {
  set x [expr {$strip_x + ($chain - 16) * $strip_step}]
  place_port "scan_in\[$chain\]" M5 $x 0
  place_port "scan_out\[$chain\]" M5 $x $die_height
}
place_port scan_en M5 [expr {$strip_x + 8 * $strip_step}] 0
place_port test_mode M5 [expr {$strip_x + 9 * $strip_step}] 0

# The ring host port is on the north edge, west of the scan outputs, above
# u_part7's ring pins where the ring returns to the master.
set ring_ports {}
foreach port [get_ports ring_*] {
  lappend ring_ports [get_full_name $port]
}
set ring_ports [lsort -dictionary $ring_ports]
set ring_west [expr {$west_margin + 2.0}]
set ring_east [expr {[lindex [pin_centre [lindex [partition_pins 7 scan_out*] 1]] 0] - 4.0}]
set ring_step [expr {0.048 * floor(($ring_east - $ring_west) / [llength $ring_ports] / 0.048)}]
set x $ring_west
foreach port $ring_ports {
  place_port $port M5 $x $die_height
  set x [expr {$x + $ring_step}]
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# ROUTING LAYERS
set_top_layers

write_db $top_build/2_floorplan.odb
