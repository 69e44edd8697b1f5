set level $::env(BUDGET_LEVEL)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set lib_dir $::env(BUDGET_LIB_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
if {$level eq "top"} {
  read_liberty $::env(BUDGET_VIEWS)/fxm_partition_$process.lib
}

# DATABASE AND PARASITICS
# The top's SPEF reader takes a divider in a flat name for a level of
# hierarchy, so the top's names are escaped while it reads. Without a SPEF,
# as on the tree database, the top's wires are estimated from the placement.
# The partition's parasitics are read as its hand-off views read them.
proc escape_dividers {from to} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $from $name] >= 0} {
      $object rename [string map [list $from $to] $name]
    }
  }
}

if {$level eq "top"} {
  read_db $::env(BUDGET_TOP_DB)
  if {$::env(BUDGET_TOP_SPEF) ne ""} {
    escape_dividers / \\/
    read_spef $::env(BUDGET_TOP_SPEF)
    escape_dividers \\/ /
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
} else {
  read_db $::env(BUDGET_PARTITION_DB)
  read_spef $::env(BUDGET_PARTITION_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
sta::worst_slack_cmd max
set stream [open $::env(BUDGET_OUTPUT) w]
puts $stream [list level $level $mode $corner]

# PARTITION ASSUMPTIONS
# Each port's delays as the partition's sign-off constraints hold them, read
# back from the timer, with its clock's waveform, the multicycle from the
# port, and the early and late clock arrival at the register that the delays
# count from.
if {$level eq "partition"} {
  set written $::env(BUDGET_OUTPUT).sdc
  write_sdc -no_timestamp $written
  set sdc [open $written]
  set text [string map [list "\\\n" ""] [read $sdc]]
  close $sdc

  foreach line [split $text "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})? \[get_ports \{(\S+)\}\]} $line \
           -> clock period rise fall port]} {
      if {$fall eq ""} {
        set fall [expr {$period / 2.0}]
      }
      puts $stream [list clock $clock $period $fall $port]
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max) .*\[get_ports \{(\S+)\}\]$} $line \
                 -> direction value clock falling side port]} {
      puts $stream [list delay $port $direction $clock [expr {$falling ne ""}] $side $value]
    } elseif {[regexp {^set_multicycle_path -(setup|hold).* -from \[get_ports \{(\S+)\}\] (\d+)$} $line -> check port cycles]} {
      puts $stream [list multicycle $port $check $cycles]
    }
  }

  foreach chosen [array names ::clock_arrival::chosen] {
    lassign [split $chosen ,] clock name
    set pin $::clock_arrival::chosen($chosen)
    puts $stream [list reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# WHAT THE TOP DELIVERS
# Clock uncertainty is left out here, so that the figures compare delays
# alone. At each partition input, for the worst path of each capturing clock,
# its arrival and the time of the capturing edge at the partition's clock pin,
# with its clock latency and the common path's credit: the required time with
# the view's check taken back out. At each output, the required time of the
# worst path from it, from its arrival and slack, and the clock edge that
# launched it, whose arrival at the partition's clock pins is listed too.
if {$level eq "top"} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  sta::find_requireds
  foreach instance [get_cells u_part*] {
    set part [get_full_name $instance]
    foreach port {clk clk_ring} {
      set pin [get_pins $part/$port]
      foreach edge {rise fall} {
        puts $stream [list clock_pin $part $port $edge [get_property $pin arrival_min_$edge] \
          [get_property $pin arrival_max_$edge]]
      }
    }
    foreach pin [get_pins -of_objects $instance] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk clk_ring test_mode}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        foreach side {max min} {
          set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} {
            puts $stream [list input $part $port $side none]
          }
          foreach end $ends {
            set margin [$end margin]
            set check [expr {$side eq "max" ? [$end data_required_time] + $margin : [$end data_required_time] - $margin}]
            set clock_path [$end target_clk_path]
            set clock_pin [expr {$clock_path eq "NULL" ? "-" : [get_full_name [$clock_path pin]]}]
            puts $stream [list input $part $port $side [expr {[$end data_arrival_time] * 1e12}] [expr {$check * 1e12}] \
              $clock_pin [$end is_path_delay]]
          }
        }
      } else {
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
          set path [sta::vertex_worst_slack_path $vertex $side]
          if {$path eq "NULL" || abs([$path slack]) > 1e-6 ||
              ![regexp {^\S+ \S+ \S+ \S+ ([v^])} [$path tag] -> mark]} {
            puts $stream [list output $part $port $side none]
            continue
          }
          set arrival [$path arrival]
          set required [expr {$side eq "max" ? $arrival + [$path slack] : $arrival - [$path slack]}]
          puts $stream [list output $part $port $side [expr {$arrival * 1e12}] [expr {$required * 1e12}] \
            [expr {$mark eq "^" ? "rise" : "fall"}]]
        }
      }
    }
  }
}
puts $stream complete
close $stream
