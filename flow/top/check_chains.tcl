set chain_db [expr {[info exists ::env(CHAIN_DB)] ? $::env(CHAIN_DB) : "build/top/3_place.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_db $chain_db
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The clock tree of a scan cell, found back through the tree's buffers to the
# mux that drives it, or to a copy of the mux that the tree builder made.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "unclocked"
    }
    set name [$driver getName]
    if {[string match *u_test_clocks/u_top_clk_mux/* $name]} {
      return core
    }
    if {[string match *u_test_clocks/u_top_ring_mux/* $name]} {
      return ring
    }
    if {![is_repeater $driver]} {
      return $name
    }
    set net [[$driver findITerm A] getNet]
  }
  return "unresolved"
}

# The next element of a chain: a scan flop's SI, a lockup latch's D or the
# chain's scan_out, passing through repeaters.
proc next_elements {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# CHAINS 16 TO 23
set on_chain [dict create]
set lengths {}
for {set chain 16} {$chain < 24} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set launching ""
  set latch_tree ""
  set last_kind ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set successors [next_elements $net]
    if {[llength $successors] != 1} {
      set names {}
      foreach successor [lrange $successors 0 3] {
        lassign $successor kind target
        lappend names [expr {$kind eq "port" ? $target : [$target getName]}]
      }
      fail "chain $chain has [llength $successors] successors after $flops flops: [join $names {, }]"
      break
    }
    lassign [lindex $successors 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $target"
      } elseif {$last_kind ne "latch"} {
        fail "chain $chain does not end in a lockup latch"
      }
      set ended 1
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain reaches $name a second time"
      break
    }
    dict set on_chain $name $chain
    set tree [clock_tree $target]
    if {$tree ni {core ring}} {
      fail "$name on chain $chain is clocked from $tree"
    }
    if {$kind eq "flop"} {
      if {$launching ne "" && $tree ne $launching && $latch_tree ne $launching} {
        fail "chain $chain passes from the $launching tree to the $tree tree at $name without a lockup latch"
      }
      set launching $tree
      set latch_tree ""
      incr flops
      set net [[$target findITerm QN] getNet]
    } else {
      set latch_tree $tree
      set net [[$target findITerm Q] getNet]
    }
    set last_kind $kind
  }
  lappend lengths $flops
  puts "Chain $chain: $flops flops"
}

# COVERAGE AND LENGTHS
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$unchained < 5} {
      fail "scan flop [$inst getName] is on no chain"
    }
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Chain lengths $shortest to $longest flops"
if {$longest - $shortest > 1} {
  fail "chain lengths differ by [expr {$longest - $shortest}] flops"
}

if {[llength $failures] > 0} {
  puts "TOP CHAIN CHECK FAILED: [llength $failures] failures"
  exit 1
}
puts "TOP CHAIN CHECK PASSED"
