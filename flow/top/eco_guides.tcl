source flow/top/top_common.tcl

source flow/top/global_route_layers.tcl
read_db $top_build/$::env(ECO_FROM).odb
set_global_route_layers
set block [ord::get_db_block]

# CHANGED NETS
# The ECO sessions' lists, or the nets that a held route left shorted
set changed {}
foreach file [glob $top_build/eco/$::env(ECO_NETS)] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
  }
  close $channel
}

# EDGE STRIPS
# The leftover round routes its nets with extra strips beside the partitions,
# which the route session takes out again.
if {[info exists ::env(ECO_EDGE_STRIPS)]} {
  set strips [add_edge_strips $::env(ECO_EDGE_STRIPS)]
  puts "ECO route: [llength $strips] edge strips on $::env(ECO_EDGE_STRIPS)"
}

# GLOBAL ROUTE
# The global router takes a net as changed when one of its pins is connected
# again, so every listed net loses its wires and one pin is connected anew.
# The other nets keep their wires and guides.
global_route -start_incremental

# A net that an ECO session added has no guides, and the incremental router
# passes over it even when a pin is connected again (6,547 nets in T13). Such
# a net is made again inside the incremental window, under its own name.
proc remake_net {net} {
  global block
  set name [$net getName]
  set type [$net getSigType]
  set pins [concat [$net getITerms] [$net getBTerms]]
  set fresh [odb::dbNet_create $block ${name}_remade]
  foreach pin $pins {
    $pin disconnect
    $pin connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setSigType $type
}

set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]]} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    remake_net $net
  }
  incr rerouted
}
puts "ECO route: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $top_build/logs/congestion_eco.rpt

# Every changed net must have guides now
set unguided 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![llength [$net getGuides]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  error "ECO route: $unguided changed nets have no guides"
}

# PIN ACCESS
# Swapped and new cells keep stale access points, on which the detailed router
# stopped (DRT-1231) or crashed on the partition. All are cleared and worked
# out again while every net is an ordinary one.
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

write_db $top_build/$::env(ECO_TO).odb
