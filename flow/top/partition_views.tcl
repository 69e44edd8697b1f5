yosys -import

# PORTS FROM THE RTL
foreach lib $::env(KIT_LIBS) {
  read_liberty -lib $lib
}
yosys read_slang --top fxm_partition {*}$::env(PARTITION_FILES)
set port_file $::env(VIEW_DIR)/fxm_partition_ports.v
hierarchy -top fxm_partition
blackbox fxm_partition
select =fxm_partition
write_verilog -noattr -blackboxes -selected $port_file

set ports {}
set widths [dict create]
set directions [dict create]
set handle [open $port_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
    lappend ports $name
    dict set directions $name $direction
    dict set widths $name [expr {$msb eq "" ? 0 : $msb - $lsb + 1}]
  }
}
close $handle

proc bits {name} {
  set width [dict get $::widths $name]
  if {$width == 0} {
    return [list $name]
  }
  set result {}
  for {set i 0} {$i < $width} {incr i} {
    lappend result "$name\[$i\]"
  }
  return $result
}

proc group {pattern} {
  set result {}
  foreach port $::ports {
    if {[string match $pattern $port]} {
      lappend result {*}[bits $port]
    }
  }
  return $result
}

# OUTLINE
# 3150 sites by 426 rows, about 170 x 115 um at 1.5:1
set width 170.1
set height 115.02
set pin_depth 0.192

# PIN ORDER BY EDGE
set west [concat [group cli_ready] [group cli_valid] [group cli_data]]
set east [concat [lrange [group lane_data] 0 99] [group mf_strobe] [group rst_n] \
  [group clk] [group clk_ring] [group ring_rst_n] [lrange [group lane_data] 100 end] \
  [group lane_start]]
set south [concat [group ring_in_*] [group scan_in] [group scan_en] [group test_mode]]
set north [concat [group ring_out_*] [group scan_out]]

# Pin centres sit on the M4 and M5 tracks (0.048 um pitch, 0.012 um offset), so
# a copy placed at a multiple of 0.432 um in x and 2.16 um in y stays on track.
proc on_track {value} {
  return [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]
}

proc spread {names start end} {
  set result {}
  set count [llength $names]
  set step [expr {($end - $start) / max(1, $count - 1)}]
  set previous -1.0
  foreach name $names {
    set position [on_track [expr {$start + [llength $result] / 2 * $step}]]
    if {$position <= $previous} {
      set position [expr {$previous + 0.048}]
    }
    lappend result $name $position
    set previous $position
  }
  return $result
}

set shapes [dict create]
foreach {name y} [spread $west 2.0 [expr {$height - 2.0}]] {
  dict set shapes $name [list M4 0 [expr {$y - 0.012}] $pin_depth [expr {$y + 0.012}]]
}
foreach {name y} [spread $east 2.0 [expr {$height - 2.0}]] {
  dict set shapes $name [list M4 [expr {$width - $pin_depth}] [expr {$y - 0.012}] $width [expr {$y + 0.012}]]
}

# Ring and scan pins face their neighbours across the channel, so ring_out and
# scan_out take the x of the matching ring_in and scan_in.
set south_x [spread $south 10.0 [expr {$width - 10.0}]]
foreach {name x} $south_x {
  dict set shapes $name [list M5 [expr {$x - 0.012}] 0 [expr {$x + 0.012}] $pin_depth]
  regsub {^ring_in_} $name ring_out_ north_name
  regsub {^scan_in} $north_name scan_out north_name
  if {$north_name in $north} {
    dict set shapes $north_name [list M5 [expr {$x - 0.012}] [expr {$height - $pin_depth}] [expr {$x + 0.012}] $height]
  }
}
foreach name $north {
  if {![dict exists $shapes $name]} {
    error "no south counterpart for $name"
  }
}

# SUPPLY STRAPS
# M6 pairs as the partition grid draws them: 0.288 um straps, 0.096 um apart,
# every 5.4 um from 1.593 um.
set straps {VDD {} VSS {}}
for {set y 1.593} {$y + 0.768 < $height} {set y [expr {$y + 5.4}]} {
  dict lappend straps VDD [list 1.0 $y [expr {$width - 1.0}] [expr {$y + 0.288}]]
  dict lappend straps VSS [list 1.0 [expr {$y + 0.384}] [expr {$width - 1.0}] [expr {$y + 0.672}]]
}

