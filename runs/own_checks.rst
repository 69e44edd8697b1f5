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
