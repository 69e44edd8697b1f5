source flow/scripts/partition_common.tcl

load_partition scan
check_partition_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scripts/partition_stitch.tcl

write_db $partition_build/global_place.odb
