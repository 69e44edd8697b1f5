source flow/scripts/partition_common.tcl

load_partition global_place

# PORT BUFFERS
# Each port gets a buffer of its own, so that a port drives or loads one cell
# and hold repair can delay an input ahead of its registers.
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED TIMING
estimate_parasitics -placement
check_partition_constraints
report_partition_timing placed

write_db $partition_build/placed.odb
