======================
Cells added at the top
======================

Written by flow/scripts/added_cells.py from ``build/top``, run M12.

The final layout (``build/top/6_final.def``) holds 379,806 instances. 22,174 of them are leaf cells of the synthesized netlist (``build/top/1_synth.v``, flattened from ``fxm_top``), 8 are the partitions ``u_part0`` to ``u_part7``, and the other 357,624 were added by the flow. A name is compared with the DEF's escapes removed. Each added cell is given a cause by its name below, and taps, end caps and fill also by their masters. Areas are the cells' LEF sizes.

1 synthesized cell is not in the final layout: ``_65_``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 34 22

   * - Cause
     - Cells
     - Area (um2)
     - Recognised by
     - Count in the logs
   * - Input port buffers
     - 2,168
     - 159.3
     - ``input<n>``, named by buffer_ports (global placement)
     - 2,168 (``global_place.log``, RSZ-0027)
   * - Output port buffers
     - 1,669
     - 121.7
     - ``output<n>``, named by buffer_ports (global placement)
     - 1,669 (``global_place.log``, RSZ-0028)
   * - Buffers of the ports that buffer_ports passes over
     - 27
     - 2.1
     - ``port_buffer_<port>``, global_place.tcl
     - 27 (``global_place.log``)
   * - Clock buffers of early port registers (ECO)
     - 0
     - 0.0
     - ``port_delay_<round>_<n>``, eco_fixes.tcl
     - 0 (``5_eco_func_slow.log``, one line each)
   * - Electrical repair buffers
     - 4,948
     - 1,562.8
     - ``wire``, ``load_slew``, ``max_cap``, ``max_length``, ``fanout`` and a number, named by repair_design
     - 4,948 (RSZ-0038 in ``cts.log``, ``global_route.log``, ``5_eco_func_slow.log``)
   * - Scan-enable tree
     - 288
     - 31.0
     - ``scan_en_int_tree<level>_<n>``, place.tcl
     - 288 (``place.log``, by level)
   * - Lockup latches of the top's chains
     - 9
     - 2.0
     - ``scan_lockup_out_<chain>`` and ``scan_lockup_tree_<chain>``, stitch.tcl
     - 9 (``global_place.log``, stitching)
   * - Tie cells beside far constant pins (ECO)
     - 8
     - 0.3
     - ``tie_eco_<n>``, eco_fixes.tcl
     - 8 (``5_eco_func_slow.log``)
   * - Clock trunks, taps and port roots of the top's trees
     - 317
     - 73.9
     - ``top_clk*``, ``pair_clk*``, ``clk_core_root``, ``clk_ring_root``, cts.tcl
     - not counted; ``cts.log`` gives 10 trees and 86 taps
   * - Replicas of the pair test muxes on the ring muxes' shift phase, with their ties
     - 12
     - 0.9
     - ``pair<k>_ring_phase``, ``pair<k>_ring_phase_high``, ``pair<k>_ring_phase_low``, cts.tcl
     - not logged
   * - Repeaters of test_mode to the clock-mux selects
     - 5
     - 1.2
     - ``test_mode_select_<n>``, cts.tcl
     - not logged
   * - Clock-tree buffers below the taps
     - 716
     - 167.0
     - ``clkbuf_*``, named by clock_tree_synthesis
     - 716 (``cts.log``, CTS-0018 by tap)
   * - Buffer of the test-clock registers (ECO)
     - 1
     - 0.2
     - ``test_clock_registers``, eco_fixes.tcl, with the number that insert_buffer appends
     - 1 for 15 registers (``5_eco_func_slow.log``)
   * - Hold buffers
     - 7,546
     - 550.1
     - ``hold<n>``, named by repair_timing -hold
     - 7,530 by RSZ-0032, at least 7,542 by the repair tables (stages below)
   * - Setup repair buffers and clones
     - 0
     - 0.0
     - ``rebuffer``, ``split``, ``clone`` and a number, named by repair_timing -setup
     - 0 inserted or cloned (final rows of the setup repair tables)
   * - Other
     - 1
     - 0.1
     - no rule above; examples: ``eco_slew_1``
     - not logged
   * - All added logic
     - 17,715
     - 2,672.8
     -
     -

