========================================
Partition: clock tree, routing and views
========================================

Runs P5 and P6 took the placed partition through the clock tree, global and detailed routing,
fill, GDS and the hand-off views at four threads (``make partition-views``, stages restarted
from the saved databases), then ran the sign-off timing group on the final database
(``signoff run signoff/fxm_partition.toml --only timing -j 4``). The flow SDC repairs at the
slow and fast corners with margins of 10 ps (setup) and 8 ps (hold).

Clock tree and global route (P5)
================================

The SRAM clock pins are taken off the net before the tree is built, and each bank is then
hung on the net of the leaf buffer of its nearest ungated flop, so it is clocked one buffer
early and keeps room for its 50 ps input hold. Seven BUFx12 at the root of the ``clk_ring``
tree bring the ring flops to the core flops' mean latency (``core 342.2 ps, ring 335.2 ps``);
without them shift-mode hold failed by -48 ps on ``ring_out``. Port buffers are added at
placement, because sign-off wants one and hold repair could not reach a bare port net.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Area, utilization
   * - placed, with port buffers
     - +17.7 (ideal clocks)
     - 0
     - +8.0
     - n/a
     - 27,509
     - 10,147 um2, 54%
   * - clock tree, first run
     - -10.5
     - -10.8
     - +4.2
     - n/a
     - 32,355
     - 10,576 um2, 57%
   * - clock tree, kept
     - +6.1
     - 0
     - -9.4
     - n/a
     - 31,570 (3,583 hold buffers)
     - 10,520 um2, 56%
   * - global route, first run
     - -10.7
     - -10.8
     - +8.0
     - 0
     - 31,828
     - 10,541 um2, 56%
   * - global route, kept
     - +14.8
     - 0
     - +8.0
     - 0
     - 31,871
     - 10,544 um2, 56%
   * - final, extracted
     - +25.7
     - 0
     - -7.5
     - n/a
     - 31,871
     - 10,544 um2, 56%

The first global route lost setup on ``rst_n`` to ``cli_ready`` (-10.7 ps), because hold
buffers on ``rst_n`` lengthened the reset's path through the ready gate; the kept run repairs
setup again after rerouting. At global route all three modes were positive at both corners
(func +14.8/+8.0, shift +281.2/+8.0, capture +195.3/+8.0 ps, setup/hold), so detailed routing
was started::

  Total  1821820  508293  27.90%  0 / 0 / 0

Detailed route (P5)
===================

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  cpu time = 07:34:21, elapsed time = 01:59:01

Violations fell from 12,784 to 2,601, 2,078, 66 and 0 over the iterations; the first two took
about 40 minutes each. The routed partition has 298,054 um of signal wire and 389,169 vias.
The SLVT share of logic cells is 26.3%.

Sign-off timing (P6)
====================

::

  setup_slack_ns=0.038635 hold_slack_ns=-0.0075 timed_endpoints=34572 exceptions=15
  hold/func/FF: -0.0075 ns ... u_gmp_buffer/unit_a[207]$_SDFF_PN0_/QN to
    u_frame_builder/u_gearbox_a/unit[207]$_DFF_P_/D; 3 of 9785 endpoints miss
  port_skew/func/SS/clk_core: 0.090602 ns (at most 0.044445), scan_lockup_out_15/CLK at
    0.4008, mean 0.3102; 24 of 805 port registers over

Parasitics, electrical, corners, sdc, constrained and exceptions pass; slack and clocks fail.

- Hold at FF misses by 7.5 ps on three endpoints in every mode. The GMP read register sits
  behind its clock gate and is clocked about 70 ps ahead of the gearbox flops at FF, and the
  8 ps hold margin at global route was used up once the wires were extracted. The fix is a
  hold ECO round on the routed database with the sign-off parasitics, or a margin of about
  15 ps at global route.
- Port skew: 24 of 805 port registers lie more than 5% of the period from the mean arrival
  at SS (11 at FF, and capture fails likewise against 62.5 ps). The worst are the
  ``scan_lockup_out`` latches on late leaves, which must move to leaves near the mean.

