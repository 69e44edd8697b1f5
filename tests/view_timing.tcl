source flow/top/top_common.tcl

set cell_name $::env(VIEW_TIMING_CELL)
set view_dir $::env(VIEW_TIMING_DIR)
set work_dir $::env(VIEW_TIMING_BUILD)
set mode $::env(VIEW_TIMING_MODE)
set corner $::env(VIEW_TIMING_CORNER)
set liberty $::env(VIEW_TIMING_LIBERTY)
set label "VIEW $cell_name $mode $corner"

# VIEWS
foreach name [list $cell_name.lef $liberty ${cell_name}_$mode.sdc] {
  set path $view_dir/$name
  if {![file readable $path] || [file size $path] == 0} {
    error "$label FAIL: $path is missing, empty or unreadable"
  }
}
suppress_message STA 1212
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/$cell_name.lef
read_liberty $view_dir/$liberty
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set library [file rootname $liberty]
set cell [get_lib_cells -quiet $library/$cell_name]
if {$cell eq ""} {
  error "$label FAIL: $liberty holds no cell $cell_name in a library $library"
}

# WRAPPER
# One instance of the Liberty cell, every port brought out under its own
# name, so that the level's constraints name the wrapper's ports.
set ports {}
set declarations {}
set connections {}
set model_pins {}
set ports_iterator [$cell liberty_port_iterator]
while {[$ports_iterator has_next]} {
  set port [$ports_iterator next]
  set name [$port name]
  set direction [get_property $port direction]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [[$members next] name]
      regexp {\[(\d+)\]$} $member -> index
      lappend indices $index
      dict set model_pins $member $direction
    }
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    dict set model_pins $name $direction
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $work_dir/${cell_name}_wrapper_$mode$corner.v
set handle [open $wrapper w]
puts $handle "module ${cell_name}_wrapper ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $cell_name u_view (\n[join $connections ,\n]\n  );\nendmodule"
close $handle
read_verilog $wrapper
link_design ${cell_name}_wrapper

# ABSTRACT AGAINST LIBERTY
# write_timing_model writes the supply ports as plain inputs, so a supply
# pin of the abstract is matched by name alone.
set master [[ord::get_db] findMaster $cell_name]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set mismatches {}
dict for {name direction} $model_pins {
  if {$name in $supplies} {
    puts "$label pins: supply $name is a plain $direction pin in the Liberty view"
  } elseif {![dict exists $lef_pins $name]} {
    lappend mismatches "$name has no pin in the abstract"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    lappend mismatches "$name is [dict get $lef_pins $name] in the abstract and $direction in the Liberty view"
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    lappend mismatches "$name of the abstract is not in the Liberty view"
  }
}
if {[llength $mismatches]} {
  error "$label FAIL: [llength $mismatches] pins differ: [join [lrange $mismatches 0 9] {; }]"
}
puts "$label pins: [dict size $model_pins] in the Liberty view, all in the abstract with their directions"

