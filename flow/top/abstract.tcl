source flow/top/top_common.tcl

read_db $top_build/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fxm_top.lef
