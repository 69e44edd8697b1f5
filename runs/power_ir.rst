================================
Power and static IR drop by mode
================================

The specification limits the static drop to 3% of the supply on each rail at 1.25 times each
mode's power. Both levels' drops add, so the plan gives the partition 0.5% and the top 2.5%,
and the sign-off configurations hold each level at the workload's own power to 0.4% and 2.0%.
``make check-ir`` adds the two levels' drops of each mode and rail from the sign-off reports,
scales the sum by 1.25 and holds it to 3%. A missing report, or one whose ``ir`` check did not
run or was taken in the wrong mode, fails it.

All runs below used the working tree on commit 0e22b63 with three threads.

Loads
=====

Run I1 (``make power-activity``) dumps SAIF from the testbench on RTL for every candidate load
and counts the toggles inside each run's power window, in ``u_part0`` (the instance whose
power sign-off reports) and in the top's own logic. A SAIF file covers a whole run, so the
window is the difference between a run stopped at its start and one stopped at its end. The
functional window opens once all eight clients are ready.

.. list-table::
   :header-rows: 1

   * - Mode
     - Run
     - Window (ns)
     - ``u_part0`` (toggles/ns)
     - Top logic (toggles/ns)
   * - func
     - ``test=workload`` (Ethernet, 1.6T)
     - 6,149.5 to 19,003.3
     - 7,145.9
     - 8,429.8
   * - func
     - ``test=odu``
     - 6,149.5 to 12,698.5
     - 7,276.4
     - 8,410.2
   * - func
     - ``test=burst``
     - 6,149.5 to 12,773.2
     - 7,034.0
     - 8,370.3
   * - func
     - ``test=bist``
     - 7,496.6 to 9,827.6
     - 7,248.5
     - 1,351.2
   * - shift
     - ``test=shift``
     - 209.8 to 3,209.8
     - 45.7
     - 86.9

The functional candidates lie within 4% of each other in the partition, too close for RTL
toggles to settle, so sign-off's own power decided between the highest (ODU) and the
specification's load (the Ethernet workload). This follows the reference on checking power
delivery across operating configurations, which ranks them by a cheap estimate and then
simulates the leading ones in full (*Efficient Checking of Power Delivery Integrity for Power
Gating*, Section 3.1). On the routed partition (run I3) the ODU run drew 34.94 mW and the
Ethernet workload 34.67 mW, so the partition's functional load is the ODU run. The top's own logic is busiest in the Ethernet workload, which
stays the top's functional run. Each partition copy counts at the top with the power of the
partition's own run, so the top combines the worst load of each level. BIST, second in the partition's
RTL ranking, was simulated on the final netlist too (run I4): it draws less (31.61 mW) but drops
more on VDD, so the budget keeps the worst of the ODU and BIST runs on each rail.

Shift activity cannot be judged on RTL, whose partitions have no chains: 45.7 toggles/ns is
the clock and control activity alone. The shift load is therefore taken only from sign-off's
simulation of the final netlist, in which all chains shift random data on all four phases.

Sign-off set-up
===============

- ``[power]`` in ``signoff/fxm_partition.toml`` and ``signoff/fxm_top.toml`` solves at the SS
  corner (0.63 V, 100 C), the specification's corner. Sign-off's default, the typical corner,
  would leave out leakage at 100 C (1.2 mW of the partition's 34.9 mW).
- The mode and the run are ``[vars]``, func by default. Shift is the same configuration with
  ``-D power_mode=shift -D "power_run=+test=shift +seed=10 +period_ns=5"`` (``make
  power-partition-shift``, ``make power-top-shift``). Included files cannot change ``[power]``
  keys, so a shift variant that includes the main configuration was refused by ``signoff
  validate`` (``power.workload is already set, to another value, by an included file``).
- The shift run needs ``+period_ns=5``. Sign-off compares the period of ``clk`` over the run
  with the mode's 5 ns and refused the plain run (``the workload test=shift,seed=10 runs clk at
  0.888 ns``). The bench's core clock is stopped during shift, so the change only slows the
  functional cycles before and after the window.
