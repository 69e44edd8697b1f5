source flow/scripts/partition_common.tcl

read_db $partition_build/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fxm_partition.lef
