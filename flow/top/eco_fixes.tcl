# PORT REGISTERS
# Sign-off holds the core clock's registers on port paths within 44.4 ps of
# their mean clock arrival at every corner. Those more than 30 ps early at the
# slow corner get a clock buffer of their own, shared by the registers of one
# leaf. The ring clock's allow 500 ps and pass.
source flow/top/port_registers.tcl

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set port_early 30
for {set round 1} {$round <= 2} {incr round} {
  set registers [port_registers]
  set arrivals [lmap pin $registers {clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set leaves {}
  set leaf_nets {}
  foreach pin $registers arrival $arrivals {
    if {$arrival < $mean - $port_early} {
      set net [get_nets -of_objects $pin]
      dict lappend leaves [get_full_name $net] $pin
      dict set leaf_nets [get_full_name $net] $net
    }
  }
  puts [format "ECO port registers round %d: %d registers, mean %.1f ps, %d leaves early" \
    $round [llength $registers] $mean [dict size $leaves]]
  if {![dict size $leaves]} {
    break
  }
  dict for {net pins} $leaves {
    set xs [lmap pin $pins {lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0}]
    set ys [lmap pin $pins {lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1}]
    set x [to_um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [to_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set name port_delay_${round}_[incr ::port_delays]
    puts "ECO port delay $name on $net for [llength $pins] registers"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [dict get $leaf_nets $net] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
}

# TEST CLOCK
# The test clock's port buffer drives the test-clock registers and the clock
# muxes across the control block, and their clock pins saw 69.5 ps of slew at
# the typical corner against 60 ps. The registers get a buffer of their own.
set test_clock_net [get_nets -of_objects [get_pins u_test_clocks/u_shift_select/CLK]]
set test_clock_registers {}
foreach pin [get_pins -of_objects $test_clock_net] {
  if {[get_property $pin name] eq "CLK"} {
    lappend test_clock_registers $pin
  }
}
set xs [lmap pin $test_clock_registers {lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0}]
set ys [lmap pin $test_clock_registers {lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $test_clock_net -load_pins $test_clock_registers \
  -location [list [to_um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
                  [to_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]] \
  -buffer_name test_clock_registers -net_name test_clock_registers_net
puts "ECO test clock: [llength $test_clock_registers] registers behind test_clock_registers"

# TIE CELLS
# A constant pin more than 20 um from its tie cell gets a tie cell of its own
# beside it. The reset stages' RESETN pins were tied from mid-height, up to
# 450 um away, with slews of up to 806 ps.
set tie_distance [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] - tie_x tie_y
    foreach load [$net getITerms] {
      if {$load eq $output} {
        continue
      }
      lassign [$load getAvgXY] - x y
      if {abs($x - $tie_x) + abs($y - $tie_y) <= $tie_distance} {
        continue
      }
      set name tie_eco_[incr ties]
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_net]
      $load disconnect
      $load connect $tie_net
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    }
  }
}
puts "ECO tie cells: $ties added"

# ELECTRICAL REPAIR
# On extracted wires, with 5% of margin on slew, and with test_mode and the
# scan enable free as in the flow.
set held [get_ports {test_mode scan_en}]
unset_case_analysis $held
repair_design -slew_margin 5 -verbose
set_case_analysis 0 $held
