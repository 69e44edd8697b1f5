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
