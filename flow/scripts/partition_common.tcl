# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set partition_build build/partition
set partition_flavours {LVT RVT SLVT}

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and
# skips. A single corner is the slow one and stays the default corner, as the
# stages up to placement use it.
set partition_corner_files {slow SS typical TT fast FF}

proc read_partition_libraries {{corners slow}} {
  global lib_dir partition_flavours partition_corner_files
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get $partition_corner_files $corner]
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach flavour $partition_flavours {
      read_liberty {*}$options $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    read_liberty {*}$options $lib_dir/fakeram7_64x256.lib
  }
}

proc read_partition_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_64x256.lef
}

# Every warning while the SDC is read is an error, so that a constraint that
# matches nothing stops the flow.
proc read_partition_sdc {file} {
  tee -variable messages [list read_sdc $file]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages line]} {
    error "SDC $file: $line"
  }
}

# The fanout limit makes repair build trees for the scan enable and other wide
# nets instead of chains of buffers.
proc load_partition {stage {corners slow}} {
  global partition_build
  read_db $partition_build/$stage.odb
  read_partition_libraries $corners
  read_partition_sdc constraints/partition_flow.sdc
  set_partition_layers
  set_partition_dont_use
  set_max_fanout 24 [current_design]
}

# CELL USE
proc set_partition_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}

# LAYERS AND PARASITICS
set partition_signal_layers M2-M6
set partition_clock_layers M4-M6

proc set_partition_layers {} {
  global platform_dir partition_signal_layers partition_clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $partition_signal_layers -clock $partition_clock_layers
}

# TIMING CHECKS
# An unconstrained endpoint, an unclocked register or a combinational loop
# stops the flow.
proc check_partition_constraints {} {
  tee -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    error "check_setup is not clean:\n$messages"
  }
}

proc report_partition_timing {label} {
  puts "TIMING $label"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_wns -digits 1
  report_tns -digits 1
  report_design_area
  report_threshold_mix
}

# The share of each threshold flavour among the standard cells, taps aside.
proc report_threshold_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match TAPCELL* $master_name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "Cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# CLOCK CELLS
# Every cell that drives a clock net is held in place once the tree is
# legal, so that later legalization moves only data cells.
proc fix_clock_cells {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        incr fixed
        break
      }
    }
  }
  puts "Clock cells held in place: $fixed"
}

# CLOCK TRACING
# The port that clocks a pin, found back through clock gates, buffers and
# inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}
