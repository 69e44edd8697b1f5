set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/top/2_floorplan.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_db $floorplan_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# PARTITION COLUMN
# Eight partitions in one column, u_part0 at the south, unrotated, with
# channels of at most 10 um.
set previous_top ""
set column_x ""
for {set part 0} {$part < 8} {incr part} {
  set inst [$block findInst u_part$part]
  if {$inst eq "NULL"} {
    fail "u_part$part is missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "u_part$part is [$inst getOrient], expected R0"
  }
  if {$column_x eq ""} {
    set column_x [$box xMin]
  } elseif {[$box xMin] != $column_x} {
    fail "u_part$part is out of the column by [um [expr {[$box xMin] - $column_x}]] um"
  }
  if {$previous_top ne ""} {
    set channel [um [expr {[$box yMin] - $previous_top}]]
    puts [format "Channel below u_part%d: %.2f um" $part $channel]
    if {$channel < 0.0 || $channel > 10.0} {
      fail [format "channel below u_part%d is %.2f um, expected 0 to 10" $part $channel]
    }
  }
  set previous_top [$box yMax]
}

# MARGINS
set first [[$block findInst u_part0] getBBox]
set west [um [expr {[$first xMin] - [$die xMin]}]]
set east [um [expr {[$die xMax] - [$first xMax]}]]
puts [format "West margin %.2f um, east strip %.2f um" $west $east]
if {$west < 14.0} {
  fail [format "west margin %.2f um is under 14 um" $west]
}
if {$east < 14.0} {
  fail [format "east strip %.2f um is under 14 um" $east]
}

# PIN SIDES
# Clients west, lanes east, ring and scan north or south.
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getBBox] eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  set side [side_of $bterm]
  set expected ""
  if {[string match cli* $name]} {
    set expected {west}
  } elseif {[string match lane* $name]} {
    set expected {east}
  } elseif {[string match ring_* $name] || [string match scan_* $name] || $name eq "test_mode"} {
    set expected {north south}
  }
  if {$expected ne "" && $side ni $expected} {
    fail "port $name is on the $side edge, expected [join $expected { or }]"
  }
  incr counted
}
puts "Pins checked: $counted"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[$block getMaxRoutingLayer] <= 0} {
  set top_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
}
puts "Top signal layer: $top_layer"
if {$top_layer ni {M2 M3 M4 M5 M6 M7}} {
  fail "signals may route on $top_layer, above M7"
}

if {[llength $failures] > 0} {
  puts "TOP FLOORPLAN CHECK FAILED: [llength $failures] failures"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
