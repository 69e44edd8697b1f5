# The core clock's registers on port paths, by their clock pins
proc port_registers {} {
  set inputs [get_ports {cli*_data[*] cli*_valid}]
  set outputs [get_ports {cli*_ready lane*_data[*] lane*_start lane_mode[*]}]
  set registers {}
  foreach pin [concat [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] \
                 [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {[get_property $clock_pin name] eq "CLK" && [string is double -strict $arrival] && abs($arrival) < 1e5} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $registers]
}
