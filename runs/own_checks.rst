===============
Own checks (C1)
===============

The project's own netlist checks ran on the partition's clock-tree database (``cts.odb``)
and the top's synthesized netlist, at commit 2e5f374 (with the partition built from the
flow of 0d9944c). Each one was also seen failing on a bad input (``make
check-negative-netlist``, 183 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``check-scan-partition``
     - 16 chains, 11 of 276 flops and 5 of 275, all 4,411 flops on a chain. Chain 8 holds
       156 ``clk_ring`` flops, then a lockup latch on ``clk_ring``, then 120 ``clk`` flops.
       Every chain ends in a lockup latch. A random pattern leaves every ``scan_out`` after
       exactly the traced length, and a load, capture and unload gives no unknown bit
       (1,815 of 4,411 bits changed in capture).
     - 124 s
   * - ``check-slvt``
     - Partition 36.92% synthesized, 30.45% placed, 26.57% after the clock tree. Top 28.52%
       synthesized, 19.92% placed. Limit 32%.
     - 8 s
   * - ``check-strobe``
     - For all eight partitions: strobe register, ``u_mf_counter/u_strobe_rep<k>``,
       ``u_part<k>/mf_strobe``, ``marker_strobe``; two cycles.
     - 20 s

The synthesized partition is over the SLVT limit. The share falls once placement sizes
cells down and the clock tree adds buffers, so the limit is judged on the final netlist. The
top has no scan chains yet, so its chains are not checked. The bad inputs were two chain
heads traded, one flop's scan enable tied low (found by the simulation, not the trace), every
RVT cell turned to SLVT, and an extra register in front of ``u_part3/mf_strobe``.

Own checks on the second pass (C2, C3)
======================================

Run C2 took ``check-slvt`` and ``check-scan-partition`` to the partition's final database of
run P7 (after the ECO, commit 05d983c), with the top netlist written from its clock-tree
database. Run C3 ran ``check-scan-top``, ``check-negative-top`` and a first
``check-flat-timing`` on the same partition and the top's clock-tree database (working tree
on 0e22b63 with the scripts of commit 9af3d08).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``check-slvt`` (C2)
     - Partition 24.45% of 34,292 cells (LVT 9,390, RVT 16,516), top 16.01% of 42,426 at its
       clock tree. Limit 32%.
     - 10 s
   * - ``check-scan-partition`` (C2)
     - 16 chains of 276 and 275 flops, each shifted through exactly its traced length; load,
       capture and unload with no unknown bit (1,815 bits changed in capture).
     - 130 s
   * - ``check-scan-top`` (C3)
     - SCAN TRACE PASS and SCAN PASS. Chains 0 to 10 hold 2,210 flops and 11 to 15 hold
       2,202, each through ``scan_head`` on phase 0, the eight partitions and ``scan_tail`` on
       phase 3. Chains 16 to 23 hold 824 or 825 top flops on phase 0. 41,930 flops, of
       which the 17 test-clock flops stay off the chains. Eleven bursts (three of 2,274
       shifts, short ones at every ``scan_en`` length and one capture window with a
       ``clk_ring`` pulse), with every flop's content compared after each burst and 54,576
       unloaded bits in each long burst.
     - 604 s (500 s to build)
   * - ``check-negative-top`` (C3)
     - Chains 4 and 5 crossed at ``u_part4`` are reported (chain 4 ends at ``scan_out[5]``),
       and a ``scan_en`` taken from the port at ``u_part6`` and ``u_part7`` (the second
       review's first case) gives 272 of 2,210 flops loaded wrong in ``u_part6``. The third
       case, a partition clock made 400 ps late, needs the routed top and was not shown.
     - 20 min
   * - ``check-flat-timing`` (C3)
     - Fails in all nine mode and corner runs, because the top has no SPEF before routing.
       The partitions' nets were all annotated from the partition SPEF, one copy each.
     - 18 min

Flat timing in shift departs from the mode's SDC in one way. OpenSTA passes no clock edge
through an ICG whose enable or test enable is constant, and the top's shift SDC holds both,
so the 12,688 endpoints behind the 40 clock gates would go untimed. In shift the check holds
the scan enable at the scan flops' SE pins instead of on its net, leaves the held functional
inputs free and cuts the paths through the scan enable net that the constant would have cut.

On the pre-route top the check's worst figures were -86.4 ps setup in func at SS (client
inputs into the client clock gate of ``u_part6`` and ``u_part7``) and -189.1 ps hold in shift
at SS on ``u_ring_node/gid_hold`` to ``gid`` in ``u_part6`` and ``u_part7``. The second is a
path into the D pin of a scan flop whose SE is high in shift, so it is not exercised in shift,
but the check still counts it. The closest crossing between trees was ``scan_head[14]`` to
``u_part0`` at +10 ps at FF. These are not sign-off figures.

