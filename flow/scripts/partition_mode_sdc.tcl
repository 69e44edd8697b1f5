source flow/scripts/partition_common.tcl

# Each mode's constraints are written as the timer holds them on the final
# layout, with the port budgets resolved against its mean clock arrival, so
# that they read without the project's files.
set mode $::env(VIEW_MODE)
read_db $partition_build/final.odb

# The constraints are read after the parasitics, as in sign-off, because the
# register whose clock arrival the port budgets count from is chosen as they
# are read. All three corners are loaded, so that it is the register nearest
# the mean at every corner, since one file serves them all.
read_partition_libraries {slow typical fast}
foreach corner {slow typical fast} {
  read_spef -corner $corner $partition_build/final.spef
}
set ::clock_tree_built 1
read_partition_sdc constraints/partition_$mode.sdc

write_sdc -no_timestamp $::env(VIEW_DIR)/fxm_partition_$mode.sdc
