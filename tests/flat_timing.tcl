set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set lib_dir $::env(FLAT_LIB_DIR)
set partitions 8
file mkdir $reports
set summary [open $reports/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"

proc record {key value} {
  global summary
  puts $summary "$key $value"
  flush $summary
}

# LIBRARIES
# One corner a session, so that no generated clock mixes two corners. The
# kit's timing groups on output pins are ignored, which the reader says for
# every cell (STA-1212).
suppress_msg 1212
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}

# The SRAM has a typical view only, which the constraints derate.
read_liberty $lib_dir/fakeram7_64x256.lib
record libraries $process

# NETLISTS
# Taps and fillers have no Liberty view and stay black boxes. Any other
# missing cell shows in the log, which fails the run.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design fxm_top
record top_netlist $::env(FLAT_TOP_NETLIST)
record partition_netlist $::env(FLAT_PARTITION_NETLIST)
set linked 0
for {set part 0} {$part < $partitions} {incr part} {
  set instance [get_cells u_part$part]
  if {[get_property $instance is_hierarchical]} {
    incr linked
  }
}
record partitions_linked $linked
record cells [llength [get_cells -hierarchical *]]

# PARASITICS
# The partition's SPEF is read once for each copy, below its instance. A
# missing file is recorded, and the run then fails on unannotated nets too.
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
if {[file exists $top_spef]} {
  read_spef $top_spef
  record top_spef read
  record top_spef_file $top_spef
} else {
  record top_spef "missing ($top_spef)"
}
if {[file exists $partition_spef]} {
  for {set part 0} {$part < $partitions} {incr part} {
    read_spef -path u_part$part $partition_spef
  }
  record partition_spef read
  record partition_spef_file $partition_spef
} else {
  record partition_spef "missing ($partition_spef)"
}

# PARASITICS AGAINST SIGN-OFF
# Sign-off extracts ASAP7 with the kit's one set of rules and reads the same
# parasitics at its slow, typical and fast corners, as this run does. It sets
# each cut layer to the kit's resistance first, while the flow's extraction
# takes the resistance that its database holds, so any difference is listed.
set stream [open $::env(FLAT_REFERENCE)]
set references [split [read $stream] "\n"]
close $stream
set via_difference 0.0
set via_layers {}
foreach line $references {
  if {[lindex $line 0] eq "via"} {
    lassign $line - layer kit top partition
    lappend via_layers "$layer $kit/$top/$partition"
    set via_difference [expr {max($via_difference, abs($top - $kit), abs($partition - $kit))}]
  }
}
record parasitics "one extraction with the kit's rules at every corner, as in sign-off"
record via_ohms "[join $via_layers {, }] (kit/top/partition)"
record via_difference_ohms [format %.3f $via_difference]

# PORT REFERENCES
# The top's ports keep the register that the top's own timing, with the
# partitions as cells, chose as its reference (tests/flat_reference.tcl), or
# no register where that timing had none for the clock.
set ::top_port_references {}
foreach line $references {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock pin mean
    dict set ::top_port_references $clock [expr {$pin eq "-" ? "" : $pin}]
    record reference_$clock "$pin (top mean $mean)"
  }
}
if {![dict size $::top_port_references]} {
  error "$::env(FLAT_REFERENCE) names no port reference"
}
record reference_source top

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc

# CLOCK GATES
# The kit's clock gate passes no rising edge in OpenSTA once a constant holds
# its ENA, or holds its SE high, which would leave every register behind it
# untimed; sign-off reads a mended copy of its view, and this run the kit's
# own. In shift the functional inputs that the tester holds, which reach the
# client clock gates' ENA, are therefore left free. They have no delay in
# this mode and start no timed path. No gate may be held otherwise.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {cli*_data[*] cli*_valid ring_req ring_write ring_addr[*] ring_wdata[*]}]
}

if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  source $::env(FLAT_FAULT)
}
record clocks [llength [all_clocks]]

set held_open {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $pin]
    set name [get_property $pin lib_pin_name]
    if {($name eq "ENA" && $value in {0 1}) || ($name eq "SE" && $value eq "1")} {
      lappend held_open "[get_full_name $pin] at $value"
    }
  }
}
record clock_gates [llength [get_cells -hierarchical * -filter "ref_name =~ ICG*"]]
record clock_gates_held [llength $held_open]
foreach pin $held_open {
  record held $pin
}