Known weaknesses of these checks:

- One nominal SPEF serves every corner in flat timing, where sign-off extracts min and max.
- About 4,300 partition port nets are reported as partly annotated, because OpenSTA does not
  join them to the top SPEF, and they are not counted as a failure.
- The specification says that the paths of the ``scan_en_int`` register must not be excluded
  in shift and capture, while the shift and capture SDCs exclude them by case analysis. Timed
  without it, they show -291 ps hold at the SRAM ``ce_in`` pins in shift, on an edge that the
  test protocol does not use. This is open (``scan_en_int_paths`` in ``signoff/pending``).

Own checks on the routed top (C4, C5)
=====================================

Run C4 took the netlist checks to the routed top (T8, ``build/top/6_final.odb``) with the P10
partition (``build/partition/final.odb``):

- ``make check-scan-top`` traced and shifted all 24 chains with load, capture and unload
  bursts through the phase generator (41,930 flops, 42,058 chain elements, 17 test-clock
  flops off the chains): ``SCAN TRACE PASS`` and ``SCAN PASS``, 611 s of which 524 s to build.
- ``make check-slvt``: 6,908 SLVT of 42,666 standard cells in the top (16.19%) and 8,386 of
  34,292 in the partition (24.45%), limit 32%.
- ``make check-strobe``: 2 cycles from the strobe register to all eight marker registers.

Run C5 is ``make check-flat-timing`` with the routed top's netlist and SPEF and the
partition's, one SPEF for each of the eight copies, in every mode and corner. Every loaded
net was annotated (0 of 904 partition port nets left), and all nine runs fail:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Crossing hold (ps)
   * - func
     - slow
     - -266.4
     - -214,420.5
     - -218.7
     - n/a
   * - func
     - typical
     - -57.5
     - -91.6
     - -217.0
     - n/a
   * - func
     - fast
     - +24.6
     - 0
     - -214.8
     - n/a
   * - shift
     - slow
     - +154.3
     - 0
     - -417.1
     - -27.5
   * - shift
     - fast
     - +229.5
     - 0
     - -258.7
     - -54.0
   * - capture
     - slow
     - -102.5
     - -652.2
     - -379.6
     - n/a
   * - capture
     - fast
     - +199.8
     - 0
     - -276.9
     - n/a

The worst hold figures are the partition-edge paths that sign-off's run T9 also shows
(client words and scan inputs). In func at SS, 608 setup endpoints miss, most of them in the
max-delay group of the clock-domain crossings: the ring nodes and MBIST of the partitions
(``u_part0/u_ring_node`` alone 107) and the ring master. They were not examined further.
These are the check's figures on the T5 tree, which the trunks of T10 replace.

Own checks on the top of T11 (C6)
=================================

Run C6 took the netlist checks to the routed top of T11 (commit 8144504, RTL 1c3f748) with the
P11 partition, while sign-off run T11 shared the machine:

- ``make check-scan-top`` traced and shifted all 24 chains (41,939 flops, 42,058 chain
  elements, 26 test-clock flops off the chains, the longest chain 2,210 flops) through load,
  capture and unload bursts: ``SCAN TRACE PASS`` and ``SCAN PASS`` in 777 s, 678 s of it to
  build.
- ``make check-slvt``: 6,579 SLVT of 35,921 standard cells in the top (18.32%) and 8,392 of
  32,653 in the partition (25.70%), limit 32%.
- ``make check-strobe``: 2 cycles from the strobe register to all eight marker registers.