- Each run's window is given by the figures ``power_from_ns`` and ``power_to_ns``, which the
  bench must print (``from_ns`` takes a time or a figure's name, and a ``[vars]`` entry gives only
  a name). The committed bench does not print them yet, so run I4 used a copy of it that does:
  at core cycle 7,000 (6,216.1 ns) in the workload and ODU runs, once every client is ready
  (I1), at the end of those runs, and at the edges of the shift burst in the shift run. Run I3
  gave the func window as a time (from 6,222 ns) and took the shift window from the bench's
  ``shift_start_ns`` and ``shift_end_ns``.
- The partition is fed at the 336 VDD and 315 VSS vias where the top's M7 straps cross its M6
  supply pins, not over the whole pins. ``make power-sources`` writes them to
  ``signoff/fxm_partition.sources.toml`` from the partition's database and the top's grid
  (``build/top/2_pdn.odb``, ``u_part0`` at x = 14.256 um).
- The top is fed at its bump pins, which ``flow/top/pdn.tcl`` puts on the M9 straps under each
  16 um pad of the 50 um array.

Partition
=========

Run I2 tried both modes on the placed database and stopped with ``extraction found no routed
net``: sign-off needs a routed database for power. Run I3 used a copy of the routed database
(``route.odb``), which needed ``global_connect`` first, since the repair buffers of global
routing are on no supply net until the final stage (``the current of wire10267, wire10268,
u_interleaver/wire10269 and 608 more cannot be counted``). Run I4 is the committed
configurations' set-up on a copy of the final database (``final.odb`` of 12:58, sha1
cd2faa409a6c), with the feed points written from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Mode, load
     - Power (mW)
     - VDD drop
     - VSS drop
     - Share (0.4%)
   * - I3
     - ``route.odb``
     - func, Ethernet workload
     - 34.67
     - 9.78 mV, 1.55%
     - 6.19 mV, 0.98%
     - miss
   * - I3
     - ``route.odb``, supplies not yet connected
     - func, ODU
     - 34.94
     - not solved
     - not solved
     - n/a
   * - I3
     - ``route.odb``
     - shift
     - 8.56
     - 2.06 mV, 0.33%
     - 1.30 mV, 0.21%
     - pass
   * - I4
     - ``final.odb``
     - func, ODU
     - 34.92
     - 11.60 mV, 1.84%
     - 7.27 mV, 1.15%
     - miss
   * - I4
     - ``final.odb``
     - func, BIST (7,496.6 to 9,827.6 ns)
     - 31.61
     - 11.90 mV, 1.89%
     - 5.83 mV, 0.92%
     - miss
   * - I4
     - ``final.odb``
     - shift
     - 8.56
     - 2.41 mV, 0.38%
     - 1.45 mV, 0.23%
     - pass

Sign-off's lines for I4 in func::

  fail drop/VDD: 1.8363 % (at most 0.4), 11.6 mV at clkbuf_5_27__f_clk_regs (113.994, 42.93)
  fail drop/VSS: 1.154 % (at most 0.4), 7.27 mV at hold9926 (114.291, 30.24)
  note: static, with ideal supplies: VDD at the 336 points of power.sources; VSS at the 315 points of power.sources

Of the 34.92 mW, the four SRAMs draw 13.00 mW, the clock network 3.70 mW and leakage 1.22 mW.
In shift the partition draws 8.56 mW, of which 2.68 mW is the SRAMs' clock at the shift rate,
since their clock runs on while their enables are held off.

The partition misses its share in func by a factor of 4.6 on VDD. The worst points lie in the
strip between the centre channel and the interleaver banks, around x = 114 um and y = 30 to
45 um, where the M1 and M2 rails end at the banks' halo. Over 20 um tiles the drop peaks there
(6 to 11.6 mV) and stays at 1 to 4.5 mV elsewhere. The median pin sees 0.87 mV, and 2,578 of
103,390 VDD pins (6,863 on VSS) are past 0.4%. The feed points are not the cause: a column of
M7 vias lies at x = 113.0 um, right over the worst point. The partition's grid is the kit's
stock pattern (M5 straps of 0.12 um at 5.4 um, M2 rails of 18 nm), which is too thin below M6
for 1.8 W/mm2. Shift passes, with the same hot spot at 0.38%.

BIST drops 0.3 mV more than the ODU run on VDD at 3.3 mW less, because its current gathers at
the same clock buffers (``clkbuf_5_27__f_clk_regs`` is the worst point on both rails) while the
client side idles. Total power alone does not rank the loads for drop, as the reference on
power delivery checking found for its operating configurations.

