=====================================
make signoff from a clean clone (M1)
=====================================

``make signoff`` rebuilds both levels from the committed files and then runs the sign-off
command on each configuration, the power and drop runs in both modes and the project's own
checks, writing each verdict to ``build/signoff/verdicts.txt``.

M1 ran it on a fresh clone of commit 43e834a, with ``build/`` a link to an empty folder, at the
Makefile's four threads (twelve for the top's detailed and ECO routes)::

  git clone REPOSITORY fxm_signoff && cd fxm_signoff && make signoff

The clone was brought to commit 53f5fb3 at 02:05, during the partition's ECO stage and before
any top stage had started. That commit changed the top's ECO sessions (the placement estimate
before the SPEF), a probe and records, and nothing that the partition's stages read.

Stages reached
==============

The table lists each stage with the time at which its output was written (UTC, on the day the
run started) and its figures from the stage's own log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - started
     - 00:46
     - commit 43e834a
   * - partition synthesis to global route
     - 00:47 to 00:57
     - synthesis, floorplan, grid, scan, placement, tree and global route
   * - partition detailed route
     - 01:46
     - 17,054 violations after the first pass, 0 after the eighth, as in P13 and P14
   * - partition ECO
     - 01:56
     - 18 threshold swaps, one slew buffer, six resized cells, one clock pin moved to another
       leaf; its route went 44 -> 6 -> 7 -> 6 -> 6 -> 0, as in P14
   * - partition final, GDS, views, picture
     - 01:57 to 01:59
     - the three timing views in a session each
   * - top synthesis to clock tree and mode hold
     - 02:00 to 02:10
     - on the partition's hand-off views
   * - top global route
     - 02:25
     - 35,921 cells, setup +13.5 ps, hold +3.3 ps, as in T13
   * - top detailed route
     - 02:44
     - 11,622 -> 1,624 -> 889 -> 9 -> 2 -> 2 -> 0 violations, 341,576 vias, 28 minutes at twelve
       threads (peak 32.1 GB)
   * - top ECO, first round (placement estimate under the SPEF for the first time)
     - 02:45 to 03:06
     - func SS: setup -13.1 ps (1 endpoint) and hold -29.2 ps (2) before, ``repair_design`` found
       56 slew misses and put 37 buffers on them, with no ``EST-0027``; func FF: hold -31.2 ps on
       776 endpoints repaired; shift FF: hold -45.0 ps on 5 repaired; capture FF clean; the last
       setup session mended -28.1 ps on 3 endpoints; 5,765 nets routed again with 21,423 held
       (43 violations), then 85 nets with 15,724 held, clean
   * - top ECO, last round
     - 03:07, stopped
     - setup and hold clean before it; 13 clock buffers of tap ``top_clk_tap4_east_south`` to
       SLVT; 98 nets over 290 ps, of which 3 had weak buffer drivers and took BUFx12f and 95 are
       driven by BUFx24, BUFx16f or the ring's INVx4; then the hold repair stopped with
       ``EST-0104`` (inconsistent parasitics state), because the swaps had been made in the
       database past the estimator, and ``make`` stopped
   * - resumed on commit 15c2888
     - 03:23
     - the last round estimates again and reads the SPEF again after its swaps; since
       ``flow/top/eco.tcl`` changed, ``make signoff`` redid the first round as well
   * - top ECO, first round again
     - 03:24 to 03:41
     - the same figures as its first run (the change lies in the last round only)
   * - top ECO, last round
     - 03:46 to 03:52
     - func SS: clean before and after, 13 clock buffers to SLVT, 3 weak drivers to BUFx12f,
       95 nets over 290 ps left; func FF: hold -1.4 ps on one endpoint repaired; shift and
       capture clean; 194 nets routed again with 8,892 held (2 violations), then 4 nets clean
   * - top final, GDS, views, picture
     - 03:52 to 03:56
     - the final report (both corners in one session) read -7.9 ps setup and +8.0 ps hold

Sign-off steps taken beside the build
=====================================

So that the top's sign-off could start as soon as its layout was written, the sign-off
steps of ``make signoff-run`` that need only the partition were run by hand, in the clone,
with the recipe's own command lines, while the top was being built:

- ``signoff run signoff/fxm_partition.toml -j 4 --out build/signoff/fxm_partition`` (02:09 to
  02:36): SIGNOFF PASS, 28 passed, every figure equal to P13's and P14's: setup +21.4 ps
  (func, SS), hold +7.5 ps (func and capture, FF), port-register skew 40.3 ps, 315,247 um of
  wire and 414,447 vias, 32,654 cells, 34.75 mW, drop 0.34%, DRC clean, record matched.
- the partition's power and drop runs of ``make power-signoff`` (``power-partition-func``,
  ``-bist`` and ``-shift``), one after another at three jobs.

The top's first sign-off, and a swap stage
==========================================

``make signoff`` was stopped when its build ended (03:56), and the top's sign-off was started
with ``signoff-run``'s command line at twelve jobs and ``--record``. Its timing groups
reported within three minutes: setup -8.2 ps in func at SS on one endpoint, ``cli2_valid``
into ``u_part2/cli_valid`` behind seven hold buffers, where hold at FF had +16.1 ps (capture)
and +20.3 ps (func) to spare; hold met everywhere (+8.0 ps at FF); 32 pins over the slew
limit at SS (up to 528 ps at ``wire4866/A``), 31 at TT and 29 at FF. LVS, power, grid,
macros, gatesim and mutants passed before it was stopped at 04:08, with DRC at 32 of its 515
windows.

The setup miss was mended by a new stage of the flow on the routed database,
``5_swap.odb`` (``flow/top/eco_swap.tcl``, commit 250b11e): on a new extraction of the last
round's result, each endpoint under 10 ps in func at SS has the buffers of its worst path
moved to SLVT, from the endpoint back, until it reaches 10 ps; then every mode is checked at
both corners, and the stage fails on any miss. It reproduced sign-off's -8.2 ps, moved
``hold5117`` and ``hold8678`` to SLVT (+11.1 ps), and its checks read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +10.3
     - +32.3
     - +183.7
     - +8.0
   * - capture
     - +146.8
     - +32.1
     - +362.9
     - +8.0
   * - shift
     - +200.2
     - +32.3
     - +325.6
     - +8.0

Run on the unswapped database (``SWAP_FROM=5_eco_last``), the check failed as it should:
``SWAP check func slow: 1 setup endpoints below 0, worst -8.2 ps``. ``make top-final
top-image`` then wrote the final database, GDS, views and picture again (04:09 to 04:16), and
the top's sign-off was started again on them.