# CONSTRAINTS
# The level's hand-off constraints of the mode are read in two parts, its
# clocks first, then the rest, once the model's insertion delay of each clock
# is known. A clock generated at an inner pin from a port is moved to the
# model's pin of that port, where the level's views hang its arcs. Other
# commands on inner pins, cells and nets, and on clocks generated from inner
# pins, have nothing to act on in the wrapper and are counted instead. The
# derates are left out too, because write_timing_model writes nominal arcs and
# a derate would scale each arc as one cell.
set handle [open $view_dir/${cell_name}_$mode.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set clock_lines {}
set budget_lines {}
set hidden_clocks {}
set pin_clocks {}
set budgeted {}
set budget_clocks {}
set held {}
set false_ports {}
set dropped {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]} {
    continue
  }
  regexp {^(\S+)} $line -> command

  # Budgets, held ports and false paths
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*get_ports \{([^\}]+)\}\]$} $line \
         -> direction clock port]} {
    dict set budgeted $port $direction
    dict lappend budget_clocks $port $clock
  }
  if {$command eq "set_case_analysis"} {
    foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}\]} $line] {
      dict set held $port 1
    }
  }
  if {$command eq "set_false_path" && ![regexp {\-(setup|hold)|through } $line]} {
    set from [string match "* -from *" $line]
    set to [string match "* -to *" $line]
    if {$from != $to} {
      foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}\]} $line] {
        dict set false_ports $port 1
      }
    }
  }

  set hidden ""
  foreach clock $hidden_clocks {
    if {[regexp "\\m$clock\\M" $line]} {
      set hidden $clock
    }
  }
  if {$command eq "create_clock" && [regexp {\-name (\S+) .*get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict lappend pin_clocks $port $clock
    lappend clock_lines $line
  } elseif {$command eq "create_generated_clock"} {
    regexp {\-name (\S+)} $line -> clock
    regexp {get_pins \{([^\}]+)\}\]$} $line -> pin
    if {[regexp {\-source \[get_ports \{([^\}]+)\}\]} $line -> source] && [dict exists $pin_clocks $source]} {
      set moved [regsub {\[get_pins \{[^\}]+\}\]$} $line "\[get_pins {u_view/$source}\]"]
      if {![string match "* -master_clock *" $moved]} {
        set master [lindex [dict get $pin_clocks $source] 0]
        set moved [string map [list " -source " " -master_clock \[get_clocks {$master}\] -source "] $moved]
      }
      if {![string match "* -add *" $moved]} {
        set moved [string map {" -source " " -add -source "} $moved]
      }
      dict lappend pin_clocks $source $clock
      lappend clock_lines $moved
      puts "$label clock $clock: generated at inner pin $pin, moved to the model's pin $source"
    } else {
      lappend hidden_clocks $clock
      dict lappend dropped "clock $clock, generated at inner pin $pin" $command
    }
  } elseif {$hidden ne ""} {
    dict lappend dropped "clock $hidden, generated at an inner pin" $command
  } elseif {$command eq "set_timing_derate"} {
    dict lappend dropped "derates" $command
  } elseif {[regexp {^set_(input|output)_delay } $line] && [string match *-reference_pin* $line]} {
    lappend budget_lines $line
  } elseif {[regexp {get_(pins|cells|nets) } $line]} {
    set kept [regsub -all {\[get_(?:pins|cells|nets) \{[^\}]*\}\]} $line {}]
    set empty [expr {![string match {*\[get_*} $kept]}]
    foreach piece [split [string map [list " -" "\x01-"] $kept] \x01] {
      if {[regexp {^-(rise_|fall_)?(from|to|through) } $piece] && ![string match {*\[get_*} $piece]} {
        set empty 1
      }
    }
    if {$empty} {
      dict lappend dropped "inner pins, cells and nets" $command
    } else {
      dict lappend dropped "inner pins, taken out of a command kept for its ports" $command
      lappend budget_lines $kept
    }
  } elseif {$command in {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis}} {
    lappend clock_lines $line
  } else {
    lappend budget_lines $line
  }
}

set handle [open $work_dir/wrapper_clocks_$mode$corner.sdc w]
puts $handle [join $clock_lines \n]
close $handle
read_top_sdc $work_dir/wrapper_clocks_$mode$corner.sdc

# INSERTION DELAY
# The model's arcs hold the level's clock tree, so the wrapper's clocks are
# propagated: with ideal clocks the timer takes the tree out of every arc
# again. The budgets count from the level's registers' mean clock arrival,
# which the model does not give; the middle of the model's earliest and
# latest insertion stands in for it, added to each input budget and taken
# from each output budget.
set_propagated_clock [all_clocks]
set roles {}
foreach arc_set [join [get_timing_edges -of_objects $cell]] {
  dict incr roles [$arc_set role]
}
puts "$label model: [tcl::mathop::+ 0 {*}[dict values $roles]] arcs\
  ([join [lmap {role number} $roles {string cat $number " " $role}] {, }])"
set insertion {}
set counted {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set pin [regsub {^u_view/} [get_full_name $source] {}]
    if {![dict exists $counted $pin]} {
      set arcs [llength [get_timing_edges -from [get_pins u_view/$pin]]]
      puts "$label clock $name: $arcs arcs of the model from its pin $pin"
      dict set counted $pin 1
    }
  }
  tee -quiet -variable latency_report [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
  if {[regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) internal clock latency} $latency_report -> early late]} {
    dict set insertion $name [expr {($early + $late) / 2.0}]
    puts [format "%s insertion %s: %.1f to %.1f ps, budgets from %.1f ps" $label $name $early $late \
      [dict get $insertion $name]]
  } else {
    dict set insertion $name 0.0
    puts "$label insertion $name: none in the model"
  }
}

