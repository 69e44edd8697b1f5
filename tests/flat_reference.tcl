set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLAT_LIB_DIR)
set output $::env(FLAT_REFERENCE)
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# The top's own timing, as in sign-off: the kit's cells, and the partition by
# its Liberty view, one corner a session.
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(FLAT_VIEWS)/fxm_partition_$process.lib

# DATABASE AND PARASITICS
# The partitions are blocks in the database, which keeps their registers out
# of the mean, as in sign-off. The SPEF reader takes a divider in a flat name
# for a level of hierarchy, so the names are escaped while it reads.
read_db $::env(FLAT_TOP_DB)

proc escape_dividers {from to} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $from $name] >= 0} {
      $object rename [string map [list $from $to] $name]
    }
  }
}

escape_dividers / \\/
read_spef $::env(FLAT_TOP_SPEF)
escape_dividers \\/ /

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc

# PORT REFERENCES
# A clock that reaches no register of the top has no reference pin, and its
# port delays count from the clock's edge.
set stream [open $output w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] > 1} {
    error "$clock has [llength $chosen] reference pins"
  }
  if {[llength $chosen]} {
    set pin [lindex [split [lindex $chosen 0] ,] 1]
    puts $stream [list reference $clock $pin [format %.1f [mean_clock_arrival $clock]]]
  } else {
    puts $stream [list reference $clock - -]
  }
}

# VIA RESISTANCE
# Sign-off extracts with the kit's rules, one set for every corner, after it
# sets each cut layer to the resistance of the kit's setRC.tcl. The flow's
# SPEFs were extracted with the resistances that their databases hold.
set kit {}
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    dict set kit $layer [expr {$kohms * 1000.0}]
  }
}
close $rc
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(FLAT_PARTITION_DB)
dict for {layer ohms} $kit {
  set top [[[ord::get_db_tech] findLayer $layer] getResistance]
  set partition [[[$partition_db getTech] findLayer $layer] getResistance]
  puts $stream [format "via %s %.3f %.3f %.3f" $layer $ohms $top $partition]
}
close $stream
