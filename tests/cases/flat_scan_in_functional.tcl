# Deliberate fault for make check-negative-top: the D pin of the flop at the head of chain 1 in u_part6 is moved onto the partition's scan_in[1] net, so that a functional path runs through a pin whose scan paths the flat run sets false.
set scan_in [get_pins {u_part6/scan_in[1]}]
set ends [find_timing_paths -through $scan_in -path_delay max]
if {[llength $ends] != 1} {
  error "u_part6/scan_in\[1\] reaches [llength $ends] endpoints"
}
set head [get_cells -of_objects [[lindex $ends 0] pin]]
set data [get_pins -of_objects $head -filter "lib_pin_name == D"]
set inner [get_nets {u_part6/scan_in[1]}]
disconnect_pin [get_nets -of_objects $data] $data
if {![connect_pin $inner $data]} {
  error "[get_full_name $data] could not be connected to [get_full_name $inner]"
}
puts "Fault: [get_full_name $data] moved onto [get_full_name $inner]"