``make check-flat-timing`` annotated every loaded net (0 of 904 partition port nets left) and
fails in all nine runs, by far less than in C5:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Crossing hold (ps)
   * - func
     - slow
     - -127.0
     - -2,199.6
     - -37.8
     - -547.8
     - n/a
   * - func
     - typical
     - +16.0
     - 0
     - -43.4
     - -1,007.2
     - n/a
   * - func
     - fast
     - +97.5
     - 0
     - -45.7
     - -6,273.3
     - n/a
   * - shift
     - slow
     - +209.7
     - 0
     - -40.8
     - -1,049.5
     - +41.3
   * - shift
     - typical
     - +288.7
     - 0
     - -45.0
     - -2,417.9
     - +10.4
   * - shift
     - fast
     - +334.2
     - 0
     - -49.8
     - -4,841.7
     - -9.0
   * - capture
     - slow
     - +38.3
     - 0
     - -29.6
     - -142.5
     - n/a
   * - capture
     - typical
     - +184.4
     - 0
     - -33.8
     - -619.2
     - n/a
   * - capture
     - fast
     - +268.3
     - 0
     - -37.4
     - -7,913.7
     - n/a

The hold misses are those of sign-off run T11 at the partition edges and scan inputs, a few ps
worse, as flat timing reads hold inside a partition. The func setup misses are all on the
scan inputs of chains inside ``u_part6`` and ``u_part4``, reached from the previous
partition's last lockup latch in half a cycle. The functional constraints declare the
partitions' ``scan_in`` pins false path endpoints, which they are in the top's sign-off, where
a partition is one cell. In the linked netlist of flat timing those pins are hierarchical and
end no path, so the exception does not hold there. Whether it should be written as a
``-through`` exception, which both readings would take, was not tried.

Flat timing with the partition pin exceptions (C7)
==================================================

Run C7 is ``make check-flat-timing`` again on the inputs of C6 (the routed top T11 and the P11
partition, netlists and SPEF of both, copied into the check's own build folder), on a working
tree of commit 6b41e4d with the change below. The nine sessions ran in four batches, one or
two at a time, because the machine was short of memory. Four sessions were stopped for want
of memory and two by a change to the script's comments while they ran (OpenSTA reads the
script as it goes), and each ran again.

In sign-off a partition is one cell, and the top's func and capture SDCs end two false paths
on that cell's pins. In the linked netlist of flat timing those pins are hierarchical, and
both exceptions were lost in C6:

- The false path to the ``scan_in`` pins of every partition except ``scan_in[8]`` (func and
  capture, 120 pins). OpenSTA ends no path on a hierarchical pin and drops each pin with a
  warning, so the paths from each partition's last lockup latch to the head of the next
  partition's chain were timed (-127.0 ps in C6)::

    Warning 1551: constraints/top_func.sdc line 60, 'u_part7/scan_in[9]' is not a valid endpoint.

- The false path rising through ``u_part*/rst_n`` to ``cli*_ready`` (func). The SDC sets it
  only where the partition has a timing arc from ``rst_n`` to ``cli_ready``, and
  ``get_timing_edges`` finds no edge between hierarchical pins, so it was left out without a
  warning. These paths met timing in C6 all the same.

No other exception of the three top SDCs names a partition pin, and the shift SDC has none.
Flat timing does not read the partition's SDCs. Their exceptions are the crossing bounds and
the hold exceptions between ``clk_ring`` and the core or test clock, which the top's SDCs set
on the same clocks, and a bound from ``scan_in`` to ``clk_ring``, which in the linked netlist
is the top's crossing bound on the path into ``scan_in[8]``. Their case values on ``scan_en``
and ``test_mode`` arrive from the top's. None of them loses its meaning.

