# Deliberate fault for make check-negative-top: the wire from the top's clock driver to every clock load inside u_part3 is given 400 ps, so hold fails on the paths from the top and from u_part2 into u_part3.
set top_net [get_nets -of_objects [get_pins u_part3/clk]]
set driver [get_pins -of_objects $top_net -filter "direction == output"]
if {[llength $driver] != 1} {
  error "u_part3/clk has [llength $driver] drivers at the top"
}
set loads {}
foreach pin [get_pins -of_objects [get_nets u_part3/clk] -filter "direction == input"] {
  if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
    lappend loads $pin
  }
}
if {[llength $loads] == 0} {
  error "no clock load inside u_part3"
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 400
}
puts "Fault: [llength $loads] clock loads in u_part3 400 ps after [get_full_name $driver]"
