# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top_build build/top
set top_vts {LVT RVT SLVT}

# The partition views are the early ones until the partition flow writes its own.
if {[info exists ::env(TOP_VIEWS)]} {
  set partition_views $::env(TOP_VIEWS)
} else {
  set partition_views $top_build/partition
}

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and
# skips. A single corner is the slow one and stays the default corner, as the
# stages up to placement use it.
set top_corner_files {slow SS typical TT fast FF}

proc read_top_libraries {{corners slow}} {
  global lib_dir top_vts partition_views top_corner_files
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get $top_corner_files $corner]
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach vt $top_vts {
      read_liberty {*}$options $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty {*}$options $lib_dir/fakeram7_64x256.lib
    read_liberty {*}$options $partition_views/fxm_partition_$process.lib
  }
}

proc read_top_lefs {} {
  global platform_dir partition_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $partition_views/fxm_partition.lef
}

# Every warning while the SDC is read is an error, so that a constraint that
# matches nothing stops the flow.
proc read_top_sdc {file} {
  tee -variable messages [list read_sdc $file]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages line]} {
    error "SDC $file: $line"
  }
}

proc load_top {stage {corners slow}} {
  global top_build
  read_db $top_build/$stage.odb
  read_top_libraries $corners
  read_top_sdc constraints/top_func.sdc
  set_top_layers
}

# LAYERS AND PARASITICS
# The platform gives M8 and M9 no resistance. They take the extraction rules'
# values, so that the drop analysis can read the mesh.
proc set_top_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# TIMING REPORTS
# The functional constraints leave the test clock's registers unclocked and
# the resets without input delays, so check_setup is not a stop here. Each
# mode is checked whole in sign-off.
proc report_top_timing {label} {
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

# HOLD REPAIR
# Every path across a partition's edge carries the derate of about 1.2 ns of
# clock on each side, so hold repair can reach the resizer's buffer limit
# (RSZ-0060). The stage then goes on with the buffers placed so far, and the
# misses that remain show in the stage's report and in sign-off.
# The partition edges need several delay cells an endpoint (T5), past the
# resizer's default of a fifth of the cells.
# The margins (20 ps after the tree, 18 in the ECO) leave room for paths
# between partitions, which flat timing read worse than the top does on the
# partitions' views: in T16 the ring node of u_part3 into u_part4 missed hold
# by 2.5 ps at FF flat, with a 10 ps margin in the top's last round.
proc hold_repair {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 50 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "HOLD REPAIR STOPPED at the buffer limit: $message"
  }
}

# ELECTRICAL REPAIR
# repair_design passes over nets that case analysis holds constant, which
# left test_mode and the scan enable with slews of up to 11 ns. It runs with
# both ports free, and the functional values are set again after it.
proc repair_design_free {} {
  set held [get_ports {test_mode scan_en}]
  unset_case_analysis $held
  repair_design
  set_case_analysis 0 $held
}