Not run on the final database: the layout, logic, decks and function groups. On the
global-route netlist, size, structure, equiv and rtl passed, and crossings failed on 63
crossings that have no ``[[crossing]]`` entry yet. All three misses stand in
``signoff/pending``.

Second pass (P7)
================

Run P7 rebuilt the partition from an empty build folder at eight threads
(``make partition-views NUM_CORES=8``, commits c9b40cc to b56c08a for the stages up to routing,
then the ECO stage of the commit that introduced it). Placement took ten minutes and matched
P3 (27,509 cells with port buffers, 10,147 um\ :sup:`2`, 54%, +17.7 ps with ideal clocks).
Three changes came from the P6 misses:

- Port registers more than 25 ps from the mean arrival at SS now move to the nearest ungated
  leaf whose registers sit within 8 ps of it, four at most to a leaf. Fourteen moved, among
  them ``scan_lockup_out_14`` (+113.3 ps), ``scan_lockup_out_15`` (+105.1 ps) and seven
  ``lane_data`` registers of one late leaf (+79.5 ps).
- The hold margin of the tree and global-route stages went from 8 to 15 ps.
- Clock cells are legalized once and then held FIRM. In the first tree run of P7 the
  legalization after hold repair moved ``clkbuf_leaf_271_clk_regs`` and left
  ``u_gmp_mapper/cm_sum[1]`` 51 ps behind its launching flop at FF (-7.7 ps, after repair had
  reached +15.0). Hold is now repaired once more after legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Area, utilization
   * - clock tree, first run
     - +6.1
     - -7.7
     - n/a
     - 33,780
     - 10,681 um2, 57%
   * - clock tree, kept
     - +8.9
     - +15.0
     - n/a
     - 33,681 (5,694 hold buffers)
     - 10,674 um2, 57%
   * - global route, before repair
     - -69.6
     - -29.1
     - 0
     - 33,681
     - 10,674 um2, 57%
   * - global route, repaired
     - +12.9
     - -0.5
     - 0
     - 34,292
     - 10,722 um2, 57%
   * - routed, extracted
     - +27.2
     - -3.6
     - n/a
     - 34,292
     - 10,722 um2, 57%
   * - ECO, extracted
     - +17.2
     - +8.3
     - n/a
     - 34,292
     - 10,722 um2, 57%

Slack is from the flow SDC at SS (setup) and FF (hold). At global route the setup loss came
from the ``scan_en`` fanout tree, a chain of five BUFx2 on global-route wires (-69.6 ps into
``u_interleaver/bist_rd[192]``/SE), which repair recovered. Detailed routing took 53 minutes
at eight threads, from 12,662 violations to 2,758, 2,349, 101, 3 and 0, with 307,439 um of
wire, 406,358 vias and no antenna violation.

The worst hold path after routing ran from ``u_interleaver/bist_rd[6]`` to
``u_lane_tx/lane_data[6]``, whose leaf is 76 ps later at FF. The first ECO inserted hold
buffers and rerouted the 252 touched nets, and the detailed router then reported 1.5 million
violations on its first pass and stopped with a segmentation fault. The kept ECO
(``flow/scripts/partition_eco.tcl``) swaps cells on each missing path, the launching register
last, to a slower threshold flavour where setup keeps 30 ps. The flavours share footprint and
pins, so the routing and the extracted wires stay valid. 30 swaps in four rounds cleared all
25 endpoints under the 8 ps target::

  ECO round 1: 25 endpoints under 8 ps of hold
  ECO round 4: 0 endpoints under 8 ps of hold
  ECO end: setup 17.2 ps, hold 8.3 ps

A swapped cell loses its pins' annotation, and the timer then read setup as -880 ps until the
SPEF was read again. Fill, GDS and the hand-off views followed, each timing view in a session
of its own.

Sign-off of the second pass (P8 to P10)
=======================================

P8 ran every group but power and ir on the first ECO's database (commit 05d983c's scripts
before the swaps moved to the routed database). That database had lost the router's patches
to extraction, and the run found them missing: 9,643 V1 enclosure, 1,092 M3 and 237 M2 corner
spacing markers in the DRC windows, Min_Area and Corner_Spacing markers in the routing check,
and 4 M2 shapes of the database missing from the GDS. It also found 11 pins over the 320 ps
slew limit at SS. Hold passed (+8.3 ps), and so did crossings with the new entries.