Top
===

Not run. The top's sign-off power needs its routed database, which did not exist during
these runs. ``signoff/fxm_top.toml`` names the partition run whose power each copy takes
(``partition_report``, the partition's func report by default and its shift report for
``make power-top-shift``), and whether the power check reads it from there is still to be seen.

Budget
======

``make check-ir`` fails, as it must, while the top's reports are missing::

  IR func partition: 34.92 mW on test=odu,seed=2, VDD 11.60 mV, VSS 7.27 mV (build/signoff_power_partition_func/report.json)
  IR func partition: 31.61 mW on test=bist,seed=8, VDD 11.90 mV, VSS 5.83 mV (build/signoff_power_partition_bist/report.json)
  IR FAIL func top: unread report, build/signoff_power_top_func/report.json: [Errno 2] No such file or directory: 'build/signoff_power_top_func/report.json'
  IR shift partition: 8.56 mW on +test=shift +seed=10 +period_ns=5, VDD 2.41 mV, VSS 1.45 mV (build/signoff_power_partition_shift/report.json)
  IR FAIL shift top: unread report, build/signoff_power_top_shift/report.json: [Errno 2] No such file or directory: 'build/signoff_power_top_shift/report.json'

At 1.25 times, the partition's own func drop is 2.37% on VDD (BIST), which leaves 0.63% for
the top. The grid-only estimate of run T1 gave the top 0.90% of 0.63 V on VDD at 29 mW a partition,
about 1.08% at the measured 34.9 mW, so the functional VDD budget is expected to miss by about
0.45% until the partition's grid is strengthened. VSS (1.44% and about 1.48%) and shift
(0.48% for the partition) are expected to pass.

``make check-ir-fault`` writes a set of reports from the partition's func report with chosen
drops and showed the check passing the clean set (2.38% on every rail), failing the same set
with the top's VSS drop raised (``IR func VSS: partition 2.00 mV + top 14.00 mV at the
workload's power, 3.18% of 0.63 V at 1.25 times, limit 3.0%: FAIL``), and failing a set whose
top shift report has lost its ``ir`` check (``the ir check did not run``).

Not run or not checked
======================

- The top in both modes, and so the budget of both levels.
- The committed configurations as they stand: they need the bench's window figures.
- The burst load on the netlist; its RTL activity is the lowest of the functional runs.
- BIST in the committed set-up: run I4 gave its window as times, since the bench prints no
  window for it.
- Glitch power: sign-off simulates the netlist without delays.
- The SRAM's power is its typical Liberty (2.69 pJ a clock, 13 fJ a pin toggle), so every figure
  here is an estimate.
- Current density: ASAP7's LEF has no limits, and ``ir/NET.current.csv`` was not checked.

Shift on the final partition (I5)
=================================