The check now sets both exceptions again after reading the SDC, through the same hierarchical
pins (``-through`` and ``-rise_through``), which take exactly the paths that meet the cell's
pins in sign-off. They rest on the SDC's own proof: ``scan_en_int`` is low outside test
mode (X-check bench of ``make test``) and at every capture edge (``make test-clocks``), and
every ready register is low as its partition's reset releases (X-check bench). Before the
``scan_in`` exception is set, the check lists every endpoint behind the 120 pins and fails the
run unless each one is a scan flop's SI pin with SE held at 0, because any other endpoint
would be a functional path that the exception hides. In C7 each pin reaches exactly one SI
pin, at the head of its chain, in func and capture (``scan_in_endpoints 120``,
``scan_in_stray 0``). A run also fails where a pin named in a 1551 warning is not set again, or
a pin set again is no longer named by the SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS C6 (ps)
     - Setup WNS C7 (ps)
     - Hold WNS C6 (ps)
     - Hold WNS C7 (ps)
   * - func
     - slow
     - -127.0
     - -48.6
     - -37.8
     - -37.8
   * - func
     - typical
     - +16.0
     - +105.0
     - -43.4
     - -43.4
   * - func
     - fast
     - +97.5
     - +181.3
     - -45.7
     - -45.7
   * - shift
     - slow
     - +209.7
     - +209.7
     - -40.8
     - -40.8
   * - shift
     - typical
     - +288.7
     - +288.7
     - -45.0
     - -45.0
   * - shift
     - fast
     - +334.2
     - +334.2
     - -49.8
     - -49.8
   * - capture
     - slow
     - +38.3
     - +133.7
     - -29.6
     - -29.6
   * - capture
     - typical
     - +184.4
     - +298.4
     - -33.8
     - -33.8
   * - capture
     - fast
     - +268.3
     - +359.5
     - -37.4
     - -37.4

All nine runs still fail, each on hold, and shift at FF also on a chain crossing (-9.0 ps, as
in C6). Each session took 6 to 9 minutes and up to 4.2 GB. The worst hold in func is the ring
reset from ``u_test_clocks/u_ring_reset_sync`` into the ring node of ``u_part3``, in capture
the top's own ``lane_start[1]`` to ``lane_data[402]`` in the lane switch, and in shift a path
inside ``u_part2`` described below. Setting the scan paths false also took 18.9 ps off the
hold TNS in func at FF and 92.1 ps in capture at FF. In func at SS the setup miss is now the
client valid into the client clock gate of four partitions::

  u_part6/u_client_rx/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1252.6 1301.2  -48.6 (VIOLATED)
  u_part7/u_client_rx/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1265.3 1299.3  -34.0 (VIOLATED)
  u_part0/u_client_rx/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1281.4 1300.5  -19.0 (VIOLATED)
  u_part1/u_client_rx/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1282.4 1300.7  -18.3 (VIOLATED)
  u_lane_switch/active_select[14]$_SDFFE_PN1P_/D (SDFHx3_ASAP7_75t_L) 1545.5 1556.3  -10.7 (VIOLATED)

Comparison with sign-off
------------------------

Compared path group by path group with the sign-off of T11 (commit 8144504) in each mode and
corner, paths
between the top's own registers agree to 0.1 ps, for example -29.6, -33.8 and -37.4 ps hold from
``lane_start[1]`` to ``lane_data[402]`` and -10.7 ps setup on ``active_select[14]``. Paths
inside a partition are not in the top's sign-off. The groups below differ by more than the 4
to 6 ps by which hold inside a block is expected to read worse in flat timing:

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - Flat (ps)
     - Sign-off (ps)
     - Cause
   * - ring inputs to the ring master, setup
     - func, capture
     - +2,219.7, +2,664.6, +2,956.2
     - +2,355.9, +2,767.7, +3,039.7
     - port reference
   * - ring outputs, hold (``ring_rdata[21]``, SS)
     - func
     - +23.7
     - +150.8
     - port reference
   * - client valid into ``u_part6``, setup (SS)
     - func
     - -48.6 at the clock gate
     - +5.4 at ``u_part6/cli_valid``
     - port reference (27.8 ps), view
   * - client valid into ``u_part2``, hold (FF)
     - capture
     - -24.9
     - -38.8
     - port reference (23.7 ps), view
   * - ``scan_out[15]``, hold (SS)
     - shift
     - -20.2
     - +62.0
     - port reference
   * - ring reset into ``u_part3``, hold (``clk_ring``)
     - func
     - -37.8, -43.4, -45.7
     - -20.8, -30.7, -34.8
     - view
   * - ``rst_core_n`` to ``cli7_ready`` (path delay)
     - capture
     - +133.7, +298.4, +399.8
     - +144.0, +305.8, +405.3
     - view
   * - ring node to ring node between partitions, setup (``clk_shift1`` to ``clk_shift3``)
     - shift
     - +341.4 to +781.2
     - +388.0 to +806.4
     - view, 25 to 47 ps
   * - inside a partition, core tree to ring tree, hold (``clk_shift1`` to ``clk_shift3``)
     - shift
     - -29.6 to -49.8
     - not seen
     - only flat timing sees them

