# ROTATED BANK
# Turns the upper interleaver bank from MY to R0, so that its pins face west.
# The floorplan check must reject the result.
set input [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/partition/placed.odb"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : $input}]

read_db $input
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_ilv_bank1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $output