# PARTITION PIN EXCEPTIONS
# The top's SDC ends two false paths at partition pins, which are cell pins in
# sign-off and hierarchical pins here. The false path to scan_in then ends no
# path (STA-1551), and the one from rst_n is never set, because its guard finds
# no timing edge between hierarchical pins. Both are set again through the
# same pins, which covers the paths that end at the cell's pins in sign-off.
set restated {}
set stray {}
if {$mode in {func capture}} {
  set scan_in_pins {}
  foreach pin [get_pins {u_part*/scan_in[*]}] {
    if {![string match {*/scan_in\[8\]} [get_full_name $pin]]} {
      lappend scan_in_pins $pin
    }
  }

  # The exception rests on the scan enable, so every endpoint behind these
  # pins must be a scan flop's SI whose SE is held low (func) or is driven
  # from the scan_en_int register (capture, where the test protocol keeps it
  # low at every capture edge). Any other endpoint is a functional path that
  # the exception would hide, and fails the run.
  set enable_flop [get_cells u_test_clocks/u_scan_en_flop]
  set ends [find_timing_paths -through $scan_in_pins -path_delay min_max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]

  # The paths found are gone at the next search, so their ends are taken first.
  set scan_in_ends {}
  foreach path $ends {
    dict set scan_in_ends [get_full_name [$path pin]] [$path pin]
  }
  dict for {name end} $scan_in_ends {
    set cell [get_cells -of_objects $end]
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    set held [sta::pin_sim_logic_value $enable]
    if {![string match "SDFH*" [get_property $cell ref_name]] || [get_property $end lib_pin_name] ne "SI"} {
      lappend stray "$name (not a scan input)"
    } elseif {$mode eq "func" && $held ne "0"} {
      lappend stray "$name (SE at $held)"
    } elseif {$mode eq "capture" && ![llength [find_timing_paths -from $enable_flop -to $enable -path_delay max]]} {
      lappend stray "$name (SE not driven from scan_en_int)"
    }
  }
  record scan_in_endpoints [dict size $scan_in_ends]

  set_false_path -through $scan_in_pins
  foreach pin $scan_in_pins {
    lappend restated "set_false_path -through [get_full_name $pin]"
  }
}
if {$mode eq "func"} {
  set_false_path -rise_through [get_pins {u_part*/rst_n}] -to [get_ports {cli*_ready}]
  foreach pin [get_pins {u_part*/rst_n}] {
    lappend restated "set_false_path -rise_through [get_full_name $pin] -to cli*_ready"
  }
}
set stream [open $reports/restated.rpt w]
puts $stream [join $restated "\n"]
puts $stream [join [lmap line $stray {string cat "STRAY " $line}] "\n"]
close $stream
record restated [llength $restated]
record scan_in_stray [llength $stray]

# The flat mean, which counts every register inside the partitions, is
# listed beside the top's reference for comparison only.
foreach clock [dict keys $::top_port_references] {
  record flat_mean_arrival_$clock [format %.1f [mean_clock_arrival $clock]]
}

# ANNOTATION
# A driver without parasitics counts only where its net has a load. Tie cells
# and unused SRAM outputs drive none.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set listed [split [read $stream] "\n"]
close $stream
set section ""
set loaded {}
foreach line $listed {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "full" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section ne "full" || $name eq ""} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $pattern]
  }
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
set stream [open $reports/annotation_loaded.rpt w]
puts $stream "[llength $loaded] drivers of loaded nets without parasitics"
puts $stream [join $loaded "\n"]
close $stream
record unannotated_loaded [llength $loaded]