set handle [open $work_dir/wrapper_budgets_$mode$corner.sdc w]
foreach line $budget_lines {
  if {[regexp {^(set_input_delay|set_output_delay) (-?[\d.]+) (.*)$} $line -> command value rest]} {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $rest {} rest
    set shift [dict get $insertion $clock]
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    set line [format "%s %.3f %s" $command $value $rest]
  }
  puts $handle $line
}

# SHARED CLOCK PINS
# The arcs of clocks that share a model pin do not say which clock they
# belong to, so each port is timed only against the clocks of its own budget
# among those on the pin.
set exclusions {}
dict for {pin clocks} $pin_clocks {
  if {[llength $clocks] < 2} {
    continue
  }
  puts "$label clocks on the model's pin $pin: [join $clocks {, }], each port timed against its budget's alone"
  dict for {port direction} $budgeted {
    set own [dict get $budget_clocks $port]
    set others {}
    foreach clock $clocks {
      if {$clock ni $own} {
        lappend others $clock
      }
    }
    if {[llength $others] < [llength $clocks] && [llength $others]} {
      dict lappend exclusions [list $direction $others] $port
    }
  }
}
dict for {key ports} $exclusions {
  lassign $key direction others
  if {$direction eq "input"} {
    puts $handle "set_false_path -from \[get_ports {$ports}\] -to \[get_clocks {$others}\]"
  } else {
    puts $handle "set_false_path -from \[get_clocks {$others}\] -to \[get_ports {$ports}\]"
  }
}
close $handle
read_top_sdc $work_dir/wrapper_budgets_$mode$corner.sdc

dict for {reason commands} $dropped {
  set counts {}
  foreach command [lsort -unique $commands] {
    lappend counts "[llength [lsearch -all -exact $commands $command]] $command"
  }
  puts "$label not in the wrapper: $reason ([join $counts {, }])"
}

# TIMING
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set timed {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict set timed [regsub {^u_view/} [get_full_name [$end pin]] {}] 1
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    puts "$label $check: no path"
    set count($side) 0
  } else {
    puts [format "%s %s: worst slack %+.1f ps on %d endpoints" $label $check $worst [llength $ends]]
    set count($side) [llength $ends]
  }
}

# UNTIMED PORTS
# Each port with a budget that ends no path in the model, by bus. An input
# whose arcs all lead to outputs is timed where a path starts at it. A port
# whose only constraint is a false path, or that the mode holds by case
# analysis, is listed and passes.
set untimed {}
set failed 0
dict for {port direction} $budgeted {
  if {[dict exists $timed $port]} {
    continue
  }
  if {$direction eq "input" && [llength [get_timing_edges -from [get_pins u_view/$port]]]
      && [llength [find_timing_paths -from [get_ports $port] -path_delay min_max]]} {
    continue
  }
  if {[dict exists $held $port]} {
    set reason "held by case analysis"
  } elseif {[dict exists $false_ports $port]} {
    set reason "false path"
  } else {
    set reason "no path in the model"
    incr failed
  }
  set bus [regsub -all {[0-9]+} [regsub {\[\d+\]$} $port {}] *]
  dict incr untimed "$bus ($direction, $reason)"
}
dict for {group bits} $untimed {
  puts "$label untimed: $group, $bits bits"
}
set excused [expr {[tcl::mathop::+ 0 {*}[dict values $untimed]] - $failed}]
puts "$label budgets on [dict size $budgeted] ports: [expr {[dict size $budgeted] - $excused - $failed}] timed,\
  $excused false or held, $failed untimed"

if {$failed} {
  error "$label FAIL: $failed ports with a budget end no path in the model"
}
if {$mode eq "func" && $count(max) == 0} {
  error "$label FAIL: the functional mode times no path through the model"
}
puts "$label done"
