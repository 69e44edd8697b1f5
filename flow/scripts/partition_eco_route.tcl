source flow/scripts/partition_common.tcl

# A marker between a new wire and a held one can stay to the end of the
# router's passes, since the held wire may not move. Both nets then lose their
# wires and are routed again, with the rest held, in a session of its own,
# since a second route in one session stops (DRT-0053). Three sessions at most.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
read_db $partition_build/[expr {$round == 1 ? "eco_placed.odb" : "eco_reroute.odb"}]
set_routing_layers -signal $partition_signal_layers -clock $partition_clock_layers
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
puts "ECO round $round: [llength $changed_nets] changed nets to route"

# HELD WIRING
source flow/scripts/held_wiring.tcl
lassign [hold_wiring [window_of $changed_nets]] held hidden

# DETAILED ROUTE
set report $partition_build/logs/eco_route_drc_$round.rpt
detailed_route \
  -output_drc $report \
  -output_maze $partition_build/logs/eco_route_maze.log \
  -no_pin_access \
  -verbose 1
set file [open $report]
set text [read $file]
close $file
set violations [regexp -all {violation type} $text]
if {$violations && $round < 3} {
  set culprits [lsort -unique [regexp -all -inline {net:\S+} $text]]
  check_hidden_wires $changed_nets $hidden
  return_held_wiring $held $hidden
  foreach culprit $culprits {
    set net [$block findNet [string range $culprit 4 end]]
    if {$net eq "NULL"} {
      error "ECO round $round: no net [string range $culprit 4 end] in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $partition_build/eco_reroute.odb
  puts "ECO round $round: $violations violations, [llength $culprits] nets routed again"
  set ::env(ECO_ROUTE_ROUND) [expr {$round + 1}]
  exec openroad -no_init -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
  exit
}
if {$violations} {
  error "the ECO routes end with $violations violations"
}

# HIDDEN WIRES AND HELD WIRING RETURNED
check_hidden_wires $changed_nets $hidden
return_held_wiring $held $hidden

# ROUTE CHECKS
if {[check_antennas -report_file $partition_build/logs/eco_antennas.rpt] > 0} {
  error "antenna violations after the ECO"
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed after the ECO"
}
global_connect
report_design_area

write_db $partition_build/eco.odb

# ROUTED RESULT
# Extraction drops the router's patches, so it follows the database.
set ::clock_tree_built 1
read_partition_libraries {slow typical fast}
read_partition_sdc constraints/partition_flow.sdc
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $partition_build/eco_routed.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $partition_build/eco_routed.spef
}
report_partition_timing eco_routed
foreach corner {slow typical fast} {
  report_check_types -max_slew -scenes $corner -max_count 10 -no_line_splits -digits 1
}

# Slews on the edited nets, found by the names in the edit list
set nets {}
set file [open $partition_build/eco_layout.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    resize {
      set pins [get_pins -quiet [lindex $fields 1]/Y]
      if {[llength $pins]} {
        lappend nets {*}[get_nets -of_objects $pins]
      }
    }
    buffer {
      lappend nets {*}[get_nets -quiet [list [lindex $fields 5] [lindex $fields 1]_net]]
    }
    retap {
      lappend nets {*}[get_nets -quiet [lindex $fields 3]]
    }
  }
}
close $file
foreach net $nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    report_slews $pin
  }
}