P9 repeated the layout groups on the database with the swaps applied to the routed one (all
59,317 patches kept). P10 (commit f0760e2) is the full run with power and ir in func, at four threads in 49
minutes, and wrote ``runs/signoff.csv`` (``--record``)::

  SIGNOFF OPEN fxm_partition (not signed off): 26 passed; open: ir, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.017169 hold_slack_ns=0.00828 power_mw=34.923 wire_length_um=3.0744e+05
  fail drop/VDD: 1.8363 % (at most 0.4), 11.6 mV at clkbuf_5_27__f_clk_regs (113.994, 42.93)
  fail drop/VSS: 1.154 % (at most 0.4), 7.27 mV at hold9926 (114.291, 30.24)
  fail port_skew/func/SS/clk_core: 0.064425 ns (at most 0.044445), scan_lockup_out_14/CLK
    at 0.3783, mean 0.3139; 159 of 805 port registers over

The DRC ran on 41 of the die's 204 windows, as the command draws them. The port skew came out
worse than in P6 (24 registers over), although the tree stage had every port register within
25 ps of its estimate of the mean. Comparing each register's arrival on the placement estimate
with the extracted one shows a spread of 116 ps against 92 ps, an rms difference of 11.8 ps and
a correlation of 0.73, with the same figures for M3, M4 and M5 clock wire estimates. The
misses gather under ``clknet_5_26``, ``5_27`` and ``5_30`` (the interleaver read registers
and the lane registers in the east), whose extracted arrivals are about 42 ps later than
estimated, so a balance on the placement estimate cannot hold them. Balancing on global-route
parasitics, or an own trunk to the east half, is the next step. The drop gathers at the same
clock buffers, between the centre channel and the interleaver banks, where the kit's stock
M5 straps carry the current (see the power and IR record).

Grid, bank clocks and retapped subtrees (P11, I6)
=================================================

Both of P10's open items were traced before routing again (commit 679ec92).

The drop came from the rail ends. Rows end about a micron from each bank and at the core
edge, and the stock 5.4 um M5 pitch left 4 to 5 um of bare M1 and M2 rail past the last
strap. The two clock buffers at x = 114 um hung on such an end and lost 9 mV along 4.4 um.
The grid script now reads the row ends and puts an M5 pair just inside each one, with more
pairs between them at most 2.7 um apart (0.216 um wide, on the M5 tracks). The M2 to M5
stacks keep off the kit's single-cut wide V4 rule, so each rail crossing gets 6, 4 and 3 cuts
on V2, V3 and V4, and the SRAM grid's halo is 0.5 um above and below each bank, since with
1.0 um the core straps stopped one rail short of it. The M1 and M2 rails and the M6 pins are
unchanged, so the top's views and the partition's feed points stay as they were.

Sign-off's power check needs a routed database, so the new grid was measured on a copy of
P10's final database with its grid taken off and the new one built in its place (run I6):
cells, wires and currents are P10's, and the via and strap counts equal those of the new
flow's own grid database.

.. list-table::
   :header-rows: 1

   * - Load
     - P10 grid, VDD / VSS
     - New grid, VDD / VSS
   * - func, ODU run, 34.86 mW
     - 1.836% / 1.154%
     - 0.209% / 0.249%
   * - func, BIST run, 30.46 mW
     - 1.89% / 0.92% (I4)
     - 0.206% / 0.193%
   * - shift, 8.54 mW
     - 0.382% / 0.231% (I5)
     - 0.043% / 0.051%

The port skew had two causes. Each bank's 25 fF clock pin hung on a level-5 tree net and
made every leaf of that net 40 to 90 ps late; a BUFx12 beside the tree buffer now drives the
bank, still one buffer ahead of its flops. The tree stage then moved 9 port registers instead
of 37 and added 1,424 hold buffers where more than 6,000 had reached the resizer's limit. And
the clock nets that cross the interleaver column detour on the real routes, which the
placement estimate does not see. On P10, global-route parasitics predict the extracted port
arrivals to 1.9 ps rms (correlation 0.996), against a correlation of 0.02 for the placement
estimate. After global routing, a tree buffer whose registers arrive on average more than 25
ps and more than half a stage late now takes its input one level higher, up to three rounds
with incremental rerouting (four buffers moved in P11).

