# Deliberate fault for make check-negative-top: the wire from the top's driver to u_part3/clk_ring is given 150 ps, so that its ring tree starts 150 ps after its core tree in shift.
set pin [get_pins u_part3/clk_ring]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "u_part3/clk_ring has [llength $driver] drivers at the top"
}
set_assigned_delay -net -from $driver -to $pin 150
puts "Fault: u_part3/clk_ring 150 ps after [get_full_name $driver]"
