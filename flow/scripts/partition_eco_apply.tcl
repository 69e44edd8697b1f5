source flow/scripts/partition_common.tcl

read_db $partition_build/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
# Names keep their escapes, so each line is split, not read as a list.
set file [open $partition_build/eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap $line names no cell of the routed partition"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "ECO: $count threshold swaps applied"

write_db $partition_build/eco.odb