Sign-off of both levels
=======================

The top's sign-off ran again on the swapped layout with ``signoff-run``'s command line at
twelve jobs and ``--record`` (04:16 to 04:53)::

  signoff run signoff/fxm_top.toml -D partition_views=build/partition/views \
    -D partition_abstract=build/top/tree_views -D partition_report=build/signoff/fxm_partition/report.json \
    -j 12 --out build/signoff/fxm_top --record

  SIGNOFF FAIL fxm_top (not signed off): 24 passed; failed: clocks; open: drc, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its clocks group failed on one item only, the pending row of T13's port-register skew: "nothing
fails under the pending row fxm_top:clocks:*: remove the row". Port-register skew is 34.5 ps
against 44.4 ps for clk_core at SS (0 of 1,618 over), 30.6 ps at TT and 32.9 ps at FF, so the
SLVT clock buffers of the last round mended it. The row was taken out (commit 3792c0d), and the
top's sign-off ran once more with the same command line on the same layout (05:06 to 05:48)::

  SIGNOFF OPEN fxm_top (not signed off): 25 passed; open: drc, electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equalled the first run's, and both wrote the same rows to ``runs/signoff.csv``.

.. list-table:: The top in M1, from the sign-off report
   :header-rows: 1

   * - Item
     - M1
     - T13
   * - setup, worst (func, SS)
     - +10.3 ps
     - -42.5 ps
   * - hold, worst (FF, every mode)
     - +8.0 ps
     - +9.0 ps
   * - port-register skew, clk_core (limit 44.4 ps)
     - 34.5 ps at SS
     - 47.2 ps at SS
   * - slew (limit 320 ps)
     - 32 pins at SS, 31 at TT, 29 at FF, up to 528 ps (pending)
     - 53 pins, up to 649 ps
   * - power (func, SS, workload)
     - 48.60 mW
     - 49.56 mW
   * - IR drop, the top's share
     - 1.06%
     - 1.06%
   * - cells, wire, vias
     - 39,192 cells, 885,838 um, 358,247 vias
     - 42,468 cells, 890,368 um, 375,776 vias
   * - routing, LVS, grid, macros, power, gatesim, mutants
     - pass
     - pass
   * - DRC (515 of 2,575 windows drawn)
     - 9,222 M4.W.3 markers (tool row), every other rule passed; 474,907 markers in the 17
       rules that stock blocks break too, not judged
     - not finished

The power and drop runs of ``make power-signoff`` ran with their own command lines (top func
04:16 to 04:36, top shift to 04:56), and the own checks of ``signoff-run`` one after another,
with these verdicts:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - fxm_partition
     - SIGNOFF PASS
     - 28 passed (above)
   * - fxm_top
     - SIGNOFF OPEN
     - 25 passed; open: slew, DRC tool row (second run; the first failed on the stale clocks
       row only)
   * - power-signoff
     - ran
     - partition 34.75 mW (ODU), 30.48 mW (BIST), 8.49 mW (shift); top 48.60 mW (func),
       14.01 mW (shift)
   * - test, partition-check, top-check
     - pass
     -
   * - check-scan-partition
     - pass
     - 16 chains shifted, capture unloaded without an unknown bit
   * - check-scan-top
     - pass
     - all 24 chains, ten bursts, 2,274 shifts, 54,576 unloaded bits compared (579 s)
   * - check-flat-timing
     - FAIL
     - 5 of 9 runs: setup -36.8 ps (func, SS), hold -1.6 ps (func, FF), -40.7 to -49.8 ps
       (shift), -0.7 ps crossing hold (shift, FF); capture passes (pending)
   * - check-slvt
     - pass
     - partition 25.70%, top 16.84% (limit 32%)
   * - check-strobe
     - pass
     - 2 cycles to all 8 marker registers
   * - check-negative-netlist, check-negative-top
     - pass
     -
   * - check-ir, check-ir-fault
     - pass
     - func 1.34% VDD, 1.75% VSS; shift 0.47% VDD, 0.71% VSS (limit 3%)
   * - check-drc-sram-pins, -fault
     - pass
     - all 9,222 M4.W.3 markers of the whole DRC lie on SRAM M4 pins (20,576 rectangles)

make signoff in one go (M3)
===========================

M3 ran ``make signoff`` on a fresh clone of commit b80cfa7, the first commit with the top's
global routes over the partitions (T15 in ``runs/top_flow.rst``), with ``build/`` a link to an
empty folder on a machine with nothing built, at the Makefile's four threads (twelve for the
top's detailed and ECO routes). The clone was brought to commit 6e543f2 during the
partition's detailed route; that commit changed only the recipe of ``signoff-run``, which
runs the five power and drop runs three at a time beside the own checks, and no stage of
either level. The run started at 07:53 and ended at 12:03 (UTC), with no stop and no step run
by hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - partition synthesis to global route
     - 07:55 to 08:07
     - as in M1
   * - partition detailed route
     - 09:03
     - 17,054 -> 4,012 -> 3,466 -> 233 -> 50 -> 12 -> 12 -> 0 violations, as in M1
   * - partition ECO
     - 09:12
     - 18 threshold swaps; its route went 44 -> 6 -> 7 -> 6 -> 6 -> 0, as in M1
   * - partition final, GDS, views, picture
     - 09:13 to 09:16
     - the three timing views in a session each
   * - top synthesis to clock tree and mode hold
     - 09:17 to 09:28
     - on the partition's hand-off views
   * - top global route
     - 09:30
     - 35,672 cells, M7 demand 114,048, no overflow, setup +14.8 ps, hold +6.4 ps, as in T15
   * - top detailed route
     - 10:07
     - 10,622 -> 1,502 -> 885 -> 25 -> 6 -> 3 -> 2 -> 2 -> 0 violations, 339,687 vias, 36.5
       minutes at twelve threads (peak 32.3 GB)
   * - top ECO, first round
     - 10:08 to 10:24
     - func SS: setup clean and hold -4.4 ps (2 endpoints) before, ``repair_design`` found 4
       slew misses (M1: 56); func FF: hold -36.4 ps on 1,291 endpoints repaired; shift FF: hold
       -23.3 ps on 17 repaired; capture FF clean; the setup session mended -41.4 ps on 6
       endpoints; 7,341 nets routed again (514 -> 73 violations), then 144 nets, clean
   * - top ECO, last round
     - 10:25 to 10:31
     - setup and hold clean before it; 49 nets over 290 ps, one driver resized and 48 left
       (driven by BUFx24 or the ring's INVx4 and INVx5); 264 nets routed again (39 -> 1
       violations), then 2 nets, clean
   * - top swap stage
     - 10:33 to 10:35
     - func SS setup -14.9 ps on 3 endpoints before; 10 buffers to SLVT on the paths to
       ``cli_valid`` of ``u_part2`` to ``u_part5`` and to ``scan_tail[15]``; then every mode at
       both corners met: setup +8.8 ps (func, SS), hold +9.6 ps (capture, FF)
   * - top final, GDS, views, picture
     - 10:35 to 10:39
     -
   * - sign-off of the partition
     - 10:39 to 10:48
     - SIGNOFF PASS, 28 passed
   * - sign-off of the top
     - 10:49 to 11:32
     - SIGNOFF FAIL, see below
   * - power and drop runs, own checks
     - 11:33 to 12:03
     - the five power runs took 11:33 to 11:48 beside the own checks

