source flow/scripts/partition_common.tcl

read_db $partition_build/route.odb
set_routing_layers -signal $partition_signal_layers -clock $partition_clock_layers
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

# LAYOUT EDITS
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set changed_cells {}
set changed_nets {}
set file [open $partition_build/eco_layout.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    resize {
      lassign $fields kind name master_name
      set inst [$block findInst $name]
      set master [$db findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO edit $line names no cell of the routed partition"
      }
      $inst swapMaster $master
      dict set changed_cells $name $inst
    }
    buffer {
      lassign $fields kind name master_name x y net_name
      set net [$block findNet $net_name]
      set master [$db findMaster $master_name]
      if {$net eq "NULL" || $master eq "NULL"} {
        error "ECO edit $line names no net or master of the routed partition"
      }
      set loads {}
      foreach load [lrange $fields 6 end] {
        regexp {^(.*):([^:]+)$} $load -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst findITerm $pin_name] getNet] ne $net} {
          error "ECO edit $line names a load that is not on $net_name"
        }
        lappend loads [$inst findITerm $pin_name]
      }
      set buffer [odb::dbInst_create $block $master $name]
      set buffer_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set changed_cells $name $buffer
    }
    retap {
      lassign $fields kind name pin_name net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO edit $line names no cell or net of the routed partition"
      }
      set iterm [$inst findITerm $pin_name]
      dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
      dict set changed_nets $net_name $net
      $iterm disconnect
      $iterm connect $net
    }
    default {
      error "unread ECO edit: $line"
    }
  }
}
close $file
puts "ECO: [dict size $changed_cells] cells resized or added, [dict size $changed_nets] clock nets changed"

# LEGALIZATION
# Only the new and resized cells may move, so every other cell is locked
# while the placer runs and then given its own status back.
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst isPlaced]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# REROUTE
# Every net on a changed cell loses its wires, with the nets whose pins
# changed, and the global router gives those new guides.
dict for {name inst} $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach net [dict values $changed_nets] {
  destroy_wire $net
}
puts "ECO: [dict size $changed_nets] nets rerouted"
global_route -end_incremental -congestion_report_file $partition_build/logs/congestion_eco.rpt

# PIN ACCESS
# Swapped and new cells keep stale access points, and the detailed router
# then stops with a segmentation fault when it writes its own back. All are
# cleared and worked out again here, while every net is an ordinary one, and
# the router takes them as they are. This follows the global route, which
# would otherwise take every net for changed.
set slots 0
set masters {}
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
foreach master [dict values $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < $slots} {incr slot} {
        $mpin clearPinAccess $slot
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
pin_access

# The detailed router runs in a session of its own, to leave it the memory.
write_db $partition_build/eco_placed.odb
