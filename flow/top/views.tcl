source flow/top/top_common.tcl

# One mode and one corner a session, because with several corners loaded every
# view would get the slow corner's clock-to-output.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# A placed database can stand in for the final layout, with VIEW_PARASITICS
# naming a SPEF, or placement for estimated wires, to try the views before a
# routed top exists.
set database $top_build/6_final.odb
set parasitics $top_build/6_final.spef
if {[info exists ::env(VIEW_DATABASE)]} {
  set database $::env(VIEW_DATABASE)
  set parasitics $::env(VIEW_PARASITICS)
}
read_db $database
read_top_libraries $corner

# CONSTRAINTS
# The mode's constraints without the port drivers, because a driving cell
# would count into every arc of the view.
set ::clock_tree_built 1
set ::top_ideal_drivers 1
read_top_sdc constraints/top_$mode.sdc

# PHASE CLOCKS ON THE TEST CLOCK PIN
# write_timing_model hangs the arcs of a clock on its pins that are ports, and
# the shift phases are generated inside the top, so their arcs would be lost.
# Each phase is defined again with clk_test among its pins and its own edges,
# so that its arcs start at the test clock edge on which the phase changes.
# clk_test then carries five clocks, and the view has no insertion delay arc.
if {$mode eq "shift"} {
  sta::update_generated_clks
  set test_half [expr {[get_property [get_clocks clk_test] period] / 2.0}]
  foreach phase [get_clocks clk_shift*] {
    set name [get_name $phase]
    lassign [lmap time [$phase waveform] {sta::time_sta_ui $time}] rise fall
    set edges {}
    foreach time [list $rise $fall [expr {$rise + [sta::time_sta_ui [$phase period]]}]] {
      set edge [expr {$time / $test_half}]
      if {abs($edge - round($edge)) > 0.001} {
        error "views: $name changes at $time ps, off the edges of clk_test"
      }
      lappend edges [expr {round($edge) + 1}]
    }
    set pins [concat [get_property $phase sources] [get_ports clk_test]]
    create_generated_clock -name $name -source [get_ports clk_test] -master_clock clk_test -add \
      -edges $edges $pins
    puts "views: $name on [llength $pins] pins, edges $edges of clk_test"
  }
  set_propagated_clock [all_clocks]
}

# PARASITICS
if {$parasitics eq "placement"} {
  set_top_layers
  estimate_parasitics -placement
} else {
  # Dividers in cell and net names are escaped for the SPEF reader, as in the
  # final stage.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
      $object rename [string map {/ \\/} $name]
    }
  }
  read_spef $parasitics
}

# TIMING VIEW
set process [dict get $top_corner_files $corner]
set library fxm_top_${mode}_$process
write_timing_model -library_name $library -cell_name fxm_top $::env(VIEW_DIR)/$library.lib