# LEF
set lef [open $::env(VIEW_DIR)/fxm_partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO fxm_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN fxm_partition 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach port $ports {
  set direction [string toupper [dict get $directions $port]]
  set use [expr {$port in {clk clk_ring} ? "CLOCK" : "SIGNAL"}]
  foreach name [bits $port] {
    lassign [dict get $shapes $name] layer x0 y0 x1 y1
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
    puts $lef "    END\n  END $name"
  }
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach rect [dict get $straps $net] {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
puts $lef "  END\nEND fxm_partition\n\nEND LIBRARY"
close $lef

# TIMING ESTIMATES
# Every port except mf_strobe is registered beside its pin, so an arc is the
# clock insertion inside the partition, one register and about one buffer of
# wire. mf_strobe runs to the marker registers with no register between, so it
# takes the whole of its first budget (200 ps of the 888.9 ps period outside).
# Sequential figures are SS; TT and FF scale them.
set latency 200.0
set register_setup 25.0
set register_hold 10.0
set clock_to_output 55.0
set pin_wire 40.0
set pin_wire_min 20.0
set fanout_tree 180.0
set strobe_allowance [expr {888.9 - 200.0}]

set arcs [dict create]
foreach port {cli_data cli_valid ring_in_valid ring_in_write ring_in_done ring_in_node ring_in_addr ring_in_data scan_in} {
  dict set arcs $port [list input [expr {$pin_wire + $register_setup - $latency}] [expr {$latency + $register_hold - $pin_wire_min}]]
}
foreach port {rst_n ring_rst_n scan_en} {
  dict set arcs $port [list input [expr {$fanout_tree + $register_setup - $latency}] [expr {$latency + $register_hold - $fanout_tree / 2}]]
}
dict set arcs mf_strobe [list input [expr {$strobe_allowance - $latency}] [expr {$latency + $register_hold - $pin_wire_min}]]
foreach port {cli_ready lane_data lane_start ring_out_valid ring_out_write ring_out_done ring_out_node ring_out_addr ring_out_data} {
  dict set arcs $port [list output [expr {$latency + $clock_to_output + $pin_wire}] [expr {$latency + $clock_to_output}]]
}

# Lockup latches open on the falling edge, so scan_out is launched by it.
dict set arcs scan_out [list output_falling [expr {$latency + $clock_to_output + $pin_wire}] [expr {$latency + $clock_to_output}]]

proc clock_of {port} {
  if {[string match ring_* $port]} {
    return clk_ring
  }
  return clk
}

# LIBERTY, ONE FILE A CORNER
foreach {corner scale voltage temperature} {SS 1.0 0.63 100 TT 0.72 0.70 25 FF 0.58 0.77 0} {
  set lib [open $::env(VIEW_DIR)/fxm_partition_$corner.lib w]
  puts $lib "library (fxm_partition_$corner) \{"
  puts $lib "  delay_model : table_lookup ;"
  puts $lib "  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
  puts $lib "  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;"
  puts $lib "  capacitive_load_unit (1, ff) ;"
  puts $lib "  slew_lower_threshold_pct_rise : 10 ;\n  slew_upper_threshold_pct_rise : 90 ;"
  puts $lib "  slew_lower_threshold_pct_fall : 10 ;\n  slew_upper_threshold_pct_fall : 90 ;"
  puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
  puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
  puts $lib "  nom_process : 1 ;\n  nom_voltage : $voltage ;\n  nom_temperature : $temperature ;"
  puts $lib "  operating_conditions (PVT_$corner) \{\n    process : 1 ;\n    voltage : $voltage ;\n    temperature : $temperature ;\n  \}"
  puts $lib "  default_operating_conditions : PVT_$corner ;"
  puts $lib "  lu_table_template (load_template) \{\n    variable_1 : total_output_net_capacitance ;\n    index_1 (\"1, 50\") ;\n  \}"
  foreach bus_width [lsort -unique -integer [dict values $widths]] {
    if {$bus_width > 0} {
      puts $lib "  type (bus$bus_width) \{\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bus_width ;"
      set msb [expr {$bus_width - 1}]
      puts $lib "    bit_from : $msb ;\n    bit_to : 0 ;\n    downto : true ;\n  \}"
    }
  }
  puts $lib "  cell (fxm_partition) \{"
  puts $lib [format "    area : %.2f ;" [expr {$width * $height}]]
  puts $lib "    is_macro_cell : true ;\n    dont_touch : true ;\n    dont_use : true ;"
  foreach port $ports {
    set direction [dict get $directions $port]
    set port_width [dict get $widths $port]
    if {$port_width > 0} {
      puts $lib "    bus ($port) \{\n      bus_type : bus$port_width ;"
    } else {
      puts $lib "    pin ($port) \{"
    }
    puts $lib "      direction : $direction ;"
    if {$port in {clk clk_ring}} {
      puts $lib "      clock : true ;\n      capacitance : 2.0 ;"
      set insertion [format %.1f [expr {$latency * $scale}]]
      foreach type {min_clock_tree_path max_clock_tree_path} {
        puts $lib "      timing () \{\n        timing_type : $type ;\n        timing_sense : positive_unate ;"
        puts $lib "        cell_rise (scalar) \{ values (\"$insertion\") ; \}"
        puts $lib "        cell_fall (scalar) \{ values (\"$insertion\") ; \}\n      \}"
      }
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : 0.6 ;"
    }
    if {[dict exists $arcs $port]} {
      lassign [dict get $arcs $port] kind late early
      set late [format %.1f [expr {$late * $scale}]]
      set early [format %.1f [expr {$early * $scale}]]
      set related [clock_of $port]
      if {$kind eq "input"} {
        foreach {type value} [list setup_rising $late hold_rising $early] {
          puts $lib "      timing () \{\n        related_pin : \"$related\" ;\n        timing_type : $type ;"
          puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
          puts $lib "        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
        }
      } else {
        set type [expr {$kind eq "output" ? "rising_edge" : "falling_edge"}]
        set early_load [format %.1f [expr {$early + 147.0 * $scale}]]
        set late_load [format %.1f [expr {$late + 147.0 * $scale}]]
        set slew [format %.1f [expr {15.0 * $scale}]]
        set slew_load [format %.1f [expr {260.0 * $scale}]]
        puts $lib "      max_capacitance : 50 ;"
        foreach {delay_kind low high} [list max $late $late_load min $early $early_load] {
          puts $lib "      timing () \{\n        related_pin : \"$related\" ;\n        timing_type : $type ;"
          puts $lib "        timing_sense : non_unate ;"
          foreach table {cell_rise cell_fall} {
            puts $lib "        $table (load_template) \{ values (\"$low, $high\") ; \}"
          }
          foreach table {rise_transition fall_transition} {
            puts $lib "        $table (load_template) \{ values (\"$slew, $slew_load\") ; \}"
          }
          puts $lib "      \}"
        }
      }
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}