``make power-partition-shift`` on the partition's final database with the ECO applied to the
routed one (commit 4afba5a) gave 8.56 mW and drops of 0.382% on VDD (2.41 mV at
``clkbuf_5_27__f_clk_regs``) and 0.231% on VSS (1.45 mV), both within the 0.4% share. The run
still ends SIGNOFF FAIL, because the pending row ``fxm_partition:ir:drop/*``, which stands for
the functional drop, matches the same items in the shift run and nothing fails under it
there. Pending rows are keyed by the design's name, not by the configuration's, so a
variant name did not separate them. Until the functional drop is mended, the shift run's
verdict is read from its items, and ``make signoff`` counts ``power-signoff`` as failed.

Both levels on the routed top (I7)
==================================

The power and drop runs of ``tests/power.mk`` ran on the routed top (T8, commit 3a0a8f8) with
the P10 partition, each partition copy taking the power of the partition's own run in the
same mode. The sign-off run T9 gave the same top figures in func.

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD drop
     - VSS drop
     - Worst point
   * - partition, func (ODU load)
     - 34.92 mW
     - 1.836% (11.6 mV)
     - 1.154% (7.27 mV)
     - ``clkbuf_5_27__f_clk_regs``, ``hold9926``
   * - partition, shift
     - 8.56 mW
     - 0.382% (2.41 mV)
     - 0.231% (1.45 mV)
     - as in func
   * - top, func
     - 49.96 mW
     - 0.878% (5.53 mV)
     - 1.129% (7.11 mV)
     - ``clkbuf_leaf_273_top_clk`` (188, 337), ``output2752`` (242, 319)
   * - top, shift
     - 14.69 mW
     - 0.437% (2.75 mV)
     - 0.614% (3.87 mV)
     - ``wire203``, ``wire243`` at mid-height

The top passes its 2.0% share in both modes. Summed with the partition's own drop and scaled
to 1.25 times power, func reaches about 3.4% on VDD and 2.9% on VSS against 3%, and shift about
1.0% on both. The func miss is the partition's (1.84% against its 0.4% share); with the grid of
run I6 the same sum would be about 1.4% and 1.7%. The partition's shift run still ends
SIGNOFF FAIL on its pending row, as in I5.

``make check-ir`` first stopped on two faults of its own. It read only passed or failed ir
checks, and the partition's func checks end open (failed, and on the pending list), so it
now reads their figures as well. And it recovers each run's supply from the printed drop in
percent and millivolts, and compared the two levels' supplies within 0.2%, while the rounding
of the printed figures alone reaches 0.4% (0.631 V and 0.629 V in shift); it now allows the
rounding of the figures it read. The fault case still catches both of its faults. With the
BIST load (1.875% VDD, 0.910% VSS at the partition) the check reads::

  IR func VDD: partition 11.80 mV + top 5.53 mV ... 3.44% of 0.63 V at 1.25 times, limit 3.0%: FAIL
  IR func VSS: partition 7.27 mV + top 7.11 mV ... 2.85% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VDD: partition 2.41 mV + top 2.75 mV ... 1.02% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VSS: partition 1.45 mV + top 3.87 mV ... 1.06% of 0.63 V at 1.25 times, limit 3.0%: pass

Both levels on the top of T11 (I8)
==================================

The power and drop runs of ``tests/power.mk`` ran again with the P11 partition (its grid
with straps at every rail end) under the routed top of T11, each partition copy taking the
power of the partition's own run in the same mode. The top runs were started by hand with the
make targets' own command lines, since those targets run the partition's runs again first.

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD drop
     - VSS drop
     - Worst point
   * - partition, func (ODU load)
     - 34.75 mW
     - 0.202% (1.27 mV)
     - 0.338% (2.13 mV)
     - ``clkbuf_5_29__f_clk_regs``, ``clkbuf_bank_3``
   * - partition, func (BIST load)
     - 30.48 mW
     - 0.198% (1.25 mV)
     - 0.317% (2.00 mV)
     - ``u_ilv_bank1`` SRAM, ``clkbuf_bank_3``
   * - partition, shift
     - 8.49 mW
     - 0.043% (0.27 mV)
     - 0.063% (0.40 mV)
     - as in func
   * - top, func
     - 47.43 mW
     - 0.867% (5.46 mV)
     - 1.057% (6.66 mV)
     - top clock tap buffers at (193, 707) and (236, 317)
   * - top, shift
     - 13.95 mW
     - 0.334% (2.11 mV)
     - 0.506% (3.19 mV)
     - ring-master gates at mid-height

Every run passes its own share (0.4% for the partition, 2.0% for the top), and ``make
check-ir`` passes in both modes::

  IR func VDD: partition 1.27 mV + top 5.46 mV at the workload's power, 1.34% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR func VSS: partition 2.13 mV + top 6.66 mV at the workload's power, 1.75% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VDD: partition 0.27 mV + top 2.11 mV at the workload's power, 0.47% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VSS: partition 0.40 mV + top 3.19 mV at the workload's power, 0.71% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR PASS

The func sum fell from 3.44% to 1.34% on VDD against I7, almost all of it the partition's new
grid.

Both levels on the top of T14 (I9)
==================================

``make check-ir`` ran again with the P14 partition under the top of T14 (its last ECO round),
with the power and drop runs of ``tests/power.mk`` in both modes at both levels. The
partition's runs gave I8's figures again (34.75 mW in func with the ODU load, 30.48 mW with
the BIST load, 8.49 mW in shift), the top's 49.62 mW in func and 14.09 mW in shift. The
check read::

  IR func VDD: 1.34% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR func VSS: 1.75% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VDD: 0.46% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VSS: 0.51% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR PASS

The check's per-level millivolts of this run were not copied out before the machine that ran
it stopped; the percentages above are those it printed.
