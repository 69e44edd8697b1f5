# Deliberate fault for the top floorplan check: u_part7 moved 5 um north, so
# the channel below it is over 10 um.
read_db $::env(FAULT_INPUT)
set inst [[ord::get_db_block] findInst u_part7]
set location [$inst getLocation]
set step [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $step}]
write_db $::env(FAULT_OUTPUT)
