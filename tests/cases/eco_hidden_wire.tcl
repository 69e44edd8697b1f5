# HIDDEN WIRE ON A NEW ROUTE
# Runs the ECO route's spacing guard on the routed ECO database, with one
# hidden net given a shape that lies on the new buffer's output wire. The
# guard must stop. The same shape moved 5 um off must pass.
set input [expr {[info exists ::env(FAULT_INPUT)] ? $::env(FAULT_INPUT) : "build/partition/eco.odb"}]
read_db $input
set block [ord::get_db_block]

source flow/scripts/held_wiring.tcl

set changed_nets [list [$block findNet eco_slew_buffer_0_net]]
set box [lindex [wire_boxes [[lindex $changed_nets 0] getWire]] 0]
set other [$block findNet u_interleaver/net2734]

set hidden [dict create $other [list NULL {} [list [lrange $box 0 4]]]]
if {![catch {check_hidden_wires $changed_nets $hidden} message]} {
  error "the guard passed a hidden shape on a new wire"
}
puts "guard stopped: $message"

lassign [lrange $box 1 4] x1 y1 x2 y2
set hidden [dict create $other [list NULL {} [list [list [lindex $box 0] \
  [expr {$x1 + 5000}] [expr {$y1 + 5000}] [expr {$x2 + 5000}] [expr {$y2 + 5000}]]]]]
check_hidden_wires $changed_nets $hidden
puts "guard passed the shape 5 um off"