Verdicts
--------

``build/signoff/verdicts.txt`` of M3::

  fxm_partition: SIGNOFF PASS fxm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  fxm_top: SIGNOFF FAIL fxm_top (not signed off): 25 passed; failed: electrical, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  power-signoff: ran
  test: pass
  partition-check: pass
  top-check: pass
  check-scan-partition: pass
  check-scan-top: pass
  check-flat-timing: FAIL
  check-slvt: pass
  check-strobe: pass
  check-negative-netlist: pass
  check-negative-top: pass
  check-drc-sram-pins: pass
  check-drc-sram-pins-fault: pass
  check-ir: pass
  check-ir-fault: pass

The top failed on two stale entries only. Its electrical group found no pin over the slew
limit in any mode or corner (worst 302.7 ps at ``load_slew129/A`` at SS, 272.2 ps at FF) and
failed on the pending row of M1's slew misses: "nothing fails under the pending row
fxm_top:electrical:slew/*: remove the row". Its record group failed on the wire length,
843,040 um against M1's recorded 885,840 um, since the layout had changed. The row was taken
out (commit 9a2f432), and the top's sign-off ran again on M3's build with ``signoff-run``'s
command line at eight jobs and ``--record`` (11:36 to 12:28)::

  SIGNOFF OPEN fxm_top (not signed off): 27 passed; open: drc; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

.. list-table:: The top in M3, from the sign-off report
   :header-rows: 1

   * - Item
     - M3
     - M1
   * - setup, worst (func, SS)
     - +8.8 ps (``cli7_valid`` to ``u_part7/cli_valid``)
     - +10.3 ps
   * - hold, worst (FF, every mode)
     - +9.6 ps (capture), +10.1 ps (func and shift)
     - +8.0 ps
   * - port-register skew, clk_core (limit 44.4 ps)
     - 36.9 ps at SS, 33.2 ps at TT, 31.2 ps at FF
     - 34.5 ps at SS
   * - slew (limit 320 ps)
     - 0 pins over; worst 302.7 ps at SS
     - 32 pins at SS, up to 528 ps
   * - power (func, SS, workload)
     - 48.72 mW
     - 48.60 mW
   * - IR drop, the top's share (limit 2%)
     - 0.87% VDD, 1.06% VSS
     - 1.06%
   * - wire
     - 843,040 um
     - 885,838 um
   * - DRC
     - 9,518 M4.W.3 markers, all on SRAM pins (``make check-drc-sram-pins``); the other
       rules passed
     - 9,222 markers of the same kind

The partition's figures equalled M1's: setup +21.4 ps (func, SS), hold +7.5 ps (FF),
34.75 mW. ``make check-ir`` read 1.34% VDD and 1.74% VSS in func and 0.37% and 0.50% in shift
against 3% at 1.25 times power.

Flat timing on M3's netlists and SPEFs failed in four of nine runs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst
   * - func
     - slow
     - -55.2 (TNS -357.0)
     - +22.3
     - the eight partitions' ``u_client_rx/u_data_gate/u_icg/ENA`` (-37.2 to -55.2)
   * - shift
     - slow
     - +241.4
     - -66.0
     - ``u_part5/u_ring_node/u_cm_ack_sync/stage1`` D pin
   * - shift
     - typical
     - +317.4
     - -67.6
     - the same
   * - shift
     - fast
     - +362.2
     - -70.3, crossing hold -0.7
     - the same; 278 of the 285 misses are inside the ring nodes, the rest at ``scan_out[14]``
       and ``scan_out[15]`` (-42.8) and the crossing from ``scan_head[5]`` into ``u_part0``

Func at TT and FF and capture at every corner passed.

make signoff on the changed RTL (M4)
====================================

M4 ran ``make signoff NUM_CORES=12 RUN_NAME=M4 SIGNOFF_RECORD=--record`` on a fresh clone of
commit 11b8127, the first with the top's bounds on the ring reset into the GID synchronizers
and on ``scan_en_int`` into the ring flops in capture, and with the partition's sign-off run
beside the top's build. ``build/`` was a link to an empty folder. It started at 22:38 and
stopped at 23:59 (UTC) with nothing done by hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - partition synthesis to global route
     - 22:39 to 22:52
     - at the frozen core, die 19,276.6 um\ :sup:`2`; setup +10.3 ps, hold +14.7 ps at global
       route
   * - partition detailed route
     - 23:18
     - 17,092 -> 3,873 -> 3,425 -> 162 -> 15 -> 9 -> 9 -> 0 violations, 27 minutes at twelve
       threads
   * - partition ECO
     - 23:26
     - 7 threshold swaps, 6 drivers resized, 1 buffer; no clock pin over 55 ps, so none moved;
       setup +6.4 ps, hold +9.8 ps; its route 132 -> 6 -> 3 -> 3 -> 0
   * - partition final, GDS, views, picture
     - 23:27 to 23:30
     -
   * - top synthesis to clock tree
     - 23:31 to 23:39
     - on the partition's views
   * - top tree repair
     - 23:39
     - stopped: the stage's SDC reading failed on a warning, see below
   * - sign-off of the partition, beside the top
     - 23:30 to 23:59
     - SIGNOFF FAIL, see below

The top stopped at its tree repair stage. The guard that sets the ring reset bound only where
a path exists searches for one, and with the partition's routed views that search crossed
between ``clk_core`` and ``clk_ring`` and printed STA-1010 (no common period), which the top
flow's SDC reading takes for a fault::

  Error: cts_repair.tcl, 4 SDC constraints/top_func.sdc: [WARNING STA-1010] No common period
  was found between clocks clk_core and clk_ring.

The floorplan and placement stages had read the same SDC on the partition's estimated views,
where no such path exists. Commit 27f5f2d holds the message back during the search; with it
the stage's SDC loads on M4's tree database and the bound applies (5,740.2 ps required at
``u_part7/ring_rst_n``).

The partition's sign-off read::

  SIGNOFF FAIL fxm_partition (not signed off): 23 passed; failed: clocks, electrical, sdc,
  goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Three of the four failures are pending rows that the build had closed: clocks ("nothing fails
under the pending row fxm_partition:clocks"), sdc and goals (die 19,276.6 um\ :sup:`2`). The
fourth is one pin over the slew limit at SS in every mode,
``u_frame_builder/u_gearbox_a/buffer[54]$_DFF_P_/D`` at 323.1 ps against 320, which the ECO
had read at 309.6 ps on its own extraction and so left, being more than 10 ps under. Commit
7e5e488 takes the three rows out and has the ECO take every pin within 25 ps of its limit to
30 ps under. The partition's other figures: setup +6.5 ps (func, SS), hold +0.9 ps (shift, FF,
``scan_en`` into ``u_ring_node/g_status_sync[7].u_status_sync/stage1`` SE, from the port's
minimum delay of 0) and +9.7 ps between registers, 34.74 mW, mutants passed (survivors 30 and
31 of the drawn set), bench, coverage, gate-level simulation, DRC, LVS and drop passed.

make signoff on the changed RTL (M5)
====================================

M5 ran the same command (``make signoff NUM_CORES=12 RUN_NAME=M5 SIGNOFF_RECORD=--record``)
on a fresh clone of commit 27f5f2d, with ``build/`` a link to an empty folder. It started at
23:56 (UTC) with nothing done by hand. Beside it, and on the same build, ``signoff run
--release`` ran at each level (see ``runs/release_1.0.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - partition synthesis to global route
     - 23:56 to 00:10
     - as in M4, setup +10.3 ps, hold +14.7 ps at global route
   * - partition detailed route
     - 00:41
     - as in M4, 30 minutes at twelve threads
   * - partition ECO
     - 00:52
     - 7 threshold swaps, 11 drivers resized, 3 buffers (one on the net of
       ``u_frame_builder/u_gearbox_a/buffer[54]``); no clock pin moved; setup +6.4 ps, hold
       +9.8 ps; its route 62 -> 7 -> 4 -> 0
   * - partition final, GDS, views, picture
     - 00:53 to 00:57
     -
   * - top synthesis to clock tree and mode hold
     - 00:59 to 01:15
     - the tree repair inserted 6,401 hold buffers at its 20 ps margin (T16: 1,791 at 15 ps)
   * - top global route
     - 01:17
     - setup +7.7 ps, hold -0.9 ps
   * - top detailed route
     - 02:10
     - 11,011 -> 1,467 -> 845 -> 39 -> 8 -> 6 -> 6 -> 2 violations, the last two from the
       eighth pass to the 24th, where the router stops; 52.5 minutes at twelve threads, peak
       32.8 GB
   * - top ECO, first round
     - 02:12 to 02:36
     - func FF: 2,379 endpoints under the 18 ps margin; 11,124 nets routed again (76 left),
       then 144 nets, clean
   * - top ECO, last round
     - 02:38 to 02:49
     - 505 nets routed again (15 left), then 30 nets, clean
   * - top swap stage
     - 02:50 to 02:53
     - func SS -6.7 ps at ``u_part2/cli_valid`` before it, through two hold buffers, which
       went to SLVT, and one clock buffer to SLVT for ``scan_tail[14]``; then every mode at
       both corners met: setup +10.8 ps (func, SS), hold +11.2 ps (func and shift, FF)
   * - top final, GDS, views, picture
     - 02:53 to 03:04
     -
   * - sign-off of the partition, beside the top
     - 00:57 to 01:33
     - SIGNOFF PASS, 27 passed
   * - sign-off of the top
     - 03:04 to 04:09
     - SIGNOFF FAIL, 25 passed, failed routing, open drc
   * - own checks and power runs
     - from 04:09
     - make test, partition-check, top-check and check-scan-partition passed; the rest had
       not ended when the machine stopped

The partition passed every check, with setup +6.4 ps (func, SS, ``cli_ready`` from ``rst_n``)
and hold +0.8 ps (shift, FF, ``scan_en`` into the SE pin of
``u_ring_node/g_status_sync[7].u_status_sync/stage1``), 34.735 mW, 19,276.6 um2 of die and
mutants 28 of 30 (17 of 20 in control). The top met timing in every mode and corner (setup
+10.8 ps at func SS, hold +11.2 ps at FF) and its drop, at 50.567 mW and 250,211 um2 of die,
with mutants 27 of 30 (17 of 20 in control). Its routing check failed on two M6 shorts:

.. code-block:: text

   net3918 (ring_rst_n) against the M6 obstruction of u_part2 at (183.425, 328.976)
   net3918 (ring_rst_n) against the M6 obstruction of u_part3 at (183.425, 448.528)

The router ended an M6 stub of a via stack 2 nm outside the partition's east edge and kept both
shorts from its eighth pass to its last, and neither ECO route counted them. The top's global
route stage now puts a 0.3 um strip of M6 blockage around each partition (commit 2db12cb).
The DRC stayed on its 'tool:' row with 9,422 markers of M4.W.3.

The machine stopped while flat timing, the top's scan check, the SLVT, strobe, negative,
SRAM-pin, shift-skew, view and drop checks were running, so none of their results, nor the
exit status of ``make signoff``, was read, and the build was lost. The count of 9,422 was not
checked by ``make check-drc-sram-pins``. ``make check-bist-netlist`` had been run on M5's
netlists before and passed (see ``doc/bist.rst``).

The per-mode slack figures of M5 were not kept.

make signoff with the M6 strips (M6)
====================================

M6 ran ``make signoff NUM_CORES=12 RUN_NAME=M6 SIGNOFF_RECORD=--record`` on a fresh clone of
commit 2db12cb, with ``build/`` a link to an empty folder and an empty home folder, from 04:35
to 08:49 (UTC) with nothing done by hand. It exited with status 2. Beside it, on the same
build, ``signoff run --release`` ran at each level (``runs/release_1.0.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - partition synthesis to GDS and views
     - 04:35 to 05:22
     - figure for figure as M5 (29,150 synthesized cells, setup +6.4 ps, hold +0.8 ps)
   * - sign-off of the partition, beside the top
     - 05:22 to 05:52
     - SIGNOFF PASS, 27 passed
   * - top synthesis to mode hold
     - 05:23 to 05:34
     -
   * - top global route
     - 05:36
     - setup +7.7 ps, hold -0.9 ps, as in M5
   * - top detailed route
     - 06:21
     - 11,047 -> 1,552 -> 968 -> 39 -> 7 -> 7 -> 2 violations, then 3 from the 14th pass to
       the 20th and last
   * - top ECO, first round
     - 06:23 to 06:50
     - func FF: 912 endpoints under 0 (worst -29.1 ps) before it; 8,968 nets routed again
       (92 violations left), then 176 nets, clean
   * - top ECO, last round
     - 06:51 to 07:01
     - 349 nets routed again (9 left), then 18 nets, clean
   * - top swap stage
     - 07:04
     - func SS -21.0 ps at ``u_part2/cli_valid`` before it; 9 cells to SLVT (hold and input
       buffers on ``u_part2``, ``u_part3`` and ``u_part5``'s ``cli_valid``, one clock buffer for
       ``scan_tail[14]``); after it +11.7 ps
   * - top final, GDS, views, picture
     - 07:06 to 07:15
     -
   * - sign-off of the top
     - 07:15 to 08:01
     - SIGNOFF OPEN, 25 passed, open routing and drc
   * - own checks and power runs
     - 08:02 to 08:49
     - 15 of 18 pass; check-flat-timing, check-shift-skew and check-negative-top fail

The partition passed every check, as in M5. The top met every mode and corner, with setup
+11.7 ps (func, SS) and hold +3.4 ps (FF, in every mode), 50.07 mW, 250,211 um2 of die,
851,191 um of wire and 12,029 hold buffers (``runs/top_added_cells.rst``). The M6 strips
around the partitions cleared M5's two shorts at their east edge. The routing check failed on
three other markers, which stand open under the ``fxm_top:routing`` row:

.. code-block:: text

   fail rules/Metal_Spacing/M5: VDD and hop_addr[33] at 98.832 509.398 um,
                                VDD and hop_addr[37] at 98.748 509.422 um
   fail rules/Lef58SpacingEndOfLine/M5: VDD and hop_addr[37] at 98.748 509.422 um

They are the three that detailed routing left. Neither net was changed by an ECO round, so no
ECO route touched them. The command's DRC found the same fault as two M5.S.2 markers at
(98.75, 509.41) and (98.75, 509.43) um, beside 9,422 markers of M4.W.3 in 515 drawn windows,
all of which ``make check-drc-sram-pins`` found on SRAM M4 pins. The top read OPEN only because
the ``fxm_top:drc`` row covered the whole DRC item, so the two M5.S.2 markers now have a row of
their own, and the 'tool:' row covers M4.W.3 alone.

The cause is in the top's grid. The VDD strap is an M5 segment from (98.712, 509.433) to
(98.832, 517.073) um in the 9.18 um channel between ``u_part3`` (top edge at 509.22 um) and
``u_part4``, and it stands over the place where both nets reach ``u_part3``'s pins on its north
edge. In scratch run S2, on a copy of M6's build, the first ECO round took the nets of every
violation that detailed routing left as changed nets too (commit a400a23). Routed again, the
two nets still ended with two violations (``hop_addr[37]`` on M4 against ``u_part3``'s
obstruction at (98.71, 509.22) um, ``hop_addr[33]`` on M5 against the strap), and the last ECO
route stopped the flow, as it must. That change was taken out again (commit 44c4931), because a
clean build would stop the same way. The strap has to leave the partitions' pin columns.

Flat timing passed eight of nine runs. In func at SS it read -2.7 ps setup (four endpoints,
-8.1 ps in all) from the top's ``cli6_valid`` port into the enable of ``u_part6``'s client data
clock gate, through four hold buffers of the top and one of the partition, where the top's own
sign-off read +11.7 ps at the partition's ``cli_valid`` pin through the timing view. Every
``scan_en_int`` path met in shift and capture at every corner (setup at least +923.1 ps, hold
at least +38.6 ps).

.. code-block:: text

   Mode     Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Result
   func     slow     -2.7       -8.1       27.7      0.0       FAIL
   func     typical  127.6      0.0        20.3      0.0       PASS
   func     fast     183.7      0.0        3.4       0.0       PASS
   shift    slow     192.3      0.0        35.1      0.0       PASS
   shift    typical  272.2      0.0        20.3      0.0       PASS
   shift    fast     318.2      0.0        3.4       0.0       PASS
   capture  slow     62.7       0.0        19.8      0.0       PASS
   capture  typical  252.0      0.0        18.2      0.0       PASS
   capture  fast     363.0      0.0        3.4       0.0       PASS

``make check-shift-skew`` failed on seven of 24 partition and corner pairs. On the final layout
the clk port of ``u_part2`` arrives up to 153.7 ps after its clk_ring port at SS (``u_part3``
136.3 ps, ``u_part1`` 109.0 ps, ``u_part0`` 101.6 ps), against the 100 ps that the
partition's shift constraints take. Flat timing, which times those paths without that
assumption, passed every shift run. ``make check-negative-top`` failed as a consequence: its
planted late clk_ring on ``u_part3`` was found, but the check also failed on ``u_part2``,
which the case does not allow.

.. list-table:: M6, worst slack by mode and corner (ns, setup / hold), from each level's report
   :header-rows: 1

   * - Mode
     - Partition SS
     - Partition TT
     - Partition FF
     - Top SS
     - Top TT
     - Top FF
   * - func
     - .0064 / .0259
     - .0644 / .0168
     - .0948 / .0106
     - .0117 / .0372
     - .1333 / .0264
     - .1880 / .0034
   * - shift
     - .2774 / .0259
     - .3410 / .0168
     - .3715 / .0008
     - .1923 / .0389
     - .2722 / .0264
     - .3182 / .0034
   * - capture
     - .2024 / .0259
     - .2660 / .0168
     - .2965 / .0106
     - .0659 / .0293
     - .2516 / .0264
     - .3623 / .0034

Scratch run S2 on M6's build
============================

S2 tried the fixes of M6's routing fault and of its flat-timing miss on a copy of M6's build
folder, with the stages before them kept. It is not a clean build, and nothing of it is part
of release 1.0.

- Routing the nets again. With the first ECO round taking the nets of detailed routing's last
  violations as changed nets (commit a400a23), ``hop_addr[33]`` and ``hop_addr[37]`` were routed
  again, 93 violations in the first pass and 2 after the second: ``hop_addr[37]`` on M4 against
  ``u_part3``'s obstruction at (98.71, 509.22) um and ``hop_addr[33]`` on M5 against the VDD
  strap. The last ECO route then stopped the flow, so the change was taken out (commit
  44c4931).
- The grid. The top's M5 straps, at the partition's pitch of 5.4 um, run through the channels
  between the partitions, and on M6's grid 28 of the 1,024 partition pins on M5 (north and south
  edges) had a VDD or VSS strap within 0.2 um of them and within 1 um of the edge, among them the
  pins of ``u_part3`` where the two nets end. The grid stage now puts an M5 obstruction over
  each such pin, 0.25 um to each side and 1 um out from the edge, while pdngen runs, which cuts
  the straps there, and takes the obstructions out again. ``flow/top/check_pin_straps.tcl``,
  now run at the end of the grid stage, fails on M6's grid (28 pins) and passes on the new one
  (none of 1,024), on which ``check_power_grid`` finds every shape of both nets connected. The
  change needs a new build, from the grid onwards, before routing can show it.
- The swap stage. Flat timing read 14.4 ps less than the top's view at ``u_part6``'s client
  data clock gate. The swap stage now takes every endpoint on a partition pin up to 25 ps
  instead of 10. Run from M6's last ECO database, it swapped 19 cells (M6: 9), all hold and
  input buffers on the eight ``cli_valid`` paths and the clock buffer for ``scan_tail[14]``,
  and its checks in every mode at both corners passed (setup at least +17.5 ps, hold at least
  +3.4 ps). Flat timing on the result passed all nine runs:

.. code-block:: text

   Mode     Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Result
   func     slow     10.1       0.0        27.7      0.0       PASS
   func     typical  127.6      0.0        20.3      0.0       PASS
   func     fast     183.7      0.0        3.4       0.0       PASS
   shift    slow     192.3      0.0        35.1      0.0       PASS
   shift    typical  272.2      0.0        20.3      0.0       PASS
   shift    fast     318.2      0.0        3.4       0.0       PASS
   capture  slow     62.7       0.0        19.8      0.0       PASS
   capture  typical  252.0      0.0        18.2      0.0       PASS
   capture  fast     363.0      0.0        3.4       0.0       PASS

Not run on S2: the sign-off of the top, the shift skew and the other own checks, and any stage
with the new grid.

Runs M7 and M8 (commits 1480164 and d5121c5)
============================================

M7 started ``make signoff NUM_CORES=12 RUN_NAME=M7 SIGNOFF_RECORD=--record`` on a fresh clone of
commit 1480164 at 10:02 (UTC). Its grid stage passed the new strap check ("PIN STRAPS PASS: none
of 1024 partition M5 pins has a top supply strap on M5 beside it"). It was stopped at 11:04,
in the top's detailed routing, to make way for M8 with the tree change below, since a build
without it could not pass the shift skew check.

The shift skew of M6 had two causes, both read from M6's final layout at SS:

- In shift a pair's clk pins take the phase through the pair's test mux and its clock mux,
  and its clk_ring pins through the ring mux alone. The extra AO22 arc put the clk pins
  34.4 ps later, at every pair.
- The eight pair trees shared one column of the strip, and their repeater nets lay on
  neighbouring M5 tracks for 120 um and more. Their lengths and layers were equal (about
  123 um of M5 each), but coupling was 0.22 fF/um to each neighbour against 0.03 fF/um to
  ground, so a trunk between two others took twice the capacitance of one at the edge. The
  first two repeater nets to ``u_part2``'s clk pin had 23.0 and 30.5 fF, those to its clk_ring
  pin 12.4 and 20.7 fF. This made the clk pin 76 ps later than the clk_ring pin, on top of the
  mux.

The tree stage now puts a replica of the test mux (the same AO22 cell, B2 tied high and A1 and
A2 tied low, as the test mux stands in shift) between the phase register and each ring mux,
gives each pair tree a column of its own, 2 um apart, and gives the trees' repeater nets a rule
of four times the M5 spacing (commit d5121c5). On a copy of M6's placement (scratch run S3) the
skew at the tree, on estimated wires, fell from up to 97.0 ps to 68.2 ps at SS, with each
port's mean now within 6 ps of the other's.

M8 ran the same command on a fresh clone of commit d5121c5 from 11:04. It stopped at 13:24 in
the top's first ECO round, with exit status 2, before any sign-off of the top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - partition synthesis to GDS and views
     - 11:04 to 11:37
     - figure for figure as M6 (setup +6.4 ps, hold +0.8 ps, 34.74 mW)
   * - sign-off of the partition, beside the top
     - to 12:01
     - SIGNOFF PASS, 27 passed; with ``--release`` 12:01 to 12:31, SIGNOFF PASS, 28 passed
   * - top synthesis to mode hold
     - 11:40 to 11:48
     - grid stage "PIN STRAPS PASS"; 63 pair trunk nets on their own rule
   * - top global route
     - 11:50
     - setup +9.1 ps, hold -0.9 ps (M6: +7.7, -0.9)
   * - top detailed route
     - 12:26
     - 11,564 -> 1,560 -> 890 -> 37 -> 4 -> 3 -> 3 -> 0 violations (M6 kept 3 on M5 beside the
       strap over ``u_part3``'s pins)
   * - top ECO, first round
     - 12:26 to 13:24
     - func SS before it: setup -61.7 ps (9 endpoints), hold -101.6 ps (1,539 endpoints),
       against -3.0 ps and -25.5 ps in M6; 4,501 hold buffers in its sessions (M6: 2,720);
       12,037 nets routed again (M6: 8,968), 271 violations left, then 443 nets, 8 left

``make check-shift-skew``'s script, run by hand on the routed database with the ECO stage's
extraction (``build/top/5_route.odb``, ``eco/route.spef``), passed every partition at SS and FF:
at most 50.1 ps at SS (``u_part6``) and 34.9 ps at FF, against 153.7 and 109.5 ps on M6's final
layout. The routed clk pins of ``u_part2`` now arrive at 1,706.9 to 1,774.7 ps at SS, 170 ps
sooner than in M6.

That speed-up is what stopped the build. The pair trunks lost their coupling, but the top's own
two trunks still shared a column, so in func the partitions' clock pins came about 150 ps
earlier against the top's registers than the balance that the tree sets on estimated wires.
Hold repair doubled, and the ECO route could not fit its nets around ``u_part4``'s east edge:
the last eight markers, shorts on M2, M4 and M6 and one M3 spacing, lie within
(189.0, 564.9) to (191.4, 568.3) um. The top's trunks now take columns and the rule as well, so
that every trunk routes alike. Scratch run S4 tests this on a copy of M8's build from the tree
stage onwards.

Not run on M8: the top's sign-off, flat timing and every other own check, the power and drop
runs.

Scratch run S4 on M8's build
============================

S4 ran ``make top-final`` from the tree stage onwards, with every trunk on its own column and
rule (commit 1a21d08), on a copy of M8's build folder (partition, stamps and the top up to
placement). It is not a clean build. 185 trunk nets took the rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - M6
     - M8
     - S4
   * - global route, setup / hold
     - +7.7 / -0.9 ps
     - +9.1 / -0.9 ps
     - +7.6 / -0.9 ps
   * - detailed route, violations left
     - 3
     - 0
     - 1
   * - routed, func SS before the ECO, setup / hold
     - -3.0 / -25.5 ps
     - -61.7 / -101.6 ps
     - -8.0 ps / none
   * - hold buffers of the first ECO round
     - 2,720
     - 4,501
     - 532
   * - first ECO route
     - clean
     - 8 markers, build stopped
     - clean
   * - top registers' mean clock arrival, last round
     - 693.8 ps
     - n/a
     - 525.7 ps
   * - shift skew, worst of 24
     - 153.7 ps (FAIL)
     - 50.1 ps on the routed database
     - 67.2 ps at SS, ``u_part7`` (PASS)

The one marker that detailed routing left is an M2 spacing of ``net3918`` to ``u_part3``'s
obstruction at (183.44, 443.95) um, on its east edge. The swap stage found one endpoint under
its 10 ps target, ``scan_tail[14]`` at -8.0 ps, and took six buffers of that path's clock to
SLVT (``clk_core_root`` and five of ``pair_clk3``), after which the top's own check read
+0.2 ps. ``make check-shift-skew`` on the final layout passed every partition at every
corner, at most 67.2 ps at SS (the swaps made ``u_part7``'s clk side faster) and 31.6 ps at FF.

``make check-flat-timing`` failed one of nine runs, func at SS, with -12.5 ps on that same
endpoint: from ``u_part7/scan_lockup_out_14``, the negative-level lockup latch at the end of the
partition's chain 14, half a cycle into the top's ``scan_tail[14]``. The top's view read the path
12.7 ps better than flat timing. Every other run passed, with setup at least +92.3 ps and hold
at least +9.1 ps, and every ``scan_en_int`` path met (setup at least +835.3 ps, hold at least
+38.7 ps). ``signoff run signoff/fxm_top.toml --only routing,slack`` on S4's layout passed
slack (54 of 54 items).

Not run on S4: the rest of the top's sign-off, the other own checks, the power and drop runs.
The next clean build needs the ``scan_tail[14]`` path closed at its cause, which the swap
stage's six clock swaps only hid in the top's view: the path launches half a cycle after the
latch's clock, which comes through ``u_part7``'s own tree, and flat timing reads it 12.7 ps
worse than the view.

Scratch run S5: the tail registers' delay on S4's placement
===========================================================

The ``scan_tail[14]`` miss of S4 is a latency fault. The tail registers take the ends of
``u_part7``'s chains from its end latches, which open on the falling edge at the partition's
internal clock arrival (630 ps at SS on S4's final layout), but they hung straight on pair 3's
node and were clocked at about the partition's pin (333.9 ps), while the top's registers sat at
520.8 ps. Half a cycle less about 300 ps was left for the latch, the partition's output buffer
and the wire. The tree stage now gives each tail register's tap five more buffers (commit
9a849ee). Nothing else bounds their clock: the latch path has half a cycle of hold margin, and
``scan_out``, their only load, is unconstrained in func and capture and has a 2 ns budget of a
5 ns cycle in shift.

S5 ran the new tree stage (``flow/top/cts.tcl``) on a copy of S4's build, from its placement,
and read the tail registers' setup at SS in func on estimated wires, beside S4's own tree
database read the same way. 215 trunk nets took the rule (S4: 185, the 30 delay buffers of the
six tail taps added). Every tail register's clock came 107 ps later (``scan_tail[0]`` 628.9 ps
against 521.8 ps), and the worst tail setup rose from +6.7 ps (``scan_tail[14]``) to +113.0 ps.
The tree report's worst slack was the same on both, -10.5 ps setup and -30.8 ps hold, from
other paths. S5 stopped at the tree stage.

make signoff with the tail registers' delay (M9)
================================================

M9 ran ``make signoff NUM_CORES=12 RUN_NAME=M9 SIGNOFF_RECORD=--record`` on a fresh clone of
commit 9a849ee, with ``build/`` a link to an empty folder and an empty home folder, from 15:39
to 19:53 (UTC), 4 hours 13 minutes, with nothing done by hand. It exited with status 2, on the
top's verdict alone. Beside it, on the same build, ``signoff run --release`` ran at each level
(``runs/release_1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - partition synthesis to GDS and views
     - 15:39 to 16:21
     - figure for figure as M8 (29,150 synthesized cells, setup +6.4 ps, hold +0.8 ps,
       34.74 mW)
   * - sign-off of the partition, beside the top
     - to 16:44
     - SIGNOFF PASS, 27 passed
   * - top synthesis to mode hold
     - 16:22 to 16:31
     - 215 trunk nets on their own rule, 30 of them the tail taps' delay buffers
   * - top global route
     - 16:33
     - setup +18.6 ps, hold -0.9 ps (S4: +7.6, -0.9)
   * - top detailed route
     - 17:26
     - 12,384 -> 1,674 -> 992 -> 27 -> 5 -> 5 -> 1 violations, then 1 to the 20th and last
       pass
   * - top ECO, first round
     - to 17:41
     - no setup or hold miss in func at SS before it; 114 hold buffers (M6: 2,720; S4: 532);
       299 nets routed, 8 violations left, then 10 nets, clean
   * - top ECO, last round
     - to 17:52
     - 23 hold buffers; 52 nets routed, 2 left, then 4 nets, clean
   * - top swap stage
     - 17:52
     - func SS +41.4 ps setup and +41.3 ps hold before it; no endpoint under its target, no
       cell swapped
   * - top final, GDS, views, picture
     - to 18:00
     -
   * - sign-off of the top
     - 18:04 to 18:55
     - SIGNOFF FAIL, 25 passed, failed drc, open routing
   * - own checks and power runs
     - 18:56 to 19:53
     - 18 of 18 pass

The top met every mode and corner, with setup +41.4 ps (func, SS) and hold +9.9 ps (FF, every
mode), 49.14 mW, 250,211 um2 of die and 846,581 um of wire. Its final layout holds 41,783
standard cells (15.48% SLVT) and 9,404 hold buffers (``runs/top_added_cells.rst``; M6: 12,029).

The top's drc item failed on one item only, the pending row of M6's two M5.S.2 markers, under
which nothing fails any more ("remove the row"); the row is removed. The other rules passed
but M4.W.3, whose 9,422 markers in 515 drawn windows stand under the 'tool:' row with the
command at version 1.6d, and ``make check-drc-sram-pins`` found every one on an SRAM M4 pin.
The routing item is open on one marker:

.. code-block:: text

   fail rules/Metal_Spacing/M2: 1 in routing/violations.txt: inst:u_part3 and net3918
                                at 183.445 443.961 um

It is the marker that S4's detailed routing left too, at the same place. ``net3918`` is the
ring reset net of ``u_part0`` to ``u_part3``, driven from the channel above ``u_part3``. It
runs down the partitions' east edges on M3 tracks 27 nm from them and jogs between two tracks
on M2 at 443.961 um, and the via enclosure of that jog stands 13 nm from ``u_part3``'s M2
obstruction. No ECO round changes the net, so no ECO route touches it. Scratch runs S6 and S7 below
tried blockage strips on M2 and M3, and on M2 alone, beside the partitions; both made routing
worse, and global routing keeps the strip on M6 only, as in M9.

Every own check passed. Flat timing passed all nine runs, with func at SS at +33.7 ps, against
-12.5 ps on S4; ``scan_tail[14]`` is not among the 30 worst paths of that run. Every
``scan_en_int`` path met in shift and capture (setup at least +835.0 ps, hold at least
+38.7 ps).

.. code-block:: text

   Mode     Corner   Setup WNS  Setup TNS  Hold WNS  Hold TNS  Result
   func     slow     33.7       0.0        35.1      0.0       PASS
   func     typical  171.7      0.0        20.3      0.0       PASS
   func     fast     228.3      0.0        9.9       0.0       PASS
   shift    slow     194.4      0.0        35.1      0.0       PASS
   shift    typical  279.7      0.0        20.3      0.0       PASS
   shift    fast     327.5      0.0        9.9       0.0       PASS
   capture  slow     85.2       0.0        30.4      0.0       PASS
   capture  typical  272.3      0.0        20.3      0.0       PASS
   capture  fast     381.8      0.0        7.4       0.0       PASS

``make check-shift-skew`` passed all 24 partition and corner pairs, with at most 47.6 ps at SS
(``u_part2``) against the 100 ps that the partition's shift constraints take (M6: 153.7 ps).
``make check-negative-top`` reported all seven of its planted faults. ``make check-ir`` passed:
at 1.25 times the power, func 1.29% on VDD and 1.68% on VSS, shift 0.29% and 0.33%, with the
top's own peaks of 0.838% and 1.093% in func. ``make scan-en-path`` on the final top read
361.8 ps at SS, 295.5 ps at TT and 250.9 ps at FF.

The sign-off's draws ran on the current bench at both levels: the partition's caught 28 of 30
and 18 of 20 in control (survivors 30, 31, 91, 96), the top's 29 of 30 and 18 of 20
(survivors 14, 95, 109), the same survivors as B4 and B5. The top's gate-level simulation
passed 22 of 22 items, the eleven bench runs on the synthesized and on the final netlist,
``test=shift`` among them.

.. list-table:: M9, worst slack by mode and corner (ns, setup / hold), from each level's report
   :header-rows: 1

   * - Mode
     - Partition SS
     - Partition TT
     - Partition FF
     - Top SS
     - Top TT
     - Top FF
   * - func
     - .0064 / .0259
     - .0644 / .0168
     - .0948 / .0106
     - .0414 / .0413
     - .1807 / .0261
     - .2367 / .0099
   * - shift
     - .2774 / .0259
     - .3410 / .0168
     - .3715 / .0008
     - .1944 / .0413
     - .2797 / .0261
     - .3275 / .0099
   * - capture
     - .2024 / .0259
     - .2660 / .0168
     - .2965 / .0106
     - .0880 / .0398
     - .2717 / .0261
     - .3801 / .0099

Scratch run S6: blockage strips on M2 and M3
============================================

S6 ran ``flow/top/global_route.tcl`` and ``flow/top/detail_route.tcl`` of commit 298c8eb, with
0.3 um blockage strips on M2, M3 and M6 around each partition, on a copy of M9's database
after mode hold (``4_modes.odb``). Global routing had no overflow, with setup +19.1 ps and hold
-0.9 ps (M9: +18.6, -0.9). Detailed routing went 12,690 -> 1,676 -> 1,087 -> 52 -> 23 -> 16 ->
16 -> 14 violations and kept 14 from its eighth pass on, worse than M9's one; it was stopped
at its thirteenth pass. All 14 are on two lane nets, ``part_data[143]`` at ``u_part0`` and
``part_data[648]`` at ``u_part3``, at their M4 pins on the east edge: shorts against the M6
strip and M4, M5 and M6 spacings to the partitions' obstructions. With M3 blocked beside the
edge, an M4 pin there can no longer drop to M3, and the router climbed to M6 instead. The M3
strips are taken out again.

Scratch run S7: a blockage strip on M2 alone
============================================

S7 ran the same two stages of commit b12a6f4, with the strips on M2 and M6, on the same copy
of M9's database. Global routing had no overflow, with setup +19.5 ps and hold -0.9 ps.
Detailed routing went 12,277 -> 1,634 -> 921 -> 61 -> 10 -> 5 violations, kept 5 to its 17th
pass and ended its 20th with 4, against M9's one: three M4 Metal Spacing markers and one M4
end-of-line spacing of the lane nets ``part_data[132]``, ``part_data[143]`` (``u_part0``) and
``part_data[761]`` (``u_part3``) against the partitions' obstructions, at their east edges
(183.438 um). The router's access to the east-edge M4 pins depends on the lower layers beside
the edge, so the strips come out again, and global routing has M9's M6 strip alone. The
``net3918`` marker stays open and needs another fix.
