====
Runs
====

Every run that decided something is listed here, failed ones too, with a record beside it.
Slack figures are at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, in ps.
Hold is the worst hold slack of the stage. Overflow is the global router's, or the global
placer's final overflow where routing was not reached. Commits name the RTL and scripts the
run used.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 8 8 8 10 8 12 8

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - partition
     - global placement, stopped in stitching
     - -1,480
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,737 (synthesis)
     - `partition_place`_
   * - P2
     - partition
     - detailed placement
     - -156.7
     - -8,006.9
     - -6.8
     - 0.098 (placer)
     - n/a
     - 10,108
     - `partition_place`_
   * - P3
     - partition
     - detailed placement, floorplan check, early sign-off
     - +26.9
     - 0
     - -6.9
     - 0.099 (placer)
     - n/a
     - 10,104
     - `partition_place`_
   * - P4
     - partition
     - P3 repeated by the CI script on a clean checkout (commit c46367b)
     - +26.9
     - 0
     - -6.9
     - 0.099 (placer)
     - n/a
     - 10,104
     - `partition_place`_
   * - P5
     - partition
     - clock tree, global and detailed route, fill, GDS, views
     - +25.7
     - 0
     - -7.5
     - 0
     - 0
     - 10,544
     - `partition_route`_
   * - P6
     - partition
     - sign-off timing group on the final database
     - +38.6
     - 0
     - -7.5 (FF)
     - n/a
     - n/a
     - 10,544
     - `partition_route`_
   * - T1
     - top
     - power grid, grid-only IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 251,418 (die)
     - `top_grid_ir`_
   * - T2
     - top
     - detailed placement on an early partition abstract
     - not meaningful (see record)
     - n/a
     - n/a
     - n/a
     - n/a
     - 65% utilization
     - `top_grid_ir`_
   * - B1
     - top (RTL)
     - testbench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_mutants`_
   * - B2
     - both (RTL)
     - testbench and mutants on the frozen RTL (1c3f748), new checks for the survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_mutants`_
   * - B3
     - both (RTL)
     - testbench on the frozen RTL (1c3f748) with CM read across a core reset (commit a93d15b), the top's mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_mutants`_
   * - B4
     - both (RTL)
     - testbench on the changed RTL (59e010c) with CM read across a short core reset and GID across a ring reset that ends just before a frame; both draws 28 of 30 and 18 of 20 in control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_mutants`_
   * - B5
     - top (RTL)
     - test=shift checks the lane ports during shift (quiet time against the 2 ns output budget, more changes than the lane stages hold); top draw 29 of 30 and 18 of 20 in control, survivor 18 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_mutants`_
   * - F1
     - partition (RTL)
     - synthesis of the frozen RTL (3ef5418) at c9b40cc, the outlines in the specification
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,742 (synthesis, with macros)
     - `partition_route`_
   * - F2
     - top (RTL)
     - synthesis of the frozen RTL (1c3f748) in T11, the top's area in the specification
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,130 (synthesis, without the partitions)
     - `top_flow`_
   * - P7
     - partition
     - second pass from an empty build: tree, routes, ECO, fill, GDS, views (8 threads)
     - +17.2
     - 0
     - +8.3
     - 0
     - 0
     - 10,722
     - `partition_route`_
   * - P8
     - partition
     - full sign-off of P7 before the ECO kept its patches (power and ir left out)
     - +17.2
     - 0
     - +8.3 (FF)
     - n/a
     - 10,978 markers
     - 10,722
     - `partition_route`_
   * - P9
     - partition
     - sign-off of P7 with the ECO applied to the routed database
     - +17.2
     - 0
     - +8.3 (FF)
     - n/a
     - 0 (41 windows)
     - 10,722
     - `partition_route`_
   * - P10
     - partition
     - full sign-off with power and ir in func, recorded (``--record``)
     - +17.2
     - 0
     - +8.3 (FF)
     - n/a
     - 0 (41 windows)
     - 10,722
     - `partition_route`_
   * - I1-I5
     - both (RTL), partition
     - activity of the candidate loads, then power and static drop by mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power_ir`_
   * - T3-T5
     - top
     - scan insertion, placement, clock tree, global route; detailed route stopped twice
     - -277.7
     - -2,132
     - -351.1
     - 0
     - not reached
     - 65% utilization
     - `top_flow`_
   * - T6
     - top
     - early sign-off on the global-route database, all three modes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_flow`_
   * - C2, C3
     - both
     - own checks on the routed partition and the top's clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `own_checks`_

   * - T7
     - top
     - third reset stage beside each partition (commit 205fb0f), to global route
     - -136.6
     - -1,048.3
     - -380.8
     - 0
     - n/a
     - 48,545 cells
     - `top_flow`_
   * - T8
     - top
     - detailed route of the T5 database, fill, GDS and hand-off views
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 161,345 (65%)
     - `top_flow`_
   * - T9
     - top
     - sign-off of T8 in all three modes, every group but DRC
     - -240.0
     - -1,881
     - -443.2
     - n/a
     - not run
     - n/a
     - `top_flow`_
   * - T10
     - top
     - clock trunks on the placed T7 database, tree and repair at placement parasitics
     - +9.4
     - 0
     - +12.3
     - n/a
     - n/a
     - 34,656 cells
     - `top_flow`_
   * - P11, I6
     - partition
     - rail-end straps, bank clock buffers and late-subtree retap, routed and signed off (SIGNOFF FAIL on one clock pin's and six data pins' slew); drop of the new grid on P10's cells
     - +8.3
     - 0
     - +7.5
     - 0
     - 0 (41 windows)
     - 10,611 (57%) at global route
     - `partition_route`_
   * - C4, C5, I7
     - both
     - own checks and power on the routed top (T8) and partition (P10)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `own_checks`_
   * - T11, C6, I8
     - top
     - frozen RTL on the P11 partition: reset stages, trunks, test-mode repair, hold in every mode; routed, final views, sign-off (SIGNOFF FAIL), own checks and power of both levels
     - -10.7
     - -10.7
     - -41.6
     - 0
     - see `top_flow`_
     - 35,921 cells, 65%
     - `top_flow`_
   * - C7
     - both
     - flat timing again on T11 and P11, with the top's partition-pin false paths set through the hierarchical pins
     - -48.6
     - n/a
     - -49.8
     - n/a
     - n/a
     - n/a
     - `own_checks`_
   * - P12, P13
     - partition
     - slew ECO on the routed P11 database (a buffer halfway along one net, six drivers up a size, one clock pin moved to a nearer leaf), routed with the untouched nets held; P12 failed on one routing marker at a held patch, P13 with the patches held ends SIGNOFF PASS
     - +21.4
     - 0
     - +7.5
     - 0
     - 0 (41 windows)
     - 32,654 cells
     - `partition_route`_
   * - T12, C8
     - top
     - post-route ECO on T11's extracted wires in one session a mode and corner (port-register clock buffers, test-clock buffer, tie cells, slew, 6,406 hold buffers), routed again whole; sign-off without DRC; scan shift, SLVT share and flat timing on its netlist
     - -35.6
     - -71.5
     - -26.9
     - 0
     - see `top_flow`_
     - 42,419 cells, 65%
     - `top_flow`_
   * - P14
     - partition
     - P13 built again from an empty build folder (commit 2f52fa4, ECO route through the shared held-wiring file) and signed off with ``--record``: every figure equal to P13's, SIGNOFF PASS
     - +21.4
     - 0
     - +7.5
     - 0
     - 0 (41 windows)
     - 32,654 cells
     - `partition_route`_

   * - T13
     - top
     - T11's flow built again on P14, detailed routing at twelve threads, the ECO sessions of T12, a held ECO route that gave guides to every changed net and routed clean in two rounds, fill, GDS, and sign-off with ``--record`` (commit 68e3ffc): SIGNOFF FAIL on setup (7 endpoints), port-register skew (47.2 ps) and slew (53 pins); hold met in every mode
     - -42.5
     - n/a
     - +9.0 (FF)
     - 0
     - not run (DRC stopped)
     - 42,468 cells
     - `top_flow`_

   * - T14
     - top
     - a last ECO round on T13's routed ECO (commit 4269b60): SLVT clock buffers above the late port registers, 108 halfway slew buffers, setup repair, 68 hold buffers, held route clean; sign-off cut before its verdict, slack met, slew worse (88 pins, 1,779 ps)
     - +7.5 (final report)
     - n/a
     - +10.1 (final report)
     - 0
     - not finished (122 of 515 windows)
     - n/a
     - `top_flow`_

   * - C9
     - top
     - the scan_en_int register's paths timed in shift and capture on T13's routed database before its ECO (commit 70cbe47): capture misses hold on 6,479 of 6,491 endpoints, a change of the frozen RTL needed
     - n/a
     - n/a
     - -384.0 (capture, SS)
     - n/a
     - n/a
     - n/a
     - `own_checks`_

   * - I9
     - both
     - power and drop of P14 under T14, make check-ir: IR PASS, 1.34% VDD and 1.75% VSS in func, 0.46% and 0.51% in shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power_ir`_

   * - M1
     - both
     - make signoff on a clean clone of commit 43e834a (brought to 250b11e as the flow was mended), both levels from an empty build folder to GDS, with a stop in the top's last ECO round (EST-0104) and a new swap stage; sign-off steps run by hand at twelve jobs: partition SIGNOFF PASS, top SIGNOFF OPEN (setup, hold and port skew met; slew and DRC open); flat timing fails
     - +10.3 (top), +21.4 (partition)
     - 0
     - +8.0 (top), +7.5 (partition)
     - 0
     - top: 9,222 M4.W.3 on SRAM pins (tool row); partition 0
     - 39,192 top cells
     - `make_signoff`_

   * - T15
     - top
     - M1's clock-tree database routed again with M8 as the global router's empty top layer, so that M7 is routed over the partitions (commit b80cfa7): global route with no overflow and 5 slew misses for its repair (M1 214); detailed route reached 3 violations and was cut off by a stop of the machine
     - +14.8 (global route)
     - n/a
     - +6.4 (global route)
     - 0
     - not reached
     - 35,696 cells (global route)
     - `top_flow`_

   * - M3
     - both
     - make signoff on a clean clone of commit b80cfa7 (6e543f2 from before the top's stages) on an empty build folder, 07:53 to 12:03 with no stop: partition SIGNOFF PASS; top SIGNOFF FAIL on the stale slew row and M1's recorded wire length only, then SIGNOFF OPEN (27 passed, DRC tool row open) run again with the row out and --record; slew 0 pins over (worst 302.7 ps); flat timing fails in four of nine runs
     - +8.8 (top), +21.4 (partition)
     - 0
     - +9.6 (top), +7.5 (partition)
     - 0
     - top: 9,518 M4.W.3 on SRAM pins (tool row); partition 0
     - 843,040 um top wire
     - `make_signoff`_
   * - P15
     - partition
     - the RTL changed after the freeze (commit 59e010c) and the shift-skew constraints, built from an empty folder to GDS and views with the ECO's new setup swaps and reroute session (scripts of commit 673673c), and signed off without --record: SIGNOFF FAIL on crossings (entry fixed, passes alone), one clock pin at 62.8 ps, the scan_en minimum delay and the die area goal
     - +9.7
     - 0
     - +6.7
     - 0
     - 0
     - 19,283 die (goal 19,280)
     - `partition_route`_
   * - T16
     - top
     - the changed RTL on P15's views, to GDS: detailed routing kept five M6 shorts at the partitions' east edge, which the ECO rounds' reroutes removed; shift skew at most 98.5 ps (limit 100); flat timing passes five of nine runs, every shift run among them
     - +18.4
     - 0
     - +9.7
     - 0
     - 0 after the ECO
     - 160,780 (global route)
     - `top_flow`_
   * - M4
     - both
     - make signoff on a clean clone of commit 11b8127 (the top's bounds on the ring reset and on scan_en_int in capture, bounded ECO clock-pin moves, wider top hold margins, the partition's sign-off beside the top's build): the partition reached GDS and views at the frozen core (19,276.6 um2) and read SIGNOFF FAIL on three rows it had closed and one pin at 323.1 ps of slew; the top stopped at its tree repair, whose SDC reading took the path guard's STA-1010 warning for a fault
     - +6.5 (partition)
     - 0
     - +0.9 (partition)
     - 0
     - partition 0
     - 19,277 die
     - `make_signoff`_
   * - M5
     - both
     - make signoff on a clean clone of commit 27f5f2d (the ECO's wider slew guard, the three rows out, the guard's warning held back), with the release runs beside it: the partition SIGNOFF PASS (27 passed; 28 with --release); the top to GDS with 13,224 hold buffers after its wider margins and SIGNOFF FAIL on two M6 shorts at the partitions' east edge, with every mode and corner met; the machine stopped before the own checks ended
     - +6.4 (partition), +10.8 (top)
     - 0
     - +0.8 (partition), +11.2 (top)
     - 0
     - partition 0; top 0 in the router, 2 M6 shorts at sign-off
     - 19,277 die
     - `make_signoff`_
   * - M6
     - both
     - make signoff on a clean clone of commit 2db12cb (the M6 strips around the partitions), the release build of 1.0, with the release runs beside it: the partition SIGNOFF PASS (28 with --release); the top SIGNOFF OPEN on routing and drc (FAIL with --release) with three markers on layer M5 that detailed routing left; 15 of 18 own checks pass, flat timing -2.7 ps in func SS, shift skew 153.7 ps; exit status 2
     - +6.4 (partition), +11.7 (top), -2.7 (flat)
     - 0
     - +0.8 (partition), +3.4 (top and flat)
     - 0
     - partition 0; top 3 in the router and at sign-off
     - 19,277 and 250,211 die
     - `make_signoff`_
   * - S2
     - top (scratch)
     - a copy of M6's build: the nets of detailed routing's last violations routed again (two markers left, change taken out), the grid's M5 straps cut over partition pins (28 pins beside a strap before, none after, at the grid stage only), and the swap stage at 25 ps for partition pins, after which flat timing passed all nine runs
     - +10.1 (flat, func SS)
     - 0
     - +3.4 (flat)
     - 0
     - n/a
     - n/a
     - `make_signoff`_
   * - M7
     - both
     - make signoff on a clean clone of commit 1480164, stopped in the top's detailed routing to make way for M8; the grid stage's strap check passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `make_signoff`_
   * - S3
     - top (scratch)
     - M6's placement with the replica of the test mux and the pair trunks on columns of their own: shift skew at the tree 68.2 ps at SS, against 97.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `make_signoff`_
   * - M8
     - both
     - make signoff on a clean clone of commit d5121c5: partition SIGNOFF PASS (28 with --release); the top routed with 0 violations and a shift skew of 50.1 ps, but its first ECO route kept 8 markers and stopped the build, exit status 2
     - +6.4 (partition), -61.7 (top, routed, before the ECO)
     - 0
     - +0.8 (partition)
     - 0
     - partition 0; top 0 after detailed routing, 8 in the first ECO route
     - 19,277 die (partition)
     - `make_signoff`_
   * - S4
     - top (scratch)
     - M8's build from the tree onwards with every trunk on its own column and rule: 532 hold buffers in the first ECO round, both ECO routes clean, shift skew 67.2 ps, flat timing 8 of 9 (func SS -12.5 ps at scan_tail[14])
     - +0.2 (top), -12.5 (flat)
     - 0
     - +9.1 (flat)
     - 0
     - 1 after detailed routing
     - n/a
     - `make_signoff`_
   * - S5
     - top (scratch)
     - S4's placement through the tree stage with five delay buffers ahead of each tail register's tap: tail clocks 107 ps later at SS on estimated wires, worst tail setup +6.7 -> +113.0
     - -10.5 (tree report)
     - n/a
     - -30.8 (tree report)
     - n/a
     - n/a
     - n/a
     - `make_signoff`_
   * - M9
     - both
     - make signoff on a clean clone of commit 9a849ee to its end in 4 h 13 min, exit status 2: partition SIGNOFF PASS (28 with --release), top SIGNOFF FAIL on a stale pending drc row and open on one M2 routing marker, 18 of 18 own checks passing (flat timing 9 of 9, shift skew 47.6 ps); release 1.1
     - +6.4 (partition), +41.4 (top), +33.7 (flat)
     - 0
     - +0.8 (partition), +9.9 (top)
     - 0
     - partition 0; top 1 (M2, ``net3918`` at ``u_part3``), DRC 9,422 M4.W.3 on SRAM pins ('tool:')
     - 19,277 (partition), 250,211 (top)
     - `make_signoff`_
   * - S6
     - top (scratch)
     - M9's database from global route with 0.3 um blockage strips on M2 and M3 around each partition: detailed routing kept 14 violations on two east-edge lane nets, stopped at its 13th pass
     - +19.1 (global route)
     - n/a
     - -0.9 (global route)
     - 0
     - 14 after detailed routing
     - n/a
     - `make_signoff`_
   * - S7
     - top (scratch)
     - M9's database from global route with a 0.3 um blockage strip on M2 (and M6) around each partition: detailed routing ended with 4 M4 spacings of three east-edge lane nets, against M9's one
     - +19.5 (global route)
     - n/a
     - -0.9 (global route)
     - 0
     - 4 after detailed routing
     - n/a
     - `make_signoff`_
   * - M10
     - both
     - make signoff on a clean clone of commit 0cc7264, which stopped at the top's global routing (overflow 79 on one gcell under an M7 strap), then again in the same build on 75eea55 from the top's tree on: partition SIGNOFF PASS (28 with --release), top SIGNOFF FAIL on three slew pins of one scan stitch and a stale pending row, routing clean, drc open on its tool row
     - +13.6 (partition), +28.8 (top)
     - 0
     - +8.3 (partition), +18.0 (top)
     - 0
     - 0 after detailed routing
     - 250,211
     - `make_signoff`_
   * - M11
     - both
     - make signoff on a clean clone of commit fc73954, whose last ECO round buffers the ring master's 98 um scan stitch: partition SIGNOFF PASS (28 with --release), top SIGNOFF FAIL on the stale slew row alone (no pin over the slew limit, worst 0.2895 ns), drc open on its tool row
     - +13.6 (partition), +28.8 (top)
     - 0
     - +8.3 (partition), +18.0 (top)
     - 0
     - 0 after detailed routing
     - 250,211
     - `make_signoff`_
   * - M12
     - both
     - make signoff on a clean clone of commit 732d597, with the ring node's CM handshake cleared by the ring reset alone (commit 5d15554): ran to its end with exit status 0 and all 19 own checks passing; partition SIGNOFF PASS (28 with --release), top SIGNOFF OPEN on the drc tool row alone (routing clean, no pin over the slew limit)
     - +21.8 (partition), +17.1 (top)
     - 0
     - +9.8 (partition), +18.0 (top)
     - 0
     - 0 after detailed routing
     - 250,211
     - `make_signoff`_

.. _partition_place: partition_place.rst
.. _partition_route: partition_route.rst
.. _top_grid_ir: top_grid_ir.rst
.. _bench_mutants: bench_mutants.rst
.. _power_ir: power_ir.rst
.. _top_flow: top_flow.rst
.. _own_checks: own_checks.rst
.. _make_signoff: make_signoff.rst
