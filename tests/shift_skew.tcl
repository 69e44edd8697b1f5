set corner $::env(SKEW_CORNER)
set lib_dir $::env(SKEW_LIB_DIR)
set limit $::env(SKEW_LIMIT)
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
read_liberty $::env(SKEW_VIEWS)/fxm_partition_$process.lib

# DATABASE AND PARASITICS
# The SPEF reader takes a divider in a flat name for a level of hierarchy, so
# the names are escaped while it reads. Without a SPEF, as on the tree
# database, the wires are estimated from the placement.
read_db $::env(SKEW_DB)

proc escape_dividers {from to} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $from $name] >= 0} {
      $object rename [string map [list $from $to] $name]
    }
  }
}

if {$::env(SKEW_SPEF) ne ""} {
  escape_dividers / \\/
  read_spef $::env(SKEW_SPEF)
  escape_dividers \\/ /
  set parasitics $::env(SKEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/top_shift.sdc
if {[info exists ::env(SKEW_FAULT)] && $::env(SKEW_FAULT) ne ""} {
  source $::env(SKEW_FAULT)
}
sta::worst_slack_cmd max

# CLOCK PATHS
# The rising clock paths of one clock at a pin on one side, each as its pins
# from the clock's source and its arrival in ps.
proc clock_paths {pin clock side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set pins [lreverse [lmap step [$path pins] {get_full_name $step}]]
    lappend found [list $pins [expr {[$path arrival] * 1e12}]]
  }
  $paths finish
  return $found
}

# The latest (max) or earliest (min) of them.
proc clock_arrival {pin clock side} {
  set chosen {}
  foreach path [clock_paths $pin $clock $side] {
    if {$chosen eq "" || ($side eq "max" ? [lindex $path 1] > [lindex $chosen 1] : [lindex $path 1] < [lindex $chosen 1])} {
      set chosen $path
    }
  }
  return $chosen
}

# The arrival of a path's own branch at one of its earlier pins.
proc arrival_at {pins index clock side} {
  set head [lrange $pins 0 $index]
  foreach path [clock_paths [get_pins [lindex $pins $index]] $clock $side] {
    if {[lindex $path 0] eq $head} {
      return [lindex $path 1]
    }
  }
  error "no $side path of $clock at [lindex $pins $index] on the way to [lindex $pins end]"
}

# The late arrival at one port less the early arrival at the other, with the
# early and late difference of their common path removed at its last pin.
proc port_skew {late early clock} {
  set late_pins [lindex $late 0]
  set early_pins [lindex $early 0]
  set last -1
  while {$last + 1 < min([llength $late_pins], [llength $early_pins]) &&
         [lindex $late_pins $last+1] eq [lindex $early_pins $last+1]} {
    incr last
  }
  if {$last < 0} {
    error "the paths to [lindex $late_pins end] and [lindex $early_pins end] share no pin"
  }
  set credit [expr {[arrival_at $late_pins $last $clock max] - [arrival_at $early_pins $last $clock min]}]
  set skew [expr {[lindex $late 1] - [lindex $early 1] - $credit}]
  return [list $skew [lindex $late_pins $last] $credit]
}

# SKEW AT EACH PARTITION
# Pair k shifts on clk_shift k at both clock ports.
set stream [open $::env(SKEW_OUTPUT) w]
puts $stream "corner $corner"
puts $stream "parasitics $parasitics"
puts $stream "database $::env(SKEW_DB)"
set failed 0
for {set part 0} {$part < 8} {incr part} {
  set clock clk_shift[expr {$part / 2}]
  set arrivals {}
  foreach port {clk clk_ring} {
    set pin [get_pins u_part$part/$port]
    foreach side {max min} {
      set path [clock_arrival $pin $clock $side]
      if {$path eq ""} {
        error "no rising edge of $clock reaches u_part$part/$port"
      }
      dict set arrivals $port $side $path
    }
  }
  lassign [port_skew [dict get $arrivals clk_ring max] [dict get $arrivals clk min] $clock] ring_late common credit
  lassign [port_skew [dict get $arrivals clk max] [dict get $arrivals clk_ring min] $clock] core_late
  set worst [expr {max($ring_late, $core_late)}]
  set verdict [expr {$worst > $limit ? "FAIL" : "pass"}]
  incr failed [expr {$verdict eq "FAIL"}]
  puts $stream [format "skew u_part%d %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %s %s" $part $clock \
    [lindex [dict get $arrivals clk min] 1] [lindex [dict get $arrivals clk max] 1] \
    [lindex [dict get $arrivals clk_ring min] 1] [lindex [dict get $arrivals clk_ring max] 1] \
    $credit $ring_late $core_late $verdict $common]
  puts [format "SKEW %s u_part%d: late clk_ring - early clk %.1f ps, late clk - early clk_ring %.1f ps, common path to %s (%.1f ps credit): %s" \
    $corner $part $ring_late $core_late $common $credit $verdict]
}
puts $stream "complete $failed"
close $stream