Taps, end caps and fill are not logic and are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 34 22

   * - Cause
     - Cells
     - Area (um2)
     - Recognised by
     - Count in the logs
   * - Tap cells
     - 5,132
     - 149.6
     - ``TAP_TAPCELL_ROW_*`` on a TAPCELL master, tapcell (floorplan)
     - not logged
   * - End caps
     - 14,476
     - 422.1
     - ``PHY_EDGE_ROW_*`` on a TAPCELL master, tapcell (floorplan)
     - not logged
   * - Decap fill
     - 272,110
     - 80,411.5
     - ``FILLER_*`` on a DECAP master, filler_placement (final)
     - not logged
   * - Filler cells
     - 48,191
     - 1,119.8
     - ``FILLER_*`` on a FILLER master, filler_placement (final)
     - not logged

Hold buffers by stage
=====================

Each stage's count is read from its RSZ-0032 line, or is 0 where RSZ-0033 reports no violations or the repair table ends at 0. The mode is the constraint set of the session, as the make file runs it. Where the table's buffer count falls back, the resizer has taken a buffer out again and restarted its count, so RSZ-0032 leaves out the buffers counted before the fall. The last row before each fall is added as a lower bound, and the rows are printed every ten endpoints, so a few more can be missing.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 24 10 12 18

   * - Stage
     - Mode
     - Corner
     - Log
     - Endpoints
     - Inserted (RSZ-0032)
     - Count restarts
   * - clock tree repair
     - func
     - slow and fast
     - ``cts_repair.log``
     - 5,658
     - 5,860
     - none
   * - mode hold
     - shift
     - slow and fast
     - ``hold_shift.log``
     - 104
     - 341
     - none
   * - mode hold
     - capture
     - slow and fast
     - ``hold_capture.log``
     - 696
     - 696
     - none
   * - mode hold
     - func
     - slow and fast
     - ``hold_func.log``
     - 0
     - 0
     - none
   * - first ECO round
     - func
     - slow
     - ``5_eco_func_slow.log``
     - 0
     - 0
     - none
   * - first ECO round
     - func
     - fast
     - ``5_eco_func_fast.log``
     - 128
     - 114
     - 1 restart, at least 12 buffers before it
   * - first ECO round
     - shift
     - fast
     - ``5_eco_shift_fast.log``
     - 10
     - 11
     - none
   * - first ECO round
     - capture
     - fast
     - ``5_eco_capture_fast.log``
     - 505
     - 505
     - none
   * - first ECO round
     - func
     - slow
     - ``5_eco_edits.log``
     - 0
     - 0
     - none
   * - last ECO round
     - func
     - slow
     - ``5_eco_last_func_slow.log``
     - 0
     - 0
     - none
   * - last ECO round
     - func
     - fast
     - ``5_eco_last_func_fast.log``
     - 3
     - 3
     - none
   * - last ECO round
     - shift
     - fast
     - ``5_eco_last_shift_fast.log``
     - 0
     - 0
     - none
   * - last ECO round
     - capture
     - fast
     - ``5_eco_last_edits.log``
     - 0
     - 0
     - none
   * - All stages
     -
     -
     -
     -
     - 7,530
     - at least 7,542 in all

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Mode
     - RSZ-0032
     - With the restarts
   * - func
     - 5,977
     - 5,989
   * - shift
     - 352
     - 352
   * - capture
     - 1,201
     - 1,201

The final layout holds 7,546 ``hold*`` cells, 16 more than the sum of the RSZ-0032 lines and 4 more than the lower bound from the tables. Setup repair removed 0 buffers in these stages, of kinds that its log does not give. The layout gives no stage or mode for a hold buffer, only the total.

Cells changed in place
======================

These keep their names and add no cells.

.. list-table::
   :header-rows: 1
   :widths: 40 10 40

   * - Change
     - Cells
     - Source
   * - Resized by electrical repair
     - 1,749
     - final rows of the repair_design tables (RSZ-0039)
   * - Resized or moved to a faster flavour by setup repair
     - 6
     - final rows of the setup repair tables in 6 logs
   * - Buffers of any kind removed by setup repair
     - 0
     - final rows of the setup repair tables (RSZ-0059)
   * - Resized by hold repair
     - 0
     - final rows of the hold repair tables
   * - Slow buffers on far loads made BUFx12f (ECO)
     - 0
     - ``5_eco_last_func_slow.log``
   * - Clock buffers over late port registers made SLVT (ECO)
     - 0
     - ``5_eco_last_func_slow.log``
   * - Buffers on setup paths made SLVT after the last route
     - 0
     - ``swap.log``
