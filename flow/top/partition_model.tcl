# Timing view of fxm_partition from a partition database, for the top to use
# before the partition's own hand-off views exist. One session writes one
# corner, because with several corners loaded every view would get the slow
# clock-to-output. Run with PARTITION_DB, VIEW_DIR and CORNER (SS, TT or FF).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set date_codes {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# LIBRARIES
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group code} $date_codes {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${code}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# DATABASE AND CONSTRAINTS
# The view is written from the functional constraints with ideal port drivers,
# because a driving cell would count into every arc of the view. The database
# has its clock tree, so the view carries the tree's insertion delay.
read_db $::env(PARTITION_DB)
set ::clock_tree_built 1
set ::partition_ideal_drivers 1
set ::partition_timing_view 1
read_sdc constraints/partition_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEW
write_timing_model -library_name fxm_partition_$corner -cell_name fxm_partition \
  $::env(VIEW_DIR)/fxm_partition_$corner.lib
