# DATABASES
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(PARTITION_DB)
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_GRID_DB)

set partition_block [[$partition_db getChip] getBlock]
set top_block [[$top_db getChip] getBlock]
set partition_dbu [$partition_block getDbUnitsPerMicron]
set top_dbu [$top_block getDbUnitsPerMicron]

set instance [$top_block findInst u_part0]
if {$instance eq "NULL"} {
  error "the top's grid has no u_part0"
}
if {[$instance getOrient] ne "R0"} {
  error "u_part0 is [$instance getOrient], expected R0"
}
set origin_x [expr {[[$instance getBBox] xMin] / double($top_dbu)}]
set origin_y [expr {[[$instance getBBox] yMin] / double($top_dbu)}]
set partition_die [$partition_block getDieArea]
set partition_width [expr {[$partition_die dx] / double($partition_dbu)}]
set partition_height [expr {[$partition_die dy] / double($partition_dbu)}]

proc layer_boxes {block net_name layer_name dbu} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

# FEED POINTS
# The partition's own drop is measured from the vias where the top's M7 straps
# land on its M6 supply pins, so that the two levels' drops meet there. The
# straps are read relative to u_part0, and every partition copy sits at the
# same x.
set output [open $::env(SOURCES_OUTPUT) w]
puts $output "# Written by flow/power/partition_sources.tcl (make power-sources); do not edit."
puts $output "\[power.sources\]"
foreach net {VDD VSS} {
  set columns {}
  foreach box [layer_boxes $top_block $net M7 $top_dbu] {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2 - $origin_x}]
    if {$y1 > $origin_y && $y0 < $origin_y + $partition_height && $x > 0 && $x < $partition_width} {
      lappend columns $x
    }
  }
  set columns [lsort -real -unique $columns]

  set points {}
  foreach box [layer_boxes $partition_block $net M6 $partition_dbu] {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach x $columns {
      if {$x > $x0 && $x < $x1} {
        lappend points [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $columns] == 0 || [llength $points] == 0} {
    error "$net: no M7 strap of the top crosses an M6 pin of the partition"
  }
  puts "$net: [llength $columns] M7 straps, [llength $points] feed points"
  puts $output "$net = \[\n  [join $points ",\n  "],\n\]"
}
close $output
