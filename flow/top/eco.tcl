source flow/top/top_common.tcl

# One mode and one corner a session, on the wires extracted from the routed
# top. With both corners loaded, the port delays that count from the mean
# clock arrival came out up to 26 ps off sign-off's at the fast corner. Every
# session lists the nets whose pins it changed or moved, and eco_route.tcl
# routes them again.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set step $::env(ECO_STEP)
set fixes [expr {[info exists ::env(ECO_FIXES)] ? $::env(ECO_FIXES) : 0}]
set ::clock_tree_built 1
read_db $top_build/$::env(ECO_FROM).odb
read_top_libraries $corner
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# Sign-off times the top with on-chip variation, where the common part of the
# launch and capture clocks earns its derate back, so the ECO does the same.
# The placement estimate comes first and the SPEF over it: read alone, the
# SPEF left every net that the repairs added or changed without wires
# (EST-0027), and T13's first round put BUFx2 and BUFx3 on nets of up to
# 180 um. On the routed partition (M1's route and extraction, repair_design
# at a 40 ps slew limit), the SPEF alone left 14,189 drivers without
# parasitics after the repair, the estimate first none beyond the 114 that
# had none before, while untouched nets kept their extracted capacitance.
# Nets added by earlier sessions, which are not in the SPEF, get the
# estimate too.
# The dividers in flat names are escaped for the SPEF reader, as in final.tcl,
# and restored before the database is written.
proc escape_names {from to} {
  global block
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $from $name] >= 0} {
      $object rename [string map [list $from $to] $name]
    }
  }
}

# The SDC is read after the parasitics, because the input and output delays
# count from the register nearest the mean clock arrival, which the SDC
# chooses when it is read. Read before them in T13's first round, it chose a
# register 36 ps earlier than sign-off's, and the port paths read 38 ps better
# than in sign-off (-4.2 against -42.5 ps on cli5_valid, final layout).
sta::set_analysis_type_cmd on_chip_variation
set_top_layers
estimate_parasitics -placement
escape_names / \\/
read_spef $top_build/eco/$::env(ECO_SPEF)
read_top_sdc constraints/top_$mode.sdc

proc report_eco {label} {
  global step
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0
    foreach end $ends {
      set worst [expr {min($worst, [$end slack])}]
    }
    puts [format "ECO %s %s %s: %d endpoints below 0, worst %.1f ps" \
      $step $label [dict get {max setup min hold} $side] [llength $ends] [expr {$worst * 1e12}]]
  }
}

# LAYOUT STATE
# Cells by master and place, nets by their pins, so that the nets to route
# again can be found after the edits. A swap to another threshold flavour
# keeps the pins, so it needs no new wires.
proc layout_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc changed_nets {before} {
  global block
  lassign $before cells nets
  lassign [layout_state] cells_now nets_now
  set changed {}
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name state} $cells_now {
    if {[dict exists $cells $name] && [dict get $cells $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

set before [layout_state]
report_eco before

if {$fixes eq "first"} {
  source flow/top/eco_fixes.tcl
} elseif {$fixes eq "last"} {
  source flow/top/eco_last_fixes.tcl
  # Its swaps are made in the database, past the estimator, whose next repair
  # then stopped with EST-0104 (inconsistent parasitics state, M1). The
  # estimate is made again and the SPEF read over it: a swap keeps the pins,
  # so every net still matches its extracted wires.
  estimate_parasitics -placement
  read_spef $top_build/eco/$::env(ECO_SPEF)
}

# TIMING REPAIR
# Setup is repaired at the slow corner of the functional mode, first and again
# last in the first round, after the hold buffers of the other sessions, which
# it must not take out there. The last round's setup session comes before its
# hold sessions, so it may take out buffers, hold buffers on the client valid
# inputs among them.
if {$mode eq "func" && $corner eq "slow"} {
  set keep [expr {$fixes eq "last" ? {} : {-skip_buffer_removal}}]
  repair_timing -setup -setup_margin 5 -skip_crit_vt_swap {*}$keep -verbose
}
hold_repair 18

# LEGALIZATION
# Only new and resized cells move. The rest are locked, and get their status
# back afterwards.
lassign $before cells_before
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq
      [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] && [$inst isPlaced]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
global_connect

report_eco after
report_top_timing $step

# CHANGED NETS
set changed [changed_nets $before]
escape_names \\/ /
set file [open $top_build/eco/changed_$step.txt w]
foreach name $changed {
  puts $file [string map {\\/ /} $name]
}
close $file
puts "ECO $step: [llength $changed] nets to route again"

write_db $top_build/$::env(ECO_TO).odb
