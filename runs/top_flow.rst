=================================
Top: scan, clock tree and routing
=================================

Runs T3 to T5 took the top from its synthesized netlist through scan insertion, placement,
the clock tree and global routing, at four threads (six for detailed routing), each stage
restarted from its saved database (``build/top/*.odb``). They used the RTL of commit 0a2e627
and the top's scripts and constraints that this record comes with. Detailed routing did not
finish, so the top has no GDS, hand-off views or sign-off timing yet.

The partition was rebuilt at the same time, so the top used early partition views: an
abstract written from the partition's power-grid database, whose outline, pins and supply
straps are final from that stage on, and timing views written from the partition's
clock-tree database. The pins of that abstract are the same, shape for shape, as those of
the abstract written from the routed partition.

The partition's own outline is 169.2 x 113.9 um, against 170.1 x 115.0 um in the planned
abstract, so the floorplan and grid were built again on it: the column pitch is 123.12 um,
the channels 9.18 um and the die 243.5 x 1027.6 um, and ``make top-check`` passed.

Scan insertion (T3)
===================

Every DFFHQN flop of the top became the SDFH flop of its drive and threshold on the grid's
database, as in the partition. The phase generator with its retiming flops, the reset
synchronizers and the head and tail registers of the through-chains stay plain flops::

  Swapped 6593 flops for scan flops, 49 other sequential cells left
  Top scan flops: 6490 on the core tree, 103 on the ring tree
  Chain 16: 722 core, 103 ring flops
  Chain 17: 824 core flops
  Stitched 6593 flops into 8 chains with 9 lockup latches

Chains 16 to 23 are stitched after global placement, each through one strip of the east
strip from south to north. The 103 ring flops fill the end of chain 16, which runs through
its core strip, then a lockup latch on the core tree, then the ring master's flops. Every
chain ends in a lockup latch before its ``scan_out``. The chain map is
``build/top/scan_chains.txt`` (chain, position, kind, instance, tree), copied to the hand-off
views as ``fxm_top_scan_chains.txt``. ``make top-check-chains`` traces the chains in the
database independently of the stitching and passed (824 to 825 flops); ``make
top-check-chains-fault`` takes out the latch between the trees and the check reports::

  FAIL chain 16 passes from the core tree to the ring tree at
    u_ring_master/u_ack_sync/stage1$_SDFF_PN0_ without a lockup latch

Placement (T3)
==============

Two problems were met on the way, each fixed in the flow:

- ``repair_design`` did not finish in 15 minutes, twice. The scan enable reached 6,600 pins
  and was given a tree by location first (276 BUFx4 under 12 BUFx12). The second stall was
  the clock net: before the tree, every register that repair resized made it estimate the
  6,500-pin ``top_clk`` net again. Electrical repair now waits for the clock tree, where it
  took two minutes.
- ``buffer_ports`` leaves the ports that the functional constraints hold by case analysis
  (the 24 scan inputs, ``scan_en``, ``test_mode``) and ``clk_test``. They get a buffer each
  by odb, since ``insert_buffer`` crashed (signal 11 in ``makeNewInstName``).

The placed top has 26,346 cells and 64% utilization with the partitions counted, and every
encoder's registers stand at its partition's height as in T2.

Clock tree (T4)
===============

Each clock mux output gets a tree of its own. The tree builder reads the partition views'
``min_clock_tree_path`` and ``max_clock_tree_path`` (238 and 365 ps at SS from the partition's
clock-tree database) and balanced ``clk_core`` with 44 delay buffers and ``clk_ring`` with 29.
The top's registers then sat near 1.1 ns of insertion at SS, about 0.6 ns of it in the
``top_clk`` tree below its mux. After the tree, the flow delays whichever side is early at the
roots of its trees, a BUFx12 a step. The tree builder copied ``u_top_ring_mux`` for the ring
registers (``clone_1_u_test_clocks/u_top_ring_mux/u_mux``, same inputs), so the flows that
trace a clock back to its mux accept the copy.

Balancing the means was not enough at the partition edges, and three balances were tried:

.. list-table::
   :header-rows: 1

   * - Balance of the pair trees
     - Worst hold, lane words
     - Worst hold, client words
     - Hold repair
   * - means of top and partition registers
     - -174.6 ps (``near_data[1504]``)
     - not measured
     - not run
   * - partition's earliest registers after the near registers (11 steps)
     - met
     - -121.0 ps (``u_part6/cli_valid``)
     - stopped at the buffer limit (RSZ-0060), 10,345 buffers
   * - equal hold slack on both sides (7 steps), kept
     - -95.2 ps (pair 3)
     - -77.8 ps (pair 3)
     - stopped at the buffer limit, 10,341 buffers

Both interfaces miss at once because each path crosses from one mux's tree to another's: the
5% derate acts on about 0.6 ns of ``top_clk`` tree and 0.4 ns of pair tree that the two ends
do not share, and the partition's client inputs need 118 ps of hold at FF against the top's
mean arrival. The kept run leaves hold for the routed repair and sign-off.

``rst_n`` misses setup at every partition (-642 ps after the tree, -382 ps after repair). The
reset leaves the synchronizer at mid-height and must reach ``u_part0`` and ``u_part7``, each
about 450 um away, within the partition's 200 ps input budget. No buffering closes that, so
the fix is in the RTL or the budgets (a reset repeater register beside each partition, as
for the strobe). The clocked release of the reset also reached ``cli*_ready`` through the
partitions' reset gate, up to -627 ps; that path cannot change ``cli_ready`` and now has a
false path with its reason in the functional constraints.

Routing (T5)
============

Global routing converged after 14 extra iterations with no overflow, with a quarter of every
layer held back for the detailed router. M6 and M7 are almost unused, since the partitions
block M1 to M6 and the top's logic sits in the strips beside them::

  M3             3316121        802011           24.19%             0 /  0 /  0
  M6             1558570          6955            0.45%             0 /  0 /  0
  M7             1568597         11030            0.70%             0 /  0 /  0
  Total         14030713       1571477           11.20%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 971858 um

On global-route parasitics setup repair took the worst slack from -887.5 to -277.7 ps, with
28 endpoints left and the worst of them on ``rst_n``. Hold was not repaired a second time: a first attempt
placed 340 buffers in four minutes without moving the worst slack (-308.5 ps on
``u_part6/cli_valid``, 2,597 endpoints), so it was stopped and the stage runs without it. The
antenna check found nothing, as the kit's technology LEF has no antenna rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - placed (T3)
     - 26,346
     - 64%
     - +195.8 (ideal clocks)
     - 0
     - +30.3
     - n/a
     - n/a
   * - clock tree, before repair (T4)
     - 32,068
     - 65%
     - -642.0
     - -15,501.9
     - -167.3
     - n/a
     - n/a
   * - clock tree, repaired (T4)
     - 42,426
     - 65%
     - -382.0
     - -12,183.5
     - -86.3
     - n/a
     - n/a
   * - global route, before repair (T5)
     - 42,426
     - 65%
     - -887.5
     - -11,431.0
     - -308.5
     - 0
     - n/a
   * - global route, repaired (T5)
     - 42,666
     - 65%
     - -277.7
     - -2,132.2
     - -351.1
     - 0
     - n/a

Detailed routing (T5)
=====================

The detailed router was killed by the kernel for want of memory half way through its first
iteration, while another sign-off run shared the machine::

      Completing 50% with 2430 violations.
      elapsed time = 00:22:11, memory = 25820.48 (MB).
  Out of memory: Killed process 28881 (openroad.bin) total-vm:27448060kB, anon-rss:26871608kB

At 26 GB for a design of 43,000 cells the router holds far more than the partition's did.
A likely cause is the supply mesh, which the router loads as fixed shapes: the grid holds
8,503 M6-M7, 4,613 M7-M8 and 5,023 M8-M9 via arrays over the whole die, at 0.08 and
0.114 um cut pitch under 2 um M8 and M9 straps. Whether they hold the memory was not
checked. The next attempt should run with the machine to itself.

Sign-off
========

The early run on the repaired clock-tree database (``signoff run signoff/fxm_top.toml
--early build/top/4_cts.odb -D partition_views=build/top/tree_views``) gave SIGNOFF PARTIAL:
lock, placement (taps), constrained (26 of 26), exceptions (3 of 3) and sdc (31 of 31) pass.
It asks for the project's proof of the two false paths inside one clock, on the partitions'
``scan_in`` pins in func and capture. A first form of that exception, through the pins, left
the ``clk_core`` to ``clk_ring`` crossings into ``scan_in[8]`` without a bound (constrained
failed), and a second, from and to the clock, matched no path (exceptions failed).

A second attempt of detailed routing on the same global-route database, at six threads with
the machine otherwise running a partition sign-off run and CI, grew from 5.9 GB at 10% of its
first pass to 6.4 GB at 20% (396 violations) and 25.5 GB at 30% (2,049 violations, 12
minutes). It was stopped there, so that it could not take the other runs down with it. The
growth comes within one pass, so the router's tiles in some region hold far more shapes
than elsewhere; the supply mesh above M6 (8,503 M6-M7, 4,613 M7-M8 and 5,023 M8-M9 via
arrays) is the first suspect, but it was not confirmed.

Not run: detailed routing to the end, fill, GDS, the top's hand-off views, the sign-off
timing group and every other group on a routed database, DRC, LVS, static IR with placed
cells, and the picture of the routed top.

Open
====

- Detailed routing, then ``make top-final`` and the sign-off timing group.
- The tree rests on the partition's clock-tree views (insertion 238 to 365 ps at SS). The
  hand-off views give 207 to 305 ps and 75 ps of client hold at FF in place of 111 ps. As
  they are now in ``build/partition/views``, the next make of the tree copies them into
  ``build/top/tree_views`` and rebuilds the tree and everything after it.
- ``rst_n`` to the partitions misses setup, by up to 382 ps after the tree and 278 ps after
  global routing, which no buffering closes.
- Hold at the client and lane words misses on both sides of every partition edge, by up to
  95 ps after the tree and 351 ps on global-route parasitics.
- Shift and capture are not repaired by the flow, which reads the functional constraints
  only. The scan paths inside a tree are timed there as well, since the flops' SI arcs do not
  depend on the scan enable.

Early sign-off on the global-route database (T6)
================================================

``signoff run signoff/fxm_top.toml --early build/top/5_global_route.odb -D
partition_views=build/partition/views`` (commit 8088dc1 with the routed partition's hand-off
views) gave SIGNOFF PARTIAL: lock, placement (taps of all 42,666 cells), exceptions (3 of 3),
constrained (26 of 26) and sdc (31 of 31) pass, with 50,255 timed endpoints in func. The run
names the false paths to the partitions' ``scan_in`` pins in func and capture as needing the
project's own proof. They rest on ``scan_en_int`` being low outside test mode, which the
X-check bench of ``make test`` asserts, and low at every capture edge, which ``make
test-clocks`` checks. No other group can run before the top is routed.

Reset stages beside the partitions (T7)
=======================================

Commit 205fb0f gave each partition its core reset from a third synchronizer stage fixed
beside its ``rst_n`` pin, and the top's own registers one more at mid-height, each set
asynchronously by ``rst_core_n`` so that the reset still takes hold at once. A plain repeater
without the set kept ``cli_ready`` high for one cycle into a core reset, which the bench's
``reset_core`` test caught (16 misses), so the stages are set asynchronously and the whole
core domain leaves reset on one edge. The bench, ``make test`` with a new fault case, and
the top's flow to global route (at 4 threads, on the routed partition's hand-off views, with
hold repair allowed up to half the cell count) ran on it:

.. list-table::
   :header-rows: 1

   * - Global route, repaired
     - T5 (commit 0a2e627)
     - T7 (commit 205fb0f)
   * - Worst setup
     - -277.7 ps (``rst_n``)
     - -136.6 ps (ring ``select`` into ``active_select``)
   * - Worst setup on ``rst_n``
     - -277.7 ps
     - -63.7 ps (``u_part_rst_rep0`` to ``u_part0``)
   * - Worst hold (not repaired at this stage)
     - -351.1 ps
     - -380.8 ps (``cli6_valid`` into ``u_part6``)
   * - Cells
     - 42,666
     - 48,545 (16,225 hold buffers from the tree stage)
   * - Overflow, wire length
     - 0, 971,858 um
     - 0, 1,010,348 um

The stages take most of the reset's miss away. The rest, and the hold at every partition
edge, come from the trees: the top's registers sit at about 1.33 ns of insertion at SS, 190 ps
of it in delay buffers ahead of ``u_top_clk_mux`` and about 15 BUFx12 levels below it, and
the pair clocks reach the partitions' clock pins at about 0.86 ns after up to nine balancing
buffers. With 5% OCV on about 2.2 ns of unshared tree, a path across a partition edge loses
some 110 ps at SS by that estimate. Commit ab4e0cd took the stages out again, so that the routed top below
matches the RTL; they return with the next top build, together with a shorter and shared
clock distribution.

Detailed routing, fill and views (T8)
=====================================

The global-route database of T5 was routed again at six threads, with only the partition's
and the top's placement experiments at four threads each beside it. The router held about
26 GB from 30% of its first pass on, peaked at 30.7 GB and finished in 1 h 57 min with no
violation and no antenna violation::

  [INFO DRT-0199]   Number of violations = 10416.     (pass 0, 43 min)
  [INFO DRT-0199]   Number of violations = 1627.      (pass 1, 53 min)
  [INFO DRT-0199]   Number of violations = 971.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 898906 um.
  Total number of vias = 388390.

``make top-final top-image`` then filled the rows, wrote the database, DEF, netlist and SPEF,
merged the partition's GDS into the top's, and wrote the hand-off views of
``build/top/views`` (timing views one corner a session, abstract, netlist, SPEF, GDS, chain
map and the SDC of each mode). The picture of the routed top is
``doc/images/fxm_top_routed.png``.

Two faults of the final stage showed up in sign-off and are mended in its script:

- 675,452 supply pins were on no net. The tree stage starts from the placed DEF, which
  carries no connection rules, so no cell added from there on (the tree, repair and fill)
  was tied to the supplies. The final stage now declares the rules again before it connects.
- The port buffers that global placement adds by odb were named after bus bits
  (``port_buffer_scan_in[0]``), which the parasitics readers take for bus members. Power and
  ir stopped on them and 48 nets had no parasitics. The final stage drops the brackets, and
  global placement no longer makes them.

OpenROAD sessions on ``6_final.odb`` still miss parasitics for more than 1,000 pins of
``u_lane_switch`` and ``u_ring_master`` cells when they read the top's SPEF (STA-1648,
instance not found), although the names are in the database and in the SPEF. Sign-off reads
its own export of the layout and does not meet this, but the final stage's timing report and
the top's timing views carry it, so neither is quoted here.

Clock trunks (T10)
==================

The trees of T5 and T7 put most of the insertion where the two ends of a partition-edge path
do not share it. The tree stage now builds its own trunks (commit 0551326): every clock mux
output drives a root buffer beside the mux, and one binary trunk runs up and down the east
strip from mid-height to the centre of each half, each pair and each partition, with a
BUFx12 every 125 um at most. A branch to a near pair runs out to its half's centre and back,
so that every partition and every band of top registers hangs at the same depth and wire
length. The pair trunks run beside the partitions' clock pins with a buffer for each pin.
The top's registers are split into 44 taps (two columns and two halves of equal count in
each band), and the tree builder builds only below the taps. Two BUFx12 at the ``top_clk``
root keep the top's registers about 125 ps behind the partitions' clock pins at FF, which
the client words' hold (96 ps against the top's mean) and the lane words' earliest
clock-to-output (213 ps) both need. The muxes' ``test_mode`` select gets a repeated wire of
its own, since its 10 ns slew added about 45 ps to every late arrival through the muxes, and
repair estimates clock wires on M5 as the tree stage does.

The stage ran on the placed database of T7 (its reset stages included), at placement
parasitics and one corner a session. Setup and hold are at the tree stage unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - T7 tree, repaired again the same way
     - T10
   * - Top registers at SS, mean (range)
     - 1,144 ps (1,116 to 1,255)
     - 661 ps (641 to 703)
   * - Top registers at FF, mean (range)
     - 696 ps (674 to 783)
     - 408 ps (397 to 445)
   * - Partition clock pins, SS / FF
     - 865 to 908 / 524 to 583 ps
     - 430 to 441 / 271 to 279 ps
   * - Unshared tree, top, pair and partition, SS
     - about 1,860 ps
     - about 1,190 ps
   * - Partition-edge hold at FF, client / lane words
     - -53.6 / -36.7 ps
     - -3.1 / +27.2 ps
   * - Setup on ``rst_n`` at SS
     - -252.0 ps
     - -71.5 ps (``u_part0`` and ``u_part7``)
   * - Hold buffers from repair
     - 10,763
     - 2,570
   * - Setup / hold after repair
     - -129.4 / -50.1 ps
     - +9.4 / +12.3 ps
   * - Cells after repair
     - 42,827
     - 34,656

In capture the worst hold at FF went from -312.5 ps (2,416 endpoints) to -17.7 ps (39), and in
shift from -164.8 ps (501) to -85.6 ps (56); the flow repairs func only. Everything after the
``clk_core`` root buffer is still unshared, because each pair and the top have a mux of their
own. Not run: global and detailed routing and any figure on extracted wires. Still open:

- The test-mode selects of the reset stages for ``u_part0`` and ``u_part7`` were placed beside
  the neighbouring partitions, about 120 um from the pin, which leaves the -71.5 ps on
  ``rst_n`` and -129.5 ps on ``rst_n`` to ``cli0_ready`` and ``cli7_ready`` before repair.
- The partitions' ``test_mode`` pins still see 10 ns of slew at SS, since ``repair_design``
  passes over a net under case analysis; it needs a tree of its own at placement.
- The 16 scan-head registers are clocked about 80 ps after the ``clk_shift0`` mean, so hold
  from ``scan_in`` misses by about 90 ps in shift.

Sign-off of the routed top (T9)
===============================

A first full run on the routed top (T8) stopped in DRC: the command cut the die into 515
windows, of which about 25 finished in 20 minutes at six jobs, so it was stopped, and its other
findings led to the fixes of the final stage above and of the crossing entries (commit
e7b1577: the commit handshake and the held line mode and selects named by their registers,
``rst_test_n`` off the functional reset entry, and the scan connections between the core and
ring trees listed as ``other``). The abstract that the layout was built on (the partition's
grid database) is now given apart from the timing views, which come from the routed partition.

Run T9 then took every group but DRC, in all three modes, with the routed partition's timing
views and the report of its run P10::

  signoff run signoff/fxm_top.toml -D partition_views=build/partition/views \
    -D partition_abstract=build/top/tree_views -D partition_report=build/signoff_p10/report.json \
    --only lock,design,bench,...,faults --out build/signoff_t9 -j 6
  SIGNOFF FAIL fxm_top (not signed off): 24 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults; not run: drc, record
  synth_cells=22186 cell_area_um2=6560 wire_length_um=8.9891e+05 power_mw=50.006
  setup_slack_ns=-0.23995 hold_slack_ns=-0.4432 timed_endpoints=50255

Routing, LVS (traced to the cells' pins, not inside the partitions), crossings (9 of 9),
grid, macros, parasitics, equivalence, gate-level simulation, mutants, power and ir pass. The
top's own drop in func is 0.88% on VDD and 1.13% on VSS at 50.0 mW (limit 2.0%). The misses:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst item
     - Cause
   * - slack, setup
     - -240.0 ps in func at SS, ``u_core_reset_sync/stage2`` to ``u_part0/rst_n`` (20 endpoints)
     - reset from mid-height under the T5 tree (T7 and T10 answer it)
   * - slack, hold
     - -250.3 ps in func at FF (``cli6_valid`` into ``u_part6``, 1,210 endpoints), -443.2 ps in
       capture at SS, -375.7 ps in shift at SS (``scan_in[6]`` to ``scan_head[6]``)
     - unshared tree under the derate; shift and capture are not repaired by the flow
   * - slack, output hold
     - -12.3 ps in shift at SS, ``cli7_ready``
     - as above
   * - clocks
     - clock slew 102.6 ps (limit 60) at TT on ring-master registers; port skew 258.1 ps (limit
       250) on ``clk_shift0`` in shift
     - ring-master leaves far from their tap; scan heads late on the shift tree
   * - electrical
     - 101 pins over 320 ps, up to 8.35 ns at ``u_pair3_clk_mux`` B2
     - ``test_mode`` and the phase clocks have no tree and are passed over by repair

The exceptions group names two false paths inside one clock, to the partitions' ``scan_in``
pins in func and capture, as needing the project's proof; the X-check bench of ``make test``
asserts the condition behind them. The mutants group notes four survivors of its draw (two in
the test clocks and reset synchronizer, one clock gate's test enable, one ring-node toggle);
they have no new test yet.

The command draws 515 of the top's 2,575 DRC windows of 10 um, a fifth of the die. A run of
DRC alone (``--only drc``, four jobs) spent 4.5 minutes holding the GDS to the database and 7
minutes cutting the windows, then finished 69 windows in 35 minutes and was stopped with four
more under way, so the top's DRC is open. The deck takes 30 s to 2.4 minutes a window with
about 440 MB each, so the whole draw needs about 2 hours at eight jobs.

The windows' report files hold many markers before the command's filtering. We counted them
again with the command's own rule for what is judged (rules outside the stock list, markers
touching the window) on all 73 windows, the four stopped ones rerun with the same deck:

.. list-table::
   :header-rows: 1

   * - Rule
     - Raw markers
     - Judged
   * - V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2 and the other stock rules
     - 54,065 touching the windows
     - not judged (stock)
   * - GCUT.AUX.1
     - 327 in 45 windows
     - 0
   * - M4.W.5
     - 46 in 19 windows
     - 0
   * - V1.M2.EN.2, M2.A.1, M3.W.1, M3.A.1
     - 19
     - 0

Every marker outside the stock rules lies within 38 nm of the window's cut edge, 0.6 um
outside the window, where the cut keeps a shape that touches the edge and drops its
neighbour (a gate-cut strip without its gate, a via pad without its wire). The partition's
clean run P10 shows the same bits outside its windows. Cut again with a 2 um margin, four of
the windows (3, 31, 36, 48) show none of them, and 13 further windows across the die (margins,
channels, partition edges, SRAM pin edges) ran clean. This count is our own reading of the
reports and is no sign-off verdict; the other 442 windows of the draw have not run on T8.

Build on the frozen RTL (T11)
=============================

T11 takes the top from synthesis again, on the RTL frozen at commit 1c3f748 (the reset stages
of T7 back in), the routed P11 partition's views and the trunks of T10, with the fixes that
T9's misses and T10's open items asked for:

- Each partition's reset select is fixed in the row of its reset stage, beside the ``rst_n``
  pin, where T10 had left the selects of ``u_part0`` and ``u_part7`` by the neighbouring
  partitions.
- Electrical repair runs with ``test_mode`` and ``scan_en`` free of case analysis.
  ``repair_design`` passes over a net that case analysis holds constant, which is why T9 found
  ``test_mode`` at up to 8.35 ns and the top of the scan-enable tree at 1.97 ns. On T8's
  global-route database the free repair put 70 buffers on 20 such nets and cleared them.
- Hold is repaired in shift and then capture, each mode in a session of its own on both corners,
  and the functional mode follows with setup and hold (stage ``4_modes``). T9 had missed hold by
  376 ps in shift and 443 ps in capture, which the flow had never seen.
- The ring master's ``select`` register joins the control fence at mid-height. The first
  attempt (T11a) left it beside the ring ports at the north edge, 500 um from the switch's
  ``active_select`` register, and that crossing, bound to one core period, missed by 207 ps
  after repair on global-route parasitics, the only path that did.

The run used four threads for every stage up to global routing, with two partition ECO and
sign-off runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage (T11)
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placed
     - 26,375
     - +110.8 (ideal clocks)
     - +30.3
     - 64% utilization
   * - tree, before repair
     - 32,314
     - -40.7
     - -27.7
     - 4,966 buffers of electrical repair
   * - tree, repaired (func)
     - 34,202
     - +0.2
     - +14.2
     - 1,888 hold buffers
   * - shift hold
     - 34,482
     - +158.1 (shift)
     - -120.4 to +7.8 (shift)
     - 280 hold buffers
   * - capture hold
     - 35,696
     - +51.2 (capture)
     - +5.7 to +15.0 (capture)
     - 1,214 hold buffers
   * - functional again
     - 35,689
     - -28.9 to -0.9
     - +15.0
     - capture's buffers cost func setup
   * - global route, before repair
     - 35,689
     - -2.2
     - +3.3
     - no overflow, 948,071 um
   * - global route, repaired
     - 35,921
     - +13.5
     - +3.3
     - 235 buffers on 214 nets of electrical repair

The tree put the top's registers at 622 ps of insertion at SS and the partitions' clock pins
at 430 to 439 ps, as in T10. The cells are 18.3% SLVT. The table's shift and capture rows are
at placement parasitics. Timed again on the repaired global-route database (both corners in
one session), shift meets setup by 157.0 ps and hold by 3.3 ps, and capture by 43.8 ps and
3.3 ps, the worst hold in both on the scan input of ``u_lane_switch/switch_data[654]``.

The detailed router took the repaired global-route database at six threads to no violation in
2 h 10 min (peak 30.7 GB), beside a partition ECO at four threads and CI on five cores::

  [INFO DRT-0199]   Number of violations = 11609.    (first pass)
  [INFO DRT-0199]   Number of violations = 1625.
  [INFO DRT-0199]   Number of violations = 944.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 884252 um.
  Total number of vias = 341897.

Its second pass took about an hour, against ten minutes in T8, with the same count of
violations left after it; the cause was not looked for.

``make top-final top-image`` then filled the rows, extracted, merged the P11 partition's GDS and
wrote the hand-off views in 11 minutes at eight threads. The final stage, the three timing
views and the three mode constraints now read the SPEF without a single STA-1648 warning:
OpenROAD's SPEF reader took the divider in a flat name such as ``u_lane_switch/_31278_`` for a
level of hierarchy and found none of the 22,114 cells and 20,378 nets so named, so every view
and final report before T11 lacked their parasitics. The sessions now escape the divider in
their copy of the database before ``read_spef``. Re-run on T8's routed database, the fix took
the final report from -181.7 to -273.6 ps setup and from -167.1 to -285.1 ps hold, which is
how far the unannotated wires had hidden the misses there.

With every net annotated, the final stage's own report (func, both corners) reads -10.7 ps
setup and -37.4 ps hold, both on client inputs into the partitions (``cli6_valid`` for setup,
``cli2_valid`` for hold at FF): the routed clock wires put the partitions' clock pins 48 ps
ahead of the top registers' mean arrival at FF, where T10 had set the trunks for about 125 ps
at placement.

Sign-off of T11
===============

The sign-off of T11 ran in parts, on the routed top of commit 8144504 with the P11
partition's views and the report of its run P11::

  signoff run signoff/fxm_top.toml -D partition_views=build/partition/views \
    -D partition_abstract=build/top/tree_views -D partition_report=build/signoff_p11/report.json \
    --only GROUPS --out build/signoff_t11... -j 6

The first part (every group but DRC and mutants) was stopped by the kernel for want of memory
after 13 groups, while DRC, two power runs and flat timing shared the machine, and the
remaining groups ran again in a second part. Mutants ran in B2 on the same RTL and bench. DRC
ran alone at eight jobs.

The LVS group of the second part found two shorts between the supplies and ``cli0_data``
nets, at grid via stacks on the west strap and in the channel at mid-height, where "the
database has no metal on M4". The GDS merge had joined two cells of one name: the top's grid
and the P11 partition's each have a via cell ``VIA_VIA45_1_2_58_58``, of different sizes
since P11's rail-end straps, and the merge drew the partition's 0.12 x 0.096 um M4 pad into
every copy of the top's own. T8 merged the P10 partition, whose via cells matched the top's.
The partition's via cells now take its name as a prefix before the merge
(``flow/top/partition_cells.py``), the GDS and hand-off views were written again, and LVS
ran again on the new GDS. The DRC run had already cut its windows from the first GDS.

.. list-table::
   :header-rows: 1

   * - Group
     - T11
     - Worst item
   * - lock, size, design, bench, coverage, structure, equiv, rtl, placement, crossings,
       parasitics, corners, grid, macros, power, ir, gatesim, routing, exceptions,
       constrained, sdc, goals
     - pass
     - power 47.5 mW, ir within the top's 2% share in func, 884,252 um of wire, 50,310 timed
       endpoints
   * - lvs
     - pass on the GDS written again (fail on the first, two supply shorts)
     - no open, short or port missing on the new GDS
   * - slack
     - fail, 44 of 55 items pass
     - setup -10.7 ps (func, SS, one endpoint); hold -29.6 ps at SS, -34.4 ps at TT, -41.6 ps
       at FF (shift), up to 962 endpoints at FF (capture)
   * - clocks
     - open, 20 of 24 items pass
     - port skew 57.1 ps against 44.4 ps (func, SS, 72 of 1,618 port registers); clock slew
       69.5 ps against 60 ps at TT on 13 test-clock register pins (shift, capture)
   * - electrical
     - open, 10 of 19 items pass
     - 57 pins over 320 ps at SS, worst the reset stages' tied RESETN pins (806 ps)

The exceptions group still asks for the project's proof of the two false paths to the
partitions' ``scan_in`` pins (the X-check bench of ``make test`` asserts their condition). Every
hold miss lies at a partition edge, at a scan input or on a crossing into the switch's
committed setting, and each is a few tens of ps: the routed clock wires moved the
partitions' clock pins closer to the top registers' mean than the placement estimate that the
flow repaired against. The tied RESETN pins take their constant from tie cells at mid-height,
which the flow never splits; a tie cell beside each stage answers it.

DRC ran on all 515 windows of the draw in 6,845 s at eight jobs, but on the first GDS, since
its windows had been cut before the merge fault was found. It failed four M4 rules that stock
blocks never break::

  OPEN  drc          3 of 7 items passed, 6845 s
        fail rule/M4.AUX.3: 1813 of 'M4 may not bend' at (195.72, 209.57) in fxm_top ...
        fail rule/M4.S.1: 4514 of 'Min. vertical spacing between M4 : 24nm' at (201.37, 212.02) ...
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (233.52, 689.62) ...
        fail rule/M4.W.3: 50233 of 'M4 vertical width may not be an even integer multiple ...

Each of the four marker places named above lies on one of the 0.12 x 0.096 um pads that the
merge drew into the top's grid vias, and on the GDS written again only the grid's own
0.104 x 0.024 um pad is left there. The command's DRC has not run on the new GDS, so the top's
DRC stays open. As a spot check of our own, eight windows were cut from the new GDS the way the
command cuts them and run through the same deck: the five that held the most M4 markers on the
first GDS (318, 310, 280, 262 and 254) and three drawn at random. None of them holds a marker
outside the stock rules. The partition's own layout passed DRC in P11.

The command's DRC then ran on all 515 windows of the GDS written again, at six jobs in
8,177 s. Three of the four M4 rules now pass, and M4.W.3 is left with 9,518 markers::

  OPEN  drc          3 of 4 items passed, 8177 s
        fail rule/M4.W.3: 9518 of 'M4 vertical width may not be an even integer multiple of
        its minimum width' at (27.76, 237.36) in fxm_top, (27.64, 237.36) in fxm_top ...

The five marker places that we looked at in the GDS are the 0.12 x 0.096 um M4 pads of the
partition's own via cell ``VIA_VIA45_1_2_58_58`` (renamed with the partition's prefix) under
its M5 straps, where two 96 nm edges face each other. Read with KLayout, the P11 partition's
GDS holds 5,856 of these pads, and no other M4 shape touches any of them. The partition's own
DRC in P11 drew 41 of its 204 windows and reported no M4.W.3 marker, and the windows of that
run that we opened hold no such pad after merging. Why the two levels judge the same pads
apart was not found, so the top's DRC stays open with this figure.

The cause was found afterwards in the SRAM's abstract. Its VDD and VSS pins are M4 rectangles
0.096 um tall across the macro, four times the 24 nm minimum width, and the partition's SRAM
grid (M5 straps 0.12 um wide every 2.7 um, joined to M4) puts one 0.12 x 0.096 um VIA45 pad on
a pin at every crossing. Read from the partition's grid database built from commit 2f52fa4, all
5,856 of these pads lie on SRAM pins, 2,928 on VDD and 2,928 on VSS. The SRAM has no layout in
the kit, so its GDS cell is empty. In the partition's own DRC the command draws the SRAM as its
LEF pins, the pads merge into them, and it leaves out the markers that lie inside a black box's
pins on their layer as the abstract's own. At the top the SRAMs are nested in the partition's
GDS, the command draws no pins for them, and each pad stands alone with two 96 nm vertical
edges, which M4.W.3 marks. The two places printed above are the west and east edges of the pad
that this grid puts at x = 27.642 to 27.762 um (the command prints centres to 10 nm).

The top's DRC item therefore stays open as a ``tool:`` row, and ``make check-drc-sram-pins``
stands in for it. The check reads the top's and the partition's databases, places every M4 pin
rectangle of every SRAM through its partition instance into the top (20,576 rectangles), and
fails unless each M4.W.3 marker in the command's ``drc/violations.txt`` lies inside one of
them, within one database unit. It was run at commit 05d97e6 on the floorplan databases of both
levels built from commit 2f52fa4, in which the partitions and SRAMs are placed where they stay,
with the two printed places as vertical edges from 237.312 to 237.408 um. Both lie on the VSS
pin of ``u_part1/u_gmp_buffer/u_gmp_bank1/u_macro`` (26.448 to 59.506 um by 237.312 to 237.408
um), and ``make check-drc-sram-pins-fault`` passes: the same list with one marker moved 5 um
west fails with "1 of 2 M4.W.3 markers lie on no SRAM M4 pin". T11's DRC output is no longer on
the machine, so the check has not yet judged a whole marker list of the top.

Still open after T11, with the fix each needs in the next build or an ECO:

- Hold at the partition edges (30 to 42 ps): a post-route hold stage on extracted
  parasitics in every mode, since the placement estimate of the clock wires set the balance.
- Port-register skew at the top (57.1 ps at SS) and the test-clock registers' slew (69.5 ps
  at TT).
- The reset stages' tied RESETN pins: a tie cell beside each stage.
- The inputs of long-wire buffers at up to 550 ps: repair on global-route parasitics with a
  slew margin.
- M4.W.3 on the partition's VIA45 pads in the top's DRC.

Post-route ECO (T12)
====================

T12 is T11's routed database (commit 8144504, P11 partition) taken through the new ECO stage
(``make top-eco``, commit aaa9668 and the route of 9e0e75b). The stage extracts the routed top
once, then repairs it in one OpenROAD session for each mode and corner that missed, timed with
on-chip variation as sign-off does, and routes it again. The sessions load one corner each:
with both corners loaded, the port delays that count from the mean clock arrival came out up
to 26 ps off sign-off's at the fast corner (-65.2 ps against -38.8 ps on ``cli2_valid`` in
capture), and with one corner the worst figures of every session before repair matched T11's
sign-off.

The first session (func, SS) also makes the fixes that sign-off asked for outside slack:

- Port registers of the core clock more than 30 ps ahead of their mean arrival get a BUFx4 of
  their own on their leaf, in two rounds (49 buffers for 1,618 port registers; the same count
  as sign-off's).
- The 13 test-clock registers get a BUFx12 of their own behind the test clock's port buffer.
- Eight constant pins more than 20 um from their tie cell get a tie cell beside them, among
  them the reset stages' RESETN pins.
- Electrical repair on the extracted wires with 5% slew margin (34 buffers on 55 nets).

.. list-table::
   :header-rows: 1

   * - Session (T12)
     - Before
     - Repair
     - Cells after
   * - func, SS, with the fixes above
     - setup -10.7 ps (2), hold -29.6 ps (2)
     - 2 threshold swaps, 11 hold buffers
     - 36,024
   * - func, FF
     - hold -35.9 ps (861 endpoints)
     - 3,062 hold buffers
     - 39,086
   * - shift, FF
     - hold -41.6 ps (9)
     - 56 hold buffers
     - 39,142
   * - capture, FF
     - hold -19.7 ps (1,190)
     - 3,277 hold buffers
     - 42,419
   * - func, SS again
     - setup -51.5 ps (5), from capture's buffers
     - 28 cells resized
     - 42,419

Every session ended with no endpoint under zero on its own estimate. The top's cell count is
now 42,419, more than twice the specification's estimate of 19,000, and 6,406 of the cells are
this ECO's hold buffers, nearly all on the client words into the partitions.

The route first kept the old wires and routed the 10,267 changed nets again. The detailed
router took them to 439 violations in two passes and then stopped, after 1 h 35 min at eight
threads, on a pin that no session had touched::

  [ERROR DRT-1231] Pin u_lane_switch/switch_data\[690\]$_DFF_P_/D does not have access point

No cell around that register had moved or been added. The stage now removes every signal wire
and routes the top again from a new global route, as the flow does: no overflow and 960,769 um
at global route, and 0 violations after five passes of the detailed router in 1 h 17 min at
twelve threads (peak 33.7 GB), 890,377 um and 380,436 vias.

Sign-off of T12
---------------

The final stage (``make top-final top-image``) filled, extracted and merged the P11 partition's
GDS as in T11. Sign-off ran in two parts on the same views and partition report as T11, every
group but DRC and mutants at eight jobs (build/signoff_t12) and DRC on its own::

  signoff run signoff/fxm_top.toml -D partition_views=build/partition/views \
    -D partition_abstract=build/top/tree_views -D partition_report=build/signoff_p11/report.json \
    --only GROUPS --out build/signoff_t12... -j 8

  SIGNOFF FAIL fxm_top (not signed off): 23 passed; failed: clocks, record; open: slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults; not run: mutants, drc

The clocks group failed only because its pending row no longer has a miss under it, and the row
is removed. The record group fails because ``runs/signoff.csv`` holds no row of the top yet.

.. list-table::
   :header-rows: 1

   * - Item
     - T11
     - T12
   * - setup, worst (func, SS)
     - -10.7 ps, 1 endpoint
     - -35.6 ps, 5 endpoints (``cli5_valid`` into ``u_part5/cli_valid``)
   * - hold, worst
     - -41.6 ps (shift, FF), up to 962 endpoints (capture, FF)
     - -26.9 ps (func, FF, 4 endpoints), -26.0 ps (capture, FF, 3), -2.0 ps (capture, TT, 1);
       shift and every SS run clean
   * - port-register skew, clk_core (limit 44.4 ps)
     - 57.1 ps at SS, 72 of 1,618 over
     - 42.4 ps at SS, 39.2 ps at TT, 36.8 ps at FF, none over
   * - clock slew at TT (limit 60 ps)
     - 69.5 ps on 13 test-clock registers
     - 32.8 ps
   * - slew at SS (limit 320 ps)
     - 57 pins, up to 806 ps
     - 92 pins, up to 656 ps
   * - IR drop, top's share (2%)
     - pass
     - 0.87% VDD, 1.06% VSS
   * - power (func, SS, workload)
     - 47.5 mW
     - 49.5 mW
   * - routing, LVS
     - pass, 884,252 um
     - pass, 890,380 um, 0 of 46,739 nets open

The ECO met every mode on T11's wires, and what is left comes from routing the top again whole:

- The hold misses are the reset and strobe replicas of partitions 2 and 3 (``u_part_rst_rep3``
  to ``u_part3/rst_n`` at -26.9 ps, ``u_strobe_rep2`` to ``u_part2/mf_strobe`` at -26.0 ps in
  capture), and ``cli3_valid`` by 0.1 ps in capture. The new trunk wires put ``u_part2``'s clock
  pin 10.1 ps later at FF than in T11 (0.3582 against 0.3481 ns).
- Four of the five setup misses are client valid inputs into the partitions' clock gates
  (``cli5_valid`` -35.6 ps, ``cli4_valid`` -19.6 ps, ``cli0_valid``, ``cli1_valid``), and the
  fifth is T11's ``active_select[14]`` at -13.8 ps, which the last session had repaired.
- 57 of the 92 slew pins are the inputs of T11's long-wire buffers (``wire4824``, ``wire4828``
  and others), which read 330 to 550 ps in T11 and up to 656 ps now, and 33 are ring-master
  pins. The ECO's electrical repair had buffered 55 nets on T11's wires. The new routes of these
  nets were not compared with T11's.

The next round must keep the routed wires: the partition's ECO route (P13) holds every
untouched net as special wiring and routes only the changed ones, which T12's first attempt did
not. The session that repairs setup last at SS must also be followed by a hold check at FF.

On T12's netlist the top's scan shift simulation passes on all 24 chains (run C8,
``make check-scan-top``, 41,939 flops, 788 s) and its SLVT share is 15.5% of 42,419 cells.

Built again with a held ECO route (T13)
=======================================

The machine's build folder was lost, so the top was built again from an empty ``build/`` on the
rebuilt partition (P14, the layout of P13). Two changes to the flow came with it:

- The ECO stage keeps the routed wires. A first session gives the changed nets new guides by
  incremental global routing and works out every cell's pin access again
  (``flow/top/eco_guides.tcl``), and a second routes only the changed nets, with every other
  net held as special wiring or hidden, through the partition's held-wiring procedures, now
  shared in ``flow/scripts/held_wiring.tcl`` (commit 2f52fa4).
- Detailed routing takes twelve threads (commit 31a60db).

The top's placement-stage views of the partition were written from the partition's clock-tree
database, because ``make top-views`` ran before the partition's final database existed. The
tree and every later stage used P14's hand-off views. The figures up to global routing equal
T11's: -40.7 ps setup and -27.7 ps hold after the tree before repair, and -2.2 ps setup and
+3.3 ps hold at global route, +13.5 ps after repair. Detailed routing at twelve threads ended
with no violation in 1 h 15 min (peak 32.4 GB), with 884,233 um of wire and 341,576 vias.

The five ECO sessions took six minutes and found what T12's found:

.. list-table::
   :header-rows: 1

   * - Session (T13)
     - Before
     - Repair
     - Nets to route
   * - func, SS, with the fixes
     - setup -13.1 ps (2), hold -29.2 ps (2)
     - 49 port-register buffers, the test-clock buffer, 8 tie cells, 36 slew buffers, 2
       threshold swaps, 11 hold buffers
     - 200
   * - func, FF
     - hold -36.4 ps (865)
     - 3,094 hold buffers
     - 5,661
   * - shift, FF
     - hold -45.0 ps (9)
     - 54 hold buffers
     - 100
   * - capture, FF
     - hold -19.7 ps (1,209)
     - 3,294 hold buffers
     - 6,570
   * - func, SS again
     - setup -51.0 ps (5)
     - 26 cells resized
     - 13

The guide session took one minute for 10,331 changed nets. The route session held 21,940 nets
as special wiring and hid 14,502, and the router went from 564 violations after its first
pass to two after its third, peaking at 11.8 GB, and then spent its remaining passes on them::

  violation type: Short
        srcs: net:net3871 net:net12247
        bbox = (163.7950, 517.2300) - (163.8320, 517.2480) on Layer M2
  violation type: Short
        srcs: net:net6255 net:net12225
        bbox = (161.6890, 886.5180) - (161.7710, 886.5360) on Layer M2

Each short lies between a net of the ECO and a held wire that the router may not move, so the
stage stopped there after 34 minutes. Releasing the held nets and calling the router again in
the same session stopped it at once (``[ERROR DRT-0053] updateGCWorker cannot find frNet in
DRWorker``), because the router keeps the nets it first read, so that change (commit b00c878)
was taken back.

The route session was then run by hand from a copy of the script that writes the database
despite the two shorts. Its route check failed instead: ``[WARNING ODB-0232] Net
port_delay_1_2_net12422 is not routed``, and over a thousand more. A probe of the guide
session's database found guides on only 3,784 of the 10,331 changed nets. The 6,547 without
guides are the nets that the ECO sessions added (the port-register clock buffers' and the hold
buffers' nets): the incremental global router passes over a net that it never routed, even
when one of its pins is connected again. The detailed router therefore saw only the changed
nets that had existed before, and the two shorts were found among those alone.

Two changes follow (commits 41117db and 355cf26):

- The guide session makes each changed net without guides again, under its own name, inside
  the incremental window, and stops if any changed net is left without guides. Run on T13's
  edits, it gave every one of the 10,331 nets guides in about two minutes.
- The route session lists the nets of any violation it ends with and writes its database, and
  those nets get a guide session and a held route of their own, which must end clean.

The held route that followed, on the guides of all 10,331 nets (21,955 nets held, 14,487
hidden), went from 1,268 violations after its first pass to 178 after its second and 80 after
its fifth, and was still at 80 when this record was written, so the second pair of sessions for
the nets in violation has not run yet. Until a held route of the top ends clean and routed,
``make top-final`` stops in the ECO route, which is listed in ``signoff/pending``
(``top_eco_route``).
