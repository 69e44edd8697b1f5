source flow/top/top_common.tcl

read_db $top_build/$::env(ECO_FROM).odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# NETS TO ROUTE
# The changed nets are the signal nets that have pins to join and no wires.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed_nets $net
  }
}
puts "ECO route: [llength $changed_nets] changed nets to route"

# HELD WIRING
source flow/scripts/held_wiring.tcl
lassign [hold_wiring [window_of $changed_nets]] held hidden

# DETAILED ROUTE
# Jumpers for antennas are routed in the same held state. The first round
# stops after the router's seventh pass (the count starts at 0). In T13 it
# went 1,268 -> 178 -> 124 -> 82 -> 80 -> 80 -> 74 violations, all M2 shorts
# between an ECO net and a held wire at the end, and its pass of stubborn
# tiles took 18 minutes and 41 GB. The nets of each violation, held ones
# too, are routed again in the second round, which ended clean after six.
set route_options [list \
  -output_drc $top_build/logs/route_eco_drc.rpt \
  -output_maze $top_build/logs/route_eco_maze.log \
  -no_pin_access \
  -droute_end_iter [expr {$::env(ECO_LAST) ? 16 : 6}] \
  -verbose 1]
detailed_route {*}$route_options
set repair_rounds 0
while {[check_antennas -report_file $top_build/logs/antennas_eco.rpt] > 0 && $repair_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  incr repair_rounds
}

# SHORTS WITH HELD WIRES
# A held wire can lie where a new cell's pin must be reached, and the router
# may not move it (two M2 shorts in T13). The nets of every violation are
# listed, and unless this is the last round, they get new guides and a held
# route of their own in the next sessions. Released in this session, the
# router stopped (DRT-0053), since it keeps the nets it first read.
set file [open $top_build/logs/route_eco_drc.rpt]
set report [read $file]
close $file
set violations [regexp -all {violation type} $report]
set shorted [lsort -unique [lmap source [regexp -all -inline {net:[^ \n]+} $report] {string range $source 4 end}]]
if {$violations && $::env(ECO_LAST)} {
  error "the ECO routes end with $violations violations"
}
set file [open $top_build/eco/shorted.txt w]
foreach name $shorted {
  puts $file $name
}
close $file
puts "ECO route: $violations violations, [llength $shorted] nets to route again"

# EDGE STRIPS REMOVED
if {[info exists ::env(ECO_EDGE_STRIPS)]} {
  set strip_layers [lmap name $::env(ECO_EDGE_STRIPS) {[ord::get_db_tech] findLayer $name}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] in $strip_layers} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "ECO route: $removed edge strips on $::env(ECO_EDGE_STRIPS) taken out"
}

# HIDDEN WIRES AND HELD WIRING RETURNED
check_hidden_wires $changed_nets $hidden
return_held_wiring $held $hidden

# ROUTE CHECKS
if {[check_antennas -report_file $top_build/logs/antennas_eco.rpt] > 0} {
  error "antenna violations after the ECO"
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed after the ECO"
}
global_connect
report_design_area

write_db $top_build/$::env(ECO_TO).odb
