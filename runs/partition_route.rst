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
