source flow/top/top_common.tcl

# One corner a session, because with several loaded every view would get the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_db $top_build/6_final.odb
read_top_libraries $corner

# CONSTRAINTS AND PARASITICS
# The functional constraints without the port drivers, because a driving cell
# would count into every arc of the view.
set ::clock_tree_built 1
set ::top_ideal_drivers 1
read_top_sdc constraints/top_func.sdc

# Dividers in cell and net names are escaped for the SPEF reader, as in the
# final stage.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] >= 0} {
    $object rename [string map {/ \\/} $name]
  }
}
read_spef $top_build/6_final.spef

# TIMING VIEW
set process [dict get $top_corner_files $corner]
write_timing_model -library_name fxm_top_$process -cell_name fxm_top $::env(VIEW_DIR)/fxm_top_$process.lib
