source flow/top/top_common.tcl

# Each mode's constraints are written as the timer holds them on the final
# layout, with the port budgets resolved against its mean clock arrival, so
# that they read without the project's files.
set mode $::env(VIEW_MODE)
read_db $top_build/6_final.odb
read_top_libraries
set ::clock_tree_built 1
read_top_sdc constraints/top_$mode.sdc

# Dividers in cell and net names are escaped for the SPEF reader, as in the
# final stage, and set back before the constraints are written.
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
read_spef $top_build/6_final.spef
escape_dividers \\/ /
write_sdc -no_timestamp $::env(VIEW_DIR)/fxm_top_$mode.sdc
