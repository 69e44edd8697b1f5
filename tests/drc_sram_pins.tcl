set top_db_file [expr {[info exists ::env(DRC_TOP_DB)] ? $::env(DRC_TOP_DB) : "build/top/6_final.odb"}]
set partition_db_file [expr {[info exists ::env(DRC_PARTITION_DB)] ? $::env(DRC_PARTITION_DB) : "build/partition/final.odb"}]
set violations_file [expr {[info exists ::env(DRC_VIOLATIONS)] ? $::env(DRC_VIOLATIONS) : "build/signoff/fxm_top/drc/violations.txt"}]
set rule M4.W.3
set pin_layer M4
set tolerance 1 ;# database units

proc cannot_run {message} {
  puts "DRC SRAM PINS ERROR: $message"
  exit 2
}

foreach file [list $top_db_file $partition_db_file $violations_file] {
  if {![file readable $file]} {
    cannot_run "$file is missing or unreadable"
  }
}

# DATABASES
# The partition is read into a database of its own beside the top's, so that
# both stay open in one session.
if {[catch {read_db $top_db_file} message]} {
  cannot_run "$top_db_file: $message"
}
set top_block [ord::get_db_block]
set dbu [$top_block getDbUnitsPerMicron]

set partition_db [odb::dbDatabase_create]
if {[catch {odb::read_db $partition_db $partition_db_file} message]} {
  cannot_run "$partition_db_file: $message"
}
set partition_block [[$partition_db getChip] getBlock]
if {[$partition_block getDbUnitsPerMicron] != $dbu} {
  cannot_run "$partition_db_file has [$partition_block getDbUnitsPerMicron] units per micron, the top $dbu"
}

# SRAMS IN THE PARTITION
set srams {}
foreach inst [$partition_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![$inst isPlaced]} {
    cannot_run "[$inst getName] is not placed in $partition_db_file"
  }
  lappend srams $inst
}
if {[llength $srams] == 0} {
  cannot_run "$partition_db_file holds no macro"
}

# PARTITIONS IN THE TOP
set partition_name [$partition_block getName]
set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_name} {
    continue
  }
  if {![$inst isPlaced]} {
    cannot_run "[$inst getName] is not placed in $top_db_file"
  }
  lappend partitions $inst
}
if {[llength $partitions] == 0} {
  cannot_run "$top_db_file has no instance of $partition_name"
}

# PIN RECTANGLES IN THE TOP
# Each rectangle goes into every row of one micron that it spans with the
# tolerance, so that a marker is compared only with the pins of its own row.
# dbTransform's Rect overload does not resolve from Tcl, so two corners are
# transformed instead.
set pins {}
set rows [dict create]
foreach partition $partitions {
  foreach sram $srams {
    set transform [$sram getTransform]
    $transform concat [$partition getTransform]
    set owner [$partition getName]/[$sram getName]
    foreach mterm [[$sram getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $pin_layer} {
            continue
          }
          set lower [odb::new_Point [$box xMin] [$box yMin]]
          set upper [odb::new_Point [$box xMax] [$box yMax]]
          $transform apply $lower
          $transform apply $upper
          set x_min [expr {min([$lower x], [$upper x])}]
          set y_min [expr {min([$lower y], [$upper y])}]
          set x_max [expr {max([$lower x], [$upper x])}]
          set y_max [expr {max([$lower y], [$upper y])}]
          for {set row [expr {($y_min - $tolerance) / $dbu}]} {$row <= ($y_max + $tolerance) / $dbu} {incr row} {
            dict lappend rows $row [llength $pins]
          }
          lappend pins [list $x_min $y_min $x_max $y_max "$owner [$mterm getName]"]
        }
      }
    }
  }
}
puts "SRAM $pin_layer pins: [llength $pins] rectangles of [llength $srams] macros in each of [llength $partitions] partitions"

# MARKERS
set channel [open $violations_file]
set markers {}
set other_rules 0
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> marker_rule x1 y1 x2 y2]} {
    cannot_run "$violations_file line $line_number does not parse: $line"
  }
  foreach value [list $x1 $y1 $x2 $y2] {
    if {![string is double -strict $value]} {
      cannot_run "$violations_file line $line_number does not parse: $line"
    }
  }
  if {$marker_rule ne $rule} {
    incr other_rules
    continue
  }
  lappend markers [list $line \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
close $channel
puts "Markers: [llength $markers] of $rule judged, $other_rules of other rules left to the command"

if {[llength $markers] == 0} {
  puts "DRC SRAM PINS PASS: $violations_file holds no $rule marker"
  exit 0
}

# JUDGEMENT
# A marker counts as the abstract's own when it lies inside one pin
# rectangle, edges touching, within the tolerance.
set outside {}
set shown 0
foreach marker $markers {
  lassign $marker line x1 y1 x2 y2
  set found ""
  if {[dict exists $rows [expr {$y1 / $dbu}]]} {
    foreach index [dict get $rows [expr {$y1 / $dbu}]] {
      lassign [lindex $pins $index] pin_x1 pin_y1 pin_x2 pin_y2 name
      if {$x1 >= $pin_x1 - $tolerance && $y1 >= $pin_y1 - $tolerance &&
          $x2 <= $pin_x2 + $tolerance && $y2 <= $pin_y2 + $tolerance} {
        set found [format "%s (%.3f %.3f %.3f %.3f)" $name \
          [expr {double($pin_x1) / $dbu}] [expr {double($pin_y1) / $dbu}] \
          [expr {double($pin_x2) / $dbu}] [expr {double($pin_y2) / $dbu}]]
        break
      }
    }
  }
  if {$found eq ""} {
    lappend outside $line
  } elseif {$shown < 5} {
    puts "on pin: $line in $found"
    incr shown
  }
}

if {[llength $outside] > 0} {
  foreach line [lrange $outside 0 4] {
    puts "off pins: $line"
  }
  puts "DRC SRAM PINS FAIL: [llength $outside] of [llength $markers] $rule markers lie on no SRAM $pin_layer pin"
  exit 1
}
puts "DRC SRAM PINS PASS: all [llength $markers] $rule markers lie on SRAM $pin_layer pins ([llength $pins] rectangles)"
