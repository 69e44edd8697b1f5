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
# skips.
proc read_top_libraries {} {
  global lib_dir top_vts partition_views
  suppress_message STA 1212
  foreach vt $top_vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $partition_views/fxm_partition_SS.lib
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

proc load_top {stage} {
  global top_build
  read_db $top_build/$stage.odb
  read_top_libraries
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