Three causes account for these:

- The port delays refer to the register nearest each clock's mean arrival. In flat timing the
  mean counts the 35,000 or so registers inside the partitions, which the partition's cell
  hides from sign-off, and it lies later by 23 to 29 ps for ``clk_core`` and ``clk_test``, 73 to
  119 ps for ``clk_ring`` and 84 ps for ``clk_shift3`` (SS). Every port path moves by that
  much: inputs lose setup and gain hold, outputs the reverse. The summary of each run now
  records the reference register and the mean (``reference_clk_core``,
  ``mean_arrival_clk_core``). The hold miss of sign-off on ``cli2_valid`` (-38.8 ps in capture
  at FF) reads 13.9 ps better here, the net of a reference 23.7 ps later and about 10 ps lost
  inside the partition.
- Where a path ends at a partition input, sign-off reads the view's single setup or hold value
  and flat timing the path inside. The ring reset into ``u_part3`` loses 11 to 17 ps of hold
  here, and the client valid about 26 ps of setup once the port reference is allowed for.
- In shift a partition's ``clk`` and ``clk_ring`` carry one phase through separate muxes and
  trunks at the top, and its own sign-off puts one clock on both ports. The hold from the ring
  node's ``cm_ack`` to the first stage of its synchronizer (-49.8 ps in ``u_part2`` at FF) is
  therefore timed only here. It ends at a D pin, which the scan enable deselects in shift (see
  C3), but the check counts it.

Fault cases
-----------

``make check-negative-top`` ran on the same inputs, with its netlists written from copies of the
T11 and P11 databases, in 25 minutes, and ended ``check-negative-top: all five faults
were reported``. The late clock inside ``u_part3`` still fails flat hold by 421.0 ps, on
``u_part3/u_lane_tx/lane_data[91]``, so the exceptions set again hide nothing there. The
first new case moves the D pin of the flop at the head of chain 1 in ``u_part6``
(``u_gmp_mapper/sum_keep[4]``) onto the partition's ``scan_in[1]`` net. That makes a
functional path through a pin whose scan paths are set false, and the run fails on it::

  FLAT TIMING FAIL func fast: the scan_in exception set again would hide the path to u_part6/u_gmp_mapper/sum_keep[4]$_DFF_P_/D (not a scan input)

The second new case takes ``u_part3/scan_in[2]`` out of the late-clock run's list of
exceptions set again, and the judgement of that run fails::

  FLAT TIMING FAIL func fast: the SDC's exception to u_part3/scan_in[2] ends no path and is not set again

The constraints are unchanged. The ``scan_in`` exception written with ``-through``, and the
``rst_n`` exception with a guard that also finds the arc through a linked partition, should hold
in sign-off and in flat timing alike. In an sta session of the top with the partition's SS
view, the ``-through`` form left no path to ``u_part6/scan_in[1]``, as the ``-to`` form does,
and kept the path to ``scan_in[8]``. Neither form was tried in a sign-off run of the top.
The port reference of flat timing was left as the SDC computes it, so the port paths stay
apart from sign-off by the amounts above.

Own checks on the top after its ECO (C8)
========================================

Run C8 took the own checks again on the top after its post-route ECO (T12, commit 9e0e75b)
and the P11 partition.

- ``make check-slvt``: PASS, the top at 15.5% SLVT of 42,419 cells (18.3% in T11), the
  partition at 25.7%.
- ``make check-scan-top``: PASS, all 24 chains traced and shifted with load, capture and
  unload bursts (41,939 flops, 788 s of which 674 s to build).
- ``make check-flat-timing``: FAIL in eight of the nine runs. Only capture at SS passes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS C7 (ps)
     - Setup WNS C8 (ps)
     - Hold WNS C7 (ps)
     - Hold WNS C8 (ps)
   * - func
     - slow
     - -48.6
     - -99.2
     - -37.8
     - +25.1
   * - func
     - typical
     - +105.0
     - +79.8
     - -43.4
     - -13.1
   * - func
     - fast
     - +181.3
     - +173.1
     - -45.7
     - -39.5
   * - shift
     - slow
     - +209.7
     - +180.4
     - -40.8
     - -53.5
   * - shift
     - typical
     - +288.7
     - +261.0
     - -45.0
     - -56.6
   * - shift
     - fast
     - +334.2
     - +308.8
     - -49.8
     - -60.7
   * - capture
     - slow
     - +133.7
     - +112.1
     - -29.6
     - +24.2
   * - capture
     - typical
     - +298.4
     - +278.3
     - -33.8
     - -11.8
   * - capture
     - fast
     - +359.5
     - +352.4
     - -37.4
     - -34.6