P11 ran the partition flow to global route with these scripts, at four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - P10 WNS / hold (ps)
     - P11 WNS / hold (ps)
     - P10 cells
     - P11 cells
   * - placed
     - +17.7 / +8.0
     - +2.0 / +9.3
     - 27,509
     - 27,560
   * - clock tree
     - +8.9 / +15.0
     - +2.0 / +15.0
     - 33,681
     - 32,231
   * - global route, repaired
     - +12.9 / -0.5
     - +13.4 / +11.6
     - 34,292
     - 32,653

Global routing has no overflow in either (usage 32.1% against 28.9%, M5 23.5% against 16.6%,
382,732 um of wire against 372,889 um). Port-register spread on global-route parasitics, over
the 805 registers that sign-off judged in P10, is +27.3 ps at SS and +28.9 ps at FF with none
over 44.4 ps, against +58.3 ps (159 over) and +55.3 ps (70 over) for P10's tree measured the same
way; that measure gives P10's extracted figure exactly. TT, capture and the drop of P11's own
database were not measured before routing. The grid has 9,300 M2 to M5 stacks a net instead of
3,900, which may lengthen detailed routing.

P11 routed and signed off
=========================

P11 was then routed at eight threads. The new grid made the router start from more
violations (17,054 after the first pass against 12,662 in P10) and take 1 h 16 min against 53
minutes, with 315,375 um of wire and 414,347 vias. The ECO stage stopped once on a hold path
that ended at an output port, which its cell walk took for a cell; it now passes over ports
(commit ef125ac) and made 18 threshold swaps, ending at +8.3 ps setup and +2.6 ps hold on
its own extraction.

The full sign-off run, with ``--record`` (``runs/signoff.csv``), gave::

  SIGNOFF FAIL fxm_partition (not signed off): 26 passed; failed: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.008349 hold_slack_ns=0.007491 power_mw=34.751 wire_length_um=3.1538e+05
  port_skew/func/SS/clk_core 0.027903 ns (at most 0.044445); 0 of 807 port registers over
  fail slew/func/TT: 61.033 ps (at most 60), u_interleaver/bist_rd[99]$_DFF_P_/CLK; 1 of 4428 pins over
  fail slew/func/SS: 6 pins over; worst u_interleaver/_8222_/A2 0.3295 ns (at most 0.32)

Both of P10's open items pass: the port-register spread is 27.9 ps against 44.4 ps, and the
partition's own drop in func is 0.20% on VDD and 0.34% on VSS against its 0.4% share. DRC (41
of 204 windows), LVS, routing, crossings, equivalence, mutants and every slack item pass.
Two new misses are small: one clock pin at 61.0 ps of slew against 60 ps at TT, and six data
pins in the interleaver at up to 329.5 ps against 320 ps, which the ECO's threshold swaps did
not clear. Both need a driver one size up, which the ECO stage does not yet do on the routed
database. The top was not rebuilt on P11's views in this pass.

Slew ECO (P12, P13)
===================

P11's two misses came from three nets in the interleaver:

- ``u_interleaver/net2734`` takes the read select from ``place2734`` (BUFx6f) on the east
  side of the interleaver column to 20 OAI22 gates. Fifteen sit beside the driver and five
  (``_8222_``, ``_8342_``, ``_5291_``, ``_6417_``, ``_6888_``) across the column at x = 112 um.
  The router took that branch round the north end of the upper bank, 45 um of it on M2, so
  the driver gave only 92 ps of the 331 ps at the far pins. The same net carried the worst
  setup path (+8.3 ps into ``bist_rd[24]``).
- ``u_interleaver/rotated[127]`` runs 65 um from an OR4x1 to ``bist_rd[127]`` (322 ps at SS).
- ``bist_rd[99]`` sits at x = 109 um on a leaf net whose buffer and three other registers lie
  at x = 150 to 158 um, across the column, so its clock pin saw 61.0 ps at TT.

