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
