source flow/top/top_common.tcl

# LAST SWAPS ON THE ROUTED TOP
# The last round's route can leave a setup miss that its sessions, on the
# wires before that route, did not see: M1 ended at -8.2 ps in func at SS on
# cli2_valid into u_part2, behind seven hold buffers, with +16 ps of hold at
# FF. Swapping a cell to the SLVT flavour keeps its pins and wires, so the
# routed database stays valid and needs no new route.
#
# SWAP_STEP=choose (func, slow): each endpoint under the setup target has the
# buffers of its worst path moved to SLVT one at a time, from the endpoint
# back, until it reaches the target. SWAP_STEP=check (SWAP_MODE, SWAP_CORNER):
# reads the result and fails on any setup or hold miss. One mode and one
# corner a session, as in eco.tcl, and the SPEF read before the SDC.
set step $::env(SWAP_STEP)
set mode $::env(SWAP_MODE)
set corner $::env(SWAP_CORNER)
set ::clock_tree_built 1
# SWAP_FROM names another database to check, so that the check can be seen
# to fail on the unswapped one.
set from [expr {$step eq "choose" ? "5_eco_last" : "5_swap"}]
if {[info exists ::env(SWAP_FROM)]} {
  set from $::env(SWAP_FROM)
}
read_db $top_build/$from.odb
read_top_libraries $corner
set block [ord::get_db_block]
set db [ord::get_db]

proc escape_names {from to} {
  global block
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $from $name] >= 0} {
      $object rename [string map [list $from $to] $name]
    }
  }
}

# A swapped cell loses the annotation of its pins, so the SPEF is read again
# after each swap.
proc annotate {} {
  global top_build
  read_spef $top_build/eco/last.spef
}

sta::set_analysis_type_cmd on_chip_variation
set_top_layers
escape_names / \\/
annotate
read_top_sdc constraints/top_$mode.sdc

proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst 1
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  return [list [llength $ends] [expr {$worst * 1e12}]]
}

proc report_swap {label} {
  global mode corner
  foreach side {max min} {
    lassign [worst $side] count value
    puts [format "SWAP %s %s %s %s: %d endpoints below 0, worst %.1f ps" \
      $label $mode $corner [dict get {max setup min hold} $side] $count $value]
  }
}

if {$step eq "check"} {
  report_swap check
  foreach side {max min} {
    lassign [worst $side] count value
    if {$count} {
      error [format "SWAP check %s %s: %d %s endpoints below 0, worst %.1f ps" \
        $mode $corner $count [dict get {max setup min hold} $side] $value]
    }
  }
  exit
}

if {$mode ne "func" || $corner ne "slow"} {
  error "SWAP choose runs in func at the slow corner"
}
report_swap before

# The buffers of a path, from the endpoint back to the launching register,
# collected before any slack is asked for, since that invalidates the path.
proc path_buffers {path_end} {
  set buffers {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|ICG)} $master]} {
      break
    }
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R)$} $master]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Tcl commands and pin properties take and give times in ps, the SDC's unit.
# A partition's input pin gets a higher target, because flat timing read
# 14.4 ps less than the partition's timing view at the enable of u_part6's
# client data clock gate (M6: -2.7 ps flat against +11.7 ps here).
set target 10
set partition_target 25
set swaps {}
set ends 0
set work {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $partition_target] {
  set endpoint [get_full_name [[$path_end path] pin]]
  set end_target [expr {[regexp {^u_part[0-9]+/[^/]+$} $endpoint] ? $partition_target : $target}]
  set buffers [path_buffers $path_end]
  if {[$path_end slack] * 1e12 < $end_target} {
    lappend work $endpoint $end_target $buffers
    incr ends
  }
}
foreach {endpoint end_target buffers} $work {
  foreach inst $buffers {
    set slack [get_property [get_pins $endpoint] slack_max]
    if {$slack >= $end_target} {
      break
    }
    set master [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set faster [$db findMaster $master]
    if {$faster eq "NULL"} {
      error "SWAP: no $master"
    }
    $inst swapMaster $faster
    annotate
    dict set swaps [$inst getName] $master
    puts [format "SWAP %s to %s for %s at %.1f ps" [$inst getName] $master $endpoint $slack]
  }
  set slack [get_property [get_pins $endpoint] slack_max]
  puts [format "SWAP %s now %.1f ps" $endpoint $slack]
}
report_swap after
puts "SWAP: $ends endpoints under $target ps ($partition_target ps at partition pins), [dict size $swaps] cells swapped"

escape_names \\/ /
set file [open $top_build/eco/swaps.txt w]
dict for {name master} $swaps {
  puts $file "[string map {\\/ /} $name] $master"
}
close $file
write_db $top_build/5_swap.odb