The ECO stage now repairs slew on the routed database after the threshold swaps. Every data
pin within 10 ps of the 320 ps limit at any corner is taken at least 20 ps under it. The
driver goes up one size where it gives at least half of the slew, and otherwise the far
sinks get one buffer halfway along the routed wire. A register clock pin over 55 ps at TT
moves to the nearest leaf of the same clock gate whose output arrives within 15 ps. Nets of a
port, and the buffer tree behind an input port, are left alone, so ``wire2310`` on the scan
enable tree (315.9 ps) was not touched. The edits on P11's routed database were:

- one BUFx4f (SLVT, as its driver) at (146.1, 108.0) um for the five far sinks of ``net2734``
- ``_6986_`` OR4x1 to OR4x2, and five gearbox and interleaver inverters INVx1 to INVx2 that
  were within 10 ps of the limit (``word[22]``, ``word[5]``, ``word[51]``, ``word[145]``,
  ``bist_rd[107]``)
- ``bist_rd[99]`` to ``clknet_leaf_92_clk_regs``, 15.8 um away and 9.0 ps earlier

Only the seven new and resized cells were free in legalization (0.6 um at most), and 19 nets
were rerouted. A plain incremental ``detailed_route`` on the routed block copied every routed
net it met and passed 9.7 GB a third of the way through its first pass, so it was stopped.
The route session now makes every other net special for the router: 8,342 nets near the
changed ones keep their shapes as special wiring, which the router routes around, and 25,538
are hidden, with no new wire allowed within a layer's spacing of their shapes. The run went
from 44 violations to 0 in six passes, in 12 minutes at four threads with a peak of 5.4 GB::

  ECO: 19 changed nets to route
  ECO: 8342 nets held as special wiring, 25538 hidden
  [INFO DRT-0199]   Number of violations = 0.

The route session in P12 gave held nets their path shapes only. The path iterator leaves
out the router's patches, so the router did not see them, and sign-off's routing check found
one marker where a new wire met a patch (below). From P13 on, the patches are decoded from
the wire codes and held with the rest.

The first clean route stopped with a segmentation fault while it wrote its access points back
(``odb::dbITerm::setAccessPoint``), on the swapped and new cells. The apply session now clears
every access point and works them out again, and the router takes them as they are.
``make partition-eco-fault`` puts a hidden shape on the new buffer's output wire, and the
guard stops the run.

