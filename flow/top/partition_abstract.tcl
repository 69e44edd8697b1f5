set partition_db $::env(PARTITION_DB)
read_db $partition_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# The outline, the signal pins and the M6 supply pins are final once the
# partition's grid is built, so the top is floorplanned on them long before
# the partition's own abstract exists. Every layer the partition routes on is
# blocked, as in the abstract written from its routed database.
if {[$block findBTerm VDD] eq "NULL" || [$block findBTerm VSS] eq "NULL"} {
  error "$partition_db has no supply pins yet"
}
set width [um [$die dx]]
set height [um [$die dy]]

set lef [open $::env(VIEW_DIR)/fxm_partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO fxm_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN fxm_partition 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

set pin_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$name in {clk clk_ring}} {
    set use CLOCK
  }
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n    PORT"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "pin $name of the partition is not placed"
  }
  puts $lef "    END\n  END $name"
  incr pin_count
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
puts $lef "  END\nEND fxm_partition\n\nEND LIBRARY"
close $lef
puts "Abstract of fxm_partition from $partition_db: $width x $height um, $pin_count pins"
