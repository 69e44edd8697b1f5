# PORT REGISTERS
# Sign-off measures each register's clock arrival midway between its early
# and late arrival, against the mean over all the clock's registers. After
# the first round of T13, 67 port registers lay more than 44.4 ps late at the
# slow corner, up to 47.2 ps, all on the leaves of one tap of the core tree
# (top_clk_tap4_east_south). A clock buffer whose port registers all lie
# more than 30 ps late takes the SLVT flavour, which keeps its pins and wires.
source flow/top/port_registers.tcl

proc middle_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc clock_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_buffer [$iterm getInst]]} {
      lappend sinks {*}[clock_sinks [$iterm getInst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set port_late 30
set port_window 40
set mean [mean_clock_arrival clk_core]
set arrivals {}
foreach pin [port_registers] {
  dict set arrivals [sta::sta_to_db_pin $pin] [middle_arrival $pin]
}
set buffers {}
dict for {iterm arrival} $arrivals {
  if {$arrival <= $mean + $port_window} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
    dict set buffers [[$driver getInst] getName] [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
set swapped 0
dict for {name buffer} $buffers {
  set ports {}
  foreach sink [clock_sinks $buffer] {
    if {[dict exists $arrivals $sink]} {
      lappend ports [dict get $arrivals $sink]
    }
  }
  if {![llength $ports] || [tcl::mathfunc::min {*}$ports] <= $mean + $port_late} {
    continue
  }
  set master [regsub {_ASAP7_75t_(L|R)$} [[$buffer getMaster] getName] {_ASAP7_75t_SL}]
  if {$master ne [[$buffer getMaster] getName]} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts "ECO port registers: $name to $master for [llength $ports] port registers"
    incr swapped
  }
}
puts [format "ECO port registers: mean %.1f ps, %d clock buffers above late registers, %d swapped" \
  $mean [dict size $buffers] $swapped]

# SLEW
# repair_design reads no wire parasitics in these sessions (EST-0027). After
# T13's first round, 53 pins lay over the 320 ps limit on 39 nets of up to
# 180 um, 22 of them driven by the BUFx2 and BUFx3 that the first round's
# repair had added. The driver of each net with loads over 290 ps on the
# extracted wires takes a BUFx12f of its own flavour when it is a buffer of
# less drive; the legalizer moves it by a few sites. Other drivers are listed
# and left. T14 put a BUFx6f halfway between driver and loads instead, and
# the buffers' input nets then read up to 1,779 ps after the held route.
# A register or logic gate that drives such a net keeps its loads within
# 10 um and hands the farther ones to a BUFx6f of its own flavour placed on
# it: in M10 the QN of an SDFHx1 in the ring master drove an inverter beside
# it and a scan stitch 98 um long, and read 342 ps at the far SI pin and
# 328 ps at the inverter in sign-off. Buffers of BUFx12 and above, and
# inverters, are listed and left.
set slew_limit 290
set_max_transition $slew_limit [current_design]
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set far {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set divider [string last / $name]
  set inst_name [string map {\\ {}} [string range $name 0 [expr {$divider - 1}]]]
  if {![dict exists $by_name $inst_name]} {
    error "ECO slew: no instance for $name"
  }
  set inst [dict get $by_name $inst_name]
  set iterm [$inst findITerm [string range $name [expr {$divider + 1}] end]]
  if {![$iterm isInputSignal]} {
    continue
  }
  dict set far [[$iterm getNet] getName] 1
}
set resized 0
set inserted 0
set left 0
set near_limit [expr {10 * [$block getDbUnitsPerMicron]}]
foreach net_name [dict keys $far] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {$master ne {} && ![regexp {^(BUF|INV)} $master] &&
      [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    lassign [$driver getAvgXY] - driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $near_limit} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      set buffer_master [$db findMaster BUFx6f_ASAP7_75t_$flavour]
      if {$buffer_master eq "NULL"} {
        error "ECO slew: no BUFx6f_ASAP7_75t_$flavour"
      }
      set name eco_slew_[incr inserted]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block ${name}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      puts "ECO slew: $name on $net_name, driven by $master, for [llength $loads] loads beyond 10 um"
      continue
    }
  }
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive flavour] || $drive >= 12} {
    puts "ECO slew: $net_name left, driven by [expr {$master eq {} ? {a port} : $master}]"
    incr left
    continue
  }
  set stronger [$db findMaster BUFx12f_ASAP7_75t_$flavour]
  if {$stronger eq "NULL"} {
    error "ECO slew: no BUFx12f_ASAP7_75t_$flavour"
  }
  [$driver getInst] swapMaster $stronger
  puts "ECO slew: [[$driver getInst] getName] $master to [$stronger getName] on $net_name"
  incr resized
}
puts "ECO slew: [dict size $far] nets over $slew_limit ps, $resized drivers resized, $inserted buffers inserted, $left left"
