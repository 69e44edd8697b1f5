source flow/scripts/partition_common.tcl

# One corner a session, because with several loaded every view would get the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_db $partition_build/final.odb
read_partition_libraries $corner

# CONSTRAINTS AND PARASITICS
# The functional constraints without the port drivers, because a driving cell
# would count into every arc of the view.
set ::clock_tree_built 1
set ::partition_ideal_drivers 1
set ::partition_timing_view 1
read_partition_sdc constraints/partition_func.sdc
read_spef $partition_build/final.spef

# TIMING VIEW
set process [dict get $partition_corner_files $corner]
write_timing_model -library_name fxm_partition_$process -cell_name fxm_partition \
  $::env(VIEW_DIR)/fxm_partition_$process.lib
