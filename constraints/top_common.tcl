# ELECTRICAL
# The timing views are written with ideal port drivers, because a driving cell
# would count into every arc of a view.
if {![info exists ::top_ideal_drivers] || !$::top_ideal_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs sit inside the partitions, whose views carry their derate. The
# derate is kept here for a flat run that reads the partition netlists, where
# the SRAM has only a typical view and takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# REFERENCE ARRIVALS
source /opt/signoff/sdc.tcl

# A flat run with the partitions' netlists names in top_port_references the
# register that the top's own timing chose for each clock, or none, so that
# the ports keep the top's reference. Its mean would count every register
# inside the partitions. A clock left out keeps the mean.
if {[info exists ::top_port_references]} {
  if {[info commands ::top_mean_arrival] ne ""} {
    rename ::top_mean_arrival {}
  }
  rename ::at_mean_arrival ::top_mean_arrival
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::top_port_references $clock]} {
      return [top_mean_arrival $clock]
    }
    set name [dict get $::top_port_references $clock]
    if {$name eq ""} {
      return [list -clock $clock]
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "top_port_references: $clock names $name, which is not one pin"
    }
    return [list -clock $clock -reference_pin $pin]
  }
}

# PATH GUARD
# An exception that must match a path stands only where one exists. The search
# reports that clk_core and clk_ring share no common period (STA-1010), which
# the flow's reading of the SDC takes for a fault, so the message is held back.
proc top_paths_exist {from to} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1010
  }
  set found [llength [find_timing_paths -from $from -to $to -path_delay max]]
  if {[info commands unsuppress_message] ne ""} {
    unsuppress_message STA 1010
  }
  return [expr {$found > 0}]
}
