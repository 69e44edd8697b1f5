source flow/top/top_common.tcl

read_db $top_build/$::env(ECO_EXTRACT_FROM).odb

# PARASITICS
# Extracted once from the routed top for the first round's sessions, and
# again from its result for the last round's.
file mkdir $top_build/eco
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/eco/$::env(ECO_SPEF)
