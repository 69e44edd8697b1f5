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

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE or ENA is constant,
# which leaves every register behind a clock gate untimed in shift. In shift
# the scan enable is therefore held at the scan flops instead of on its net,
# and the functional inputs that the tester holds are left free, so that no
# constant reaches a gate. Paths through the scan enable stay excluded, as
# the case value excluded them, and the inputs have no delay in this mode.
if {$mode eq "shift"} {
  set enable_driver [get_pins -of_objects [get_nets scan_en_int] -filter "direction == output"]
  unset_case_analysis $enable_driver
  set_false_path -through $enable_driver
  set scan_flops [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports {cli*_data[*] cli*_valid ring_req ring_write ring_addr[*] ring_wdata[*]}]
  record scan_enable_pins [llength $scan_flops]
}

if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  source $::env(FLAT_FAULT)
}
record clocks [llength [all_clocks]]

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
  # pins must be a scan flop's SI with SE held low. Any other endpoint is a
  # functional path that the exception would hide, and fails the run.
  set ends [find_timing_paths -through $scan_in_pins -path_delay min_max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set scan_in_ends {}
  foreach path $ends {
    set end [$path pin]
    set name [get_full_name $end]
    if {[dict exists $scan_in_ends $name]} {
      continue
    }
    dict set scan_in_ends $name 1
    set cell [get_cells -of_objects $end]
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {![string match "SDFH*" [get_property $cell ref_name]] || [get_property $end lib_pin_name] ne "SI"} {
      lappend stray "$name (not a scan input)"
    } elseif {[sta::pin_sim_logic_value $enable] ne "0"} {
      lappend stray "$name (SE at [sta::pin_sim_logic_value $enable])"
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

# The port delays refer to the register nearest the mean arrival of each
# clock. Here the mean counts every register inside the partitions, which a
# partition's cell hides in sign-off, so the reference differs.
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock pin
  record reference_$clock $pin
  record mean_arrival_$clock [format %.1f [mean_clock_arrival $clock]]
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
# Every register inside a partition is clocked in every mode. The input that
# a scan flop does not select in the mode (D in shift, SI otherwise) may stay
# unconstrained, and so may a clock gate's SE in shift, whose paths start at
# the scan enable.
check_setup -verbose > $reports/check_setup.rpt
set stream [open $reports/check_setup.rpt]
set listed [split [read $stream] "\n"]
close $stream
set section 0
set endpoints 0
set untimed {}
set unselected [expr {$mode eq "shift" ? "D" : "SI"}]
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
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
  if {[llength $pin] == 1} {
    set pin_name [get_property $pin lib_pin_name]
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {($pin_name eq $unselected && [string match "SDFH*" $cell_name]) ||
        ($mode eq "shift" && $pin_name eq "SE" && [string match "ICG*" $cell_name])} {
      continue
    }
  }
  lappend untimed $name
}
set stream [open $reports/unconstrained.rpt w]
puts $stream "[llength $untimed] unconstrained endpoints inside partitions"
puts $stream [join $untimed "\n"]
close $stream
record unconstrained $endpoints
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