The setup misses at SS are the client valid inputs into the partitions' client clock gates
(``u_part4/u_client_rx/u_data_gate/u_icg/ENA`` at -84.2 ps), where sign-off has -35.6 ps at the
partition's pin; flat timing counts the port delays from a mean arrival that includes the
partitions' registers (C7). The hold misses in func at FF lie behind the reset replicas of
partitions 2 and 3, as in sign-off. In shift the worst stay inside the partitions' ring nodes,
from ``cm_ack`` to its synchronizer on a D pin that shift does not select (C7), now up to
-60.7 ps, and one crossing misses hold by 5.1 ps at FF.

The scan enable timed in shift and capture (C9)
===============================================

The specification keeps the paths from the ``scan_en_int`` register timed in shift and capture,
while the committed shift and capture SDCs hold its driver constant. They were timed on T13's
routed database before its ECO (``build/top/5_route.odb`` with the ECO stage's extraction), one
corner a session, with the case analysis removed and two hold exceptions that the clock bench
now checks (commit 6d44854): no phase rises on a test edge at which ``scan_en_int`` rises or
falls, and no output clock rises on an edge at which it falls. ``make test-clocks`` passes
with the new checks, and ``make test-negative`` fails each of them on its fault case.

.. list-table:: Paths from the ``scan_en_int`` register (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Hold endpoints failing
   * - shift
     - SS / TT / FF
     - +179.7 / +286.4 / +352.4
     - +930.7 / +838.2 / +784.6
     - 0
   * - capture
     - SS
     - +179.7
     - -384.0
     - 6,479 of 6,491
   * - capture
     - TT
     - +286.4
     - -332.2
     - 6,485
   * - capture
     - FF
     - +352.4
     - -297.3
     - 6,490

Shift needs its exception: without it, the same-edge hold against the phases, which the
parked generator never produces, fails on 6,593 endpoints by up to 540.8 ps at SS. Capture
shows a real race. ``scan_en_int`` rises on a test edge that is still a capture edge, because
the muxes move to the phases half a cycle later. Its register sits near the ``clk_test`` port
(about 60 ps of latency) while the scan flops' clock comes through the mux and the top's tree
(about 744 ps at SS), so the new enable reaches the scan-enable pins about 400 ps before the
edge that must still capture with the old one. The last capture edge of each capture window is
therefore undetermined at the top's own registers (``u_lane_switch/active_select[0]/SE`` worst).
Flat timing of both netlists (one nominal SPEF for every corner, not sign-off) shows the same
race inside the partitions, -280.0 ps at the scan-enable pins and -202.1 ps at the SRAM
``ce_in`` pins at SS, on 11,150 endpoints at SS and 19,244 at FF, while flat shift passes.

Every other path kept its figures and endpoints with the new SDCs. The partitions' views are
written from the func SDC, which holds ``scan_en`` at 0, so the top times no check at the
partitions' ``scan_en`` pins, and the partition's capture SDC holds it at 0 too.

Buffering the enable does not close the race: it needs about 500 ps more at FF, and the
partitions' scan-enable pins have +373 ps of setup in shift at SS. Registering ``scan_en_int``
and the clock selects on the falling edge of ``clk_test`` would give half a test cycle of hold
margin, but the RTL is frozen and that change has been neither made nor simulated. Nor would it
serve alone: at 800 MHz, a falling-edge launch takes 625 ps from the setup paths, and the
partitions' scan-enable pins, with +373 ps in shift at SS, would then miss setup by about
250 ps (an estimate from these figures, not a timing run) unless the first phase edge came one
test cycle later too, which changes the shift protocol that the clock bench checks. The SDCs
stay as committed, and the miss stands in ``signoff/pending`` as ``scan_en_int_paths``.
