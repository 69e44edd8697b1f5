source flow/top/top_common.tcl

read_db $top_build/$::env(ECO_FROM).odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CHANGED NETS
set changed {}
foreach file [glob $top_build/eco/changed_*.txt] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
  }
  close $channel
}

# GLOBAL ROUTE
# The global router takes a net as changed when one of its pins is connected
# again, so every listed net loses its wires and one pin is connected anew.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "ECO route: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $top_build/logs/congestion_eco.rpt

# DETAILED ROUTE
set route_options [list \
  -output_drc $top_build/logs/route_eco_drc.rpt \
  -output_maze $top_build/logs/route_eco_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
set repair_rounds 0
while {[check_antennas -report_file $top_build/logs/antennas_eco.rpt] > 0 && $repair_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  incr repair_rounds
}

# ROUTE CHECKS
if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

write_db $top_build/5_eco.odb
