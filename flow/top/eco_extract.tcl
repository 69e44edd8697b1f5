source flow/top/top_common.tcl

read_db $top_build/5_route.odb

# PARASITICS
# Extracted once from the routed top, for every session of the ECO.
file mkdir $top_build/eco
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/eco/route.spef