The project's own timing, on P11's final database and on the extracted ECO database, with the flow
SDC at all three corners (``partition_eco_route.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - P11
     - P12
   * - ``_8222_/A2`` slew, worst corner
     - 331.1 ps (FF)
     - 68.7 ps
   * - ``bist_rd[127]/D`` slew, SS
     - 322.3 ps
     - 168.8 ps
   * - ``bist_rd[99]/CLK`` slew, worst corner
     - 66.7 ps (SS)
     - 21.3 ps (SS)
   * - worst data slew, SS
     - 329.5 ps
     - 313.2 ps (``_8845_/A2``)
   * - setup / hold
     - +8.3 / +2.6 ps
     - +13.5 / +2.7 ps
   * - cells, fill aside
     - 32,653
     - 32,654

The full sign-off of the first ECO database (P12, ``signoff run signoff/fxm_partition.toml
--out build/signoff_p12 -j 4 --record``, 55 minutes) gave::

  SIGNOFF FAIL fxm_partition (not signed off): 25 passed; failed: routing, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass slew/func/SS: 0 pins over; worst u_interleaver/_8845_/A2 0.3132 ns (at most 0.32)
  pass slew/func/TT: 42.526 ps (at most 60), u_ring_node/gid_ring[9]$_SDFFE_PN0P_/CLK
  fail rules/Corner_Spacing/M2: u_interleaver/_3950_ and word[51] at 150.817 86.301 um

Clocks and electrical failed only on their ``signoff/pending`` rows, under which nothing
fails any more. The routing marker lies on a patch of ``u_interleaver/_3950_`` (M2, 150.826
to 150.849 um by 86.310 to 86.328 um) beside the rerouted ``word[51]``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P11
     - P12
   * - data slew, SS (limit 320 ps)
     - 329.5 ps, 6 pins over
     - 313.2 ps, none over
   * - clock slew, TT (limit 60 ps)
     - 61.0 ps, 1 pin over
     - 42.5 ps, none over
   * - setup / hold
     - +8.3 / +7.5 ps
     - +21.4 / +7.5 ps
   * - port skew, func, SS / FF (limit 44.4 ps)
     - 27.9 / 40.3 ps
     - 28.0 / 40.3 ps
   * - drop in func, VDD / VSS (limit 0.4%)
     - 0.20% / 0.34%
     - 0.20% / 0.34%
   * - DRC, 41 of 204 windows
     - 0
     - 0
   * - routing rule markers
     - 0
     - 1
   * - cells, wire
     - 32,653, 315,375 um
     - 32,654, 315,247 um

The partition's hand-off views moved by 3.0 ps at most in any Liberty table value, and the
LEF is unchanged.

P13 repeated the route session with the patches held (44 violations to 0 in six passes
again), then final, GDS and views, and the full sign-off (``--out build/signoff_p13 -j 4
--record``, 53 minutes) with the two slew rows taken out of ``signoff/pending``::

  SIGNOFF PASS fxm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record
  setup_slack_ns=0.021377 hold_slack_ns=0.007523 power_mw=34.747 wire_length_um=3.1525e+05
  port_skew/func/SS/clk_core 0.027979 ns (at most 0.044445); 0 of 807 port registers over

Routing has no marker, and every other figure equals P12's (vias 414,447 against 414,445).
The ECO session itself (choosing the edits) ran through make, and the apply and route
sessions of P12 and P13 were started by hand with the make rule's command lines while the
scripts were finished; final, GDS and views were made by make.


P14: the partition built again on a new machine
===============================================

The build folder of the machine that ran P1 to P13 was lost, so the partition was built again
from an empty ``build/`` with ``make partition-views partition-image`` and then signed off
(``signoff run signoff/fxm_partition.toml --out build/signoff/fxm_partition -j 4 --record``,
61 minutes beside the top's routing). The stages up to global routing ran at four threads and
detailed routing and the ECO at eight, as in P11. The scripts are those of commit 023d292,
except that the held-wiring procedures of the ECO route moved into
``flow/scripts/held_wiring.tcl`` (commit 2f52fa4), which the top's ECO route now shares.

The build repeated P11 and P13 exactly:

- detailed routing reached the same 17,054 violations after its first pass and ended with 0
  after 1 h 19 min at eight threads, with 414,347 vias
- the ECO chose the same 18 threshold swaps, six resized drivers, one slew buffer and one
  moved clock pin, and ended at +8.3 ps setup and +2.6 ps hold on its own extraction
- the route session through the shared file held 8,342 nets and hid 25,538, and went to 0
  violations in 4 min 25 s
- sign-off wrote the same figures to ``runs/signoff.csv`` as P13, which left the file unchanged

::

  SIGNOFF PASS fxm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record
  setup_slack_ns=0.021377 hold_slack_ns=0.007523 power_mw=34.747 wire_length_um=3.1525e+05

Mutants (28 of 30, 93.3%; control 90%) and coverage (99.63% of lines, 99.11% of branches) ran
in the same sign-off. DRC drew the same 41 of 204 windows and found no marker outside the
stock rules (47,268 stock markers).

P15: the partition on the changed RTL
=====================================

P15 is the partition built from an empty build folder on the RTL changed after the freeze
(specification, Changes after the freeze) and the new partition constraints: the shift clock
``clk_shift_ring`` on ``clk_ring`` with 108 ps of hold and 127 ps of setup uncertainty to
``clk_shift``, the same hold uncertainty between the two clocks in the flow, ``cli_valid`` at
460 ps, and ``scan_in[8]`` counted from the ring clock. Stages up to global routing and the ECO
ran at eight threads. The RTL is that of commit 59e010c and the scripts those of commit
673673c.

- The first attempt stopped the flow at the clock tree on -4,550.8 ps of setup: the ring
  reset's 5 ns port delay counted into the one-period bound of the new GID reset
  synchronizer. The bound now adds the ring budget (commit 88c6e31).
- The second reached the clock tree with -11.6 ps, on ``scan_in[8]`` into the ring flop
  ``gid_hold[16]``, whose hold against the shift skew had taken thirteen hold buffers; it was
  stopped, and ``scan_in[8]`` now counts from the ring clock (commit f4e298a).
- The third reached the tree at -2.5 ps setup and +15.0 ps hold (4,769 hold buffers, 32,866
  cells), global routing at +10.2 ps and +4.7 ps with no overflow, and detailed routing went
  from 17,504 violations to 0 in eleven passes in 37.5 minutes, with 321,998 um of wire and
  427,176 vias.
- The ECO stopped twice. First on a clock pin of 69.4 ps slew whose leaf arrived more than
  15 ps after every other, then on a second leaf's pins that could not move without losing hold;
  the moves now weigh setup and hold in the direction of the shift and may go up to 45 ps away,
  and a pin under the 60 ps limit may stay (commit 202af74). It also gained setup
  swaps, since the routed partition missed setup by 23.2 ps (``u_interleaver/read_select`` to
  ``bist_rd[44]``). The ECO then made 18 swaps, 7 resized drivers, 4 buffers and 10 clock pin
  moves, and ended at +9.7 ps setup and +6.7 ps hold on the extraction of its routed result.
- The ECO route ended with one short on M2 between a new slew buffer's net and a held net.
  The nets of a last marker are now routed again in a session of their own (a second route in
  one session stopped with DRT-0053), and the two nets routed clean in the second session.

The sign-off run (``signoff run signoff/fxm_partition.toml -j 3``, not recorded) gave::

  SIGNOFF FAIL fxm_partition (not signed off): 24 passed; failed: crossings, clocks, sdc, goals,
    record; not applicable: frozen, antenna, rebuilt, levels, faults
  fail synchroniser/ring_rst_n: ring_rst_n to u_ring_node.bist_request: stage 1 of 2 ...
  fail slew/func/TT: 62.756 ps (at most 60), u_interleaver/bist_rd[99]$_DFF_P_/CLK; 1 of 4430 pins over
  fail input_delay/shift: scan_en: [0.2, 3.3] ns against the mean clock arrival at SS (min at most 0, max at least 2)
  fail die_area_um2: 19283 (at most 19280)

Slack is met in every mode and corner (setup +9.7 ps func SS, +294.2 ps shift, +219.2 ps
capture; hold +6.7 ps at FF), as are routing, LVS, DRC, equivalence, gate-level simulation,
power (35.05 mW), drop (0.20% VDD, 0.24% VSS), mutants (28 of 30, control 85%) and coverage.
The four misses and their fixes, which need a new build:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix, committed
   * - crossings
     - The ring reset's synchroniser entry took every flop that the reset clears as a
       crossing.
     - The entry names its destination, and an entry of its own covers the ring-domain flops;
       the check passed alone on P15 (11 of 11 items, commit a16eb6a).
   * - clocks, one pin at 62.8 ps
     - The ECO moved ``bist_rd[99]`` 96 um to another leaf, and the new wire raised its slew.
     - Not fixed: the move needs a bound on the distance or a split of the overloaded leaf.
   * - sdc, ``scan_en`` minimum 200 ps in shift
     - The limits hold every scan port's minimum delay to 0. With 0, P15 misses shift hold at
       FF by 114.1 ps into the ring flops' scan enables and 12.9 ps inside the core tree.
     - The shift constraints and the flow take 0, so the flow repairs that hold (commit
       11ca3d8).
   * - goals, die area 19,282.7 um2
     - The floorplan derived the core from the new synthesis (3,672.8 um2 of cells), one site
       wider than the frozen 167.022 um.
     - The floorplan takes the frozen core (commit a16eb6a).

The power and drop runs of ``make power-signoff`` for the partition passed on P15: func
35.05 mW, 0.20% VDD and 0.24% VSS (peaks at ``u_ilv_bank1`` and the client clock gate's leaf on
the west edge); BIST running 30.78 mW, 0.20% and 0.21%; shift 8.58 mW, 0.04% and 0.05%.
``make check-scan-partition`` passed on P15's final netlist through the new scan description
(16 chains of 275 and 276 flops).