# UNCONSTRAINED ENDPOINTS
# Every register inside a partition is clocked in every mode. A scan flop's
# input may stay unconstrained only where its SE is held so that it is not
# selected (SI at SE 0, D at SE 1), or where it lies behind the scan_in
# exception set again above. In shift, an input reached from the functional
# inputs left free above is held in the constraints and is counted apart.
# check_setup also lists an endpoint that only a set_max_delay bounds, which
# is counted apart as well.
set freed_ends {}
if {$mode eq "shift"} {
  set freed [get_ports {cli*_data[*] cli*_valid ring_req ring_write ring_addr[*] ring_wdata[*]}]
  foreach path [find_timing_paths -from $freed -unconstrained -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set freed_ends [get_full_name [$path pin]] 1
  }
}
set behind_free_inputs 0
set bounded_only 0
check_setup -verbose > $reports/check_setup.rpt
set stream [open $reports/check_setup.rpt]
set listed [split [read $stream] "\n"]
close $stream
set section 0
set endpoints 0
set untimed {}
if {![info exists scan_in_ends]} {
  set scan_in_ends {}
}
foreach line $listed {
  if {[string match "Warning*" $line]} {
    set section [string match "*unconstrained endpoints*" $line]
    continue
  }
  set name [string trim $line]
  if {!$section || $name eq ""} {
    continue
  }
  incr endpoints
  if {![string match "u_part*" $name]} {
    continue
  }
  if {[dict exists $scan_in_ends $name]} {
    continue
  }
  if {[dict exists $freed_ends $name]} {
    incr behind_free_inputs
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
  if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]]} {
    incr bounded_only
    continue
  }
  if {[llength $pin] == 1} {
    set cell [get_cells -of_objects $pin]
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {[string match "SDFH*" [get_property $cell ref_name]] && [llength $enable] == 1} {
      set held [sta::pin_sim_logic_value $enable]
      if {[dict exists {0 SI 1 D} $held] && [get_property $pin lib_pin_name] eq [dict get {0 SI 1 D} $held]} {
        continue
      }
    }
  }
  lappend untimed $name
}
set stream [open $reports/unconstrained.rpt w]
puts $stream "[llength $untimed] unconstrained endpoints inside partitions"
puts $stream [join $untimed "\n"]
close $stream
record unconstrained $endpoints
record unconstrained_behind_free_inputs $behind_free_inputs
record unconstrained_max_delay_only $bounded_only
record unconstrained_partition [llength $untimed]

# SLACK
foreach {side name} {max setup min hold} {
  record ${name}_wns [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  record ${name}_tns [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin net} -digits 1 > $reports/$name.rpt
}
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/hold_endpoints.rpt

# INTERNAL SCAN ENABLE
# scan_en_int is timed from its register in shift and capture, with the
# multicycle of the constraints, and held low by test_mode in func.
if {$mode in {shift capture}} {
  set enable_flop [get_cells u_test_clocks/u_scan_en_flop]
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -from $enable_flop -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path pin]]]
      }
    }
    if {$worst eq ""} {
      record scan_en_int_$name none
    } else {
      record scan_en_int_$name [format "%.1f %s" {*}$worst]
    }
    report_checks -from $enable_flop -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin net} -digits 1 >> $reports/scan_en_int.rpt
  }
}

# SCAN CROSSINGS BETWEEN TREES
# Only shift puts one phase on both trees of a partition. Each crossing is
# timed from the launching element's clock pin to the next element's scan
# input, and the worst of each group is reported in full.
if {$mode eq "shift"} {
  set crossings [open $::env(FLAT_CROSSINGS)]
  set rows [read $crossings]
  close $crossings
  set timed 0
  set unmatched {}
  set worst {}
  foreach row $rows {
    lassign $row chain kind where domains launch capture
    set from [get_pins -quiet $launch]
    set to [get_pins -quiet $capture]
    if {[llength $from] != 1 || [llength $to] != 1} {
      lappend unmatched "not found: $launch -> $capture"
      continue
    }
    foreach {side name} {max setup min hold} {
      set ends [find_timing_paths -from $from -to $to -path_delay $side]
      if {[llength $ends] == 0} {
        lappend unmatched "no $name path: $launch -> $capture"
        continue
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      set group "$kind $where $domains $name"
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $launch $capture $chain]
      }
    }
    incr timed
  }
  record crossings_timed $timed
  record crossings_unmatched [llength $unmatched]
  set stream [open $reports/crossings.rpt w]
  foreach line $unmatched {
    puts $stream $line
  }
  dict for {group entry} $worst {
    lassign $entry slack launch capture chain
    puts $stream [format "%-52s %8.1f ps  chain %2d  %s -> %s" $group $slack $chain $launch $capture]
  }
  close $stream
  dict for {group entry} $worst {
    lassign $entry slack launch capture chain
    set side [expr {[lindex $group end] eq "setup" ? "max" : "min"}]
    report_checks -from [get_pins $launch] -to [get_pins $capture] -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance input_pin net} -digits 1 >> $reports/crossing_paths.rpt
  }
  set worst_setup ""
  set worst_hold ""
  dict for {group entry} $worst {
    set slack [lindex $entry 0]
    if {[lindex $group end] eq "setup"} {
      if {$worst_setup eq "" || $slack < $worst_setup} {
        set worst_setup $slack
      }
    } elseif {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
  if {$worst_setup ne ""} {
    record crossing_setup_wns [format %.1f $worst_setup]
  }
  if {$worst_hold ne ""} {
    record crossing_hold_wns [format %.1f $worst_hold]
  }
}

record complete 1
close $summary
