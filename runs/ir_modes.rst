=============================
Static drop by mode and level
=============================

The specification holds the static drop on each rail to 3% of the supply at 1.25 times each
mode's power. The drops of the partition and the top add, so the partition has 0.5% of it and
the top 2.5%, which at the workload's own power are limits of 0.4% and 2.0%. This record gives
the drop of the release run (M6, commit 2db12cb) in func and shift for each level and for both together, the loads
weighed for each mode, and where the drop of each rail peaks.

The figures come from ``make power-signoff`` and ``make check-ir`` (``tests/power.mk``), all at
SS (0.63 V, 100 C). The maps come from ``make ir-maps``, which runs ``tests/ir_map.py`` on each
run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` and writes
``doc/images/ir_<level>_<mode>_<net>.png``. The maps are generated files and are committed
together with their generator. Each map shows the worst drop of the cell supply pins under each
pixel, over the die outline of the DEF that the run's database was written with, on a scale
from 0 to that map's own peak. The peak is circled. The voltage file has one row for each
instance, at its supply pin, so an SRAM shows as a grey block with one coloured dot at its
centre. Fill and tap cells are drawn with the logic around them, since they sit on the same
rails, although sign-off counts only the cells that draw current. Before it draws, the script
reads the drop of the report's worst instance from the voltage file and stops if the two
disagree, so that a map cannot come from another run or another supply.

Run M9
======

Release 1.1 (run M9, commit 9a849ee) ran the same loads on its own final layouts. ``make
check-ir`` passed, and the maps in ``doc/images`` are now M9's (``make ir-maps`` on M9's
build). The partition's layout is figure for figure that of M6, and so are its func drops; its
shift drop (VSS 0.048% against 0.051%) and the top's shift run take the bench's later shift
window (run B5), and the top's drops changed with its tree as well. The tables and notes below this section are M6's.

.. code-block:: text

   IR func partition: 34.74 mW on test=odu,seed=2, VDD 1.25 mV, VSS 1.58 mV
   IR func top: 49.14 mW on test=workload,seed=1, VDD 5.28 mV, VSS 6.89 mV
   IR func VDD: 1.29% of 0.63 V at 1.25 times, limit 3.0%: pass
   IR func VSS: 1.68% of 0.63 V at 1.25 times, limit 3.0%: pass
   IR shift partition: 8.43 mW, VDD 0.26 mV, VSS 0.30 mV
   IR shift top: 9.97 mW, VDD 1.21 mV, VSS 1.36 mV
   IR shift VDD: 0.29% of 0.63 V at 1.25 times, limit 3.0%: pass
   IR shift VSS: 0.33% of 0.63 V at 1.25 times, limit 3.0%: pass

``make ir-maps`` on M9:

.. code-block:: text

   IR MAP partition func VDD: peak 1.25 mV (0.198% of 0.630 V) at u_interleaver/u_ilv_bank1/u_macro (132.29, 81.02); median 0.32 mV; 0 of 101,925 pins past 0.4%; doc/images/ir_partition_func_VDD.png
   IR MAP partition func VSS: peak 1.58 mV (0.251% of 0.630 V) at clkbuf_leaf_1_u_client_rx/data_clk (1.94, 52.38); median 0.32 mV; 0 of 101,925 pins past 0.4%; doc/images/ir_partition_func_VSS.png
   IR MAP partition bist VDD: peak 1.24 mV (0.197% of 0.630 V) at u_interleaver/u_ilv_bank1/u_macro (132.29, 81.02); median 0.25 mV; 0 of 101,925 pins past 0.4%; doc/images/ir_partition_bist_VDD.png
   IR MAP partition bist VSS: peak 1.28 mV (0.203% of 0.630 V) at clkbuf_5_30__f_clk_regs (113.99, 63.18); median 0.28 mV; 0 of 101,925 pins past 0.4%; doc/images/ir_partition_bist_VSS.png
   IR MAP partition shift VDD: peak 0.26 mV (0.041% of 0.630 V) at u_interleaver/u_ilv_bank1/u_macro (132.29, 81.02); median 0.09 mV; 0 of 101,925 pins past 0.4%; doc/images/ir_partition_shift_VDD.png
   IR MAP partition shift VSS: peak 0.30 mV (0.048% of 0.630 V) at clkbuf_leaf_1_u_client_rx/data_clk (1.94, 52.38); median 0.09 mV; 0 of 101,925 pins past 0.4%; doc/images/ir_partition_shift_VSS.png
   IR MAP top func VDD: peak 5.28 mV (0.838% of 0.630 V) at clkbuf_leaf_6_top_clk_tap1_west_north_net (193.27, 213.57); median 1.04 mV; 0 of 383,477 pins past 2.0%; doc/images/ir_top_func_VDD.png
   IR MAP top func VSS: peak 6.89 mV (1.093% of 0.630 V) at clkbuf_1_1__f_top_clk_tap2_east_south_net (230.90, 315.90); median 1.45 mV; 0 of 383,477 pins past 2.0%; doc/images/ir_top_func_VSS.png
   IR MAP top shift VDD: peak 1.21 mV (0.192% of 0.630 V) at top_clk_ring_tap7_10_feed0 (216.11, 944.73); median 0.23 mV; 0 of 383,477 pins past 2.0%; doc/images/ir_top_shift_VDD.png
   IR MAP top shift VSS: peak 1.36 mV (0.217% of 0.630 V) at clkbuf_1_1__f_top_clk_tap2_east_south_net (230.90, 315.90); median 0.32 mV; 0 of 383,477 pins past 2.0%; doc/images/ir_top_shift_VSS.png


Loads
=====

Each mode is checked at its worst load, and the candidates are ranked in two steps. A cheap
estimate (toggle rates on RTL, run I1) ranks them, and the leading ones are then solved in full
on the final netlist, with the worst of them kept. This is the procedure of *Efficient Checking
of Power Delivery Integrity for Power Gating* (Section 2.4, Overview of the Proposed Checking
Methodology, and Section 3.1, Worst Case Validation), which simulates only the top-ranked
operating configurations. Its Section 5.1 (Stable Mode Checking) notes that configurations with
close estimates cannot be ranked reliably by the estimate, which is the case for the design's functional
candidates. The reason to solve more than the highest-power run is given by *Interconnect-Power
Dissipation in a Microprocessor* (section Power Breakdown by Net Types): clock and local nets
carry most of the switching power. The drop therefore follows where clock buffers and busy
registers gather, and total power alone does not rank the loads for drop. The same work takes
high-power tests as the worst case for power grid design (section Benchmark Selection), so no
load is averaged with a quieter one.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - Load
     - Why it is the mode's worst
   * - func, partition
     - ODU clients (``test=odu,seed=2``)
     - The Ethernet workload, ODU, burst and BIST runs lie within 4% of each other in RTL
       toggles, so the two leaders were solved on the netlist. ODU drew 34.94 mW against
       34.67 mW for the Ethernet workload (run I3).
   * - func, partition
     - BIST running (``test=bist,seed=8``)
     - BIST draws less, but its current gathers at the clock buffers beside the interleaver
       banks while the client side idles. It dropped more than ODU on VDD with the old grid
       (run I4), so ``make check-ir`` keeps the worse of the two on each rail.
   * - func, top
     - Ethernet workload (``test=workload,seed=1``), each partition copy at the power of the
       partition's func run
     - The top's own logic toggles most in this run (8,429.8 toggles/ns against 8,410.2 for
       ODU, run I1). With the partitions at their ODU power, the top combines the worst load
       of each level.
   * - shift, both levels
     - every chain shifting random data on all four phases (``+test=shift +seed=10
       +period_ns=5``)
     - Every scan flop is clocked on each shift edge and random data toggles about half of
       them, which is the most that shift can switch. The SRAMs' clocks run on at the shift
       rate with their enables held off. The top counts each copy at the partition's shift
       power.

The other loads were weighed as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Load
     - Finding
     - Drop (VDD, VSS)
   * - ODU clients
     - Highest power of the functional runs on the netlist, so it is the partition's func load.
     - see `Drop by level`_
   * - BIST running
     - Solved at the partition as a second func load. Eight partitions in BIST at once draw
       less than eight in func, so the top's func run covers the top's part.
     - 1.24 mV, 1.28 mV, below ODU on both rails (M6)
   * - Ethernet workload at the partition
     - 0.8% below ODU in power (run I3), not solved again.
     - not solved
   * - Burst
     - Lowest RTL activity of the functional runs, not solved.
     - not solved
   * - Capture cycle
     - A pattern has C capture edges of ``clk_test`` (1.25 ns) after a burst of 4N + 4 test
       cycles. With N near the longest chain (2,210 flops in run C6) and one capture edge,
       capture takes about 0.01% of the pattern's time, and its share of the average current
       is far below what the shift run carries. Each capture edge clocks every flop of all
       eight partitions at once, where shift staggers them over four phases, so its current
       peak is higher than that of a shift edge. That peak is a dynamic drop, which the static
       limit does not cover.
     - not solved (static share negligible)

Drop by level
=============

Each run is held to its level's limit at the workload's own power.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 17 17 8 10

   * - Level
     - Mode, load
     - Power (mW)
     - VDD drop
     - VSS drop
     - Limit
     - Verdict
   * - partition
     - func, ODU clients
     - 34.74
     - 1.25 mV (0.198%)
     - 1.58 mV (0.251%)
     - 0.4%
     - pass
   * - partition
     - func, BIST
     - 30.55
     - 1.24 mV (0.197%)
     - 1.28 mV (0.203%)
     - 0.4%
     - pass
   * - partition
     - shift
     - 8.51
     - 0.26 mV (0.041%)
     - 0.32 mV (0.051%)
     - 0.4%
     - pass
   * - top
     - func, Ethernet workload
     - 50.07
     - 5.30 mV (0.841%)
     - 6.89 mV (1.093%)
     - 2.0%
     - pass
   * - top
     - shift
     - 14.02
     - 1.58 mV (0.251%)
     - 2.22 mV (0.352%)
     - 2.0%
     - pass

Both levels
===========

``make check-ir`` adds the worst partition drop and the worst top drop of each mode and rail,
scales the sum by 1.25 and holds it to 3%. The two peaks need not lie above each other, so the
sum is an upper bound on the drop at any one cell.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 18 22 8 16

   * - Mode
     - Rail
     - Partition (mV)
     - Top (mV)
     - Sum at 1.25 times
     - Limit
     - Verdict
   * - func
     - VDD
     - 1.25
     - 5.30
     - 8.19 mV, 1.30%
     - 3.0%
     - pass
   * - func
     - VSS
     - 1.58
     - 6.89
     - 10.59 mV, 1.68%
     - 3.0%
     - pass
   * - shift
     - VDD
     - 0.26
     - 1.58
     - 2.30 mV, 0.36%
     - 3.0%
     - pass
   * - shift
     - VSS
     - 0.32
     - 2.22
     - 3.18 mV, 0.50%
     - 3.0%
     - pass

The check's lines in M6::

  IR func VDD: partition 1.25 mV + top 5.30 mV at the workload's power, 1.30% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR func VSS: partition 1.58 mV + top 6.89 mV at the workload's power, 1.68% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VDD: partition 0.26 mV + top 1.58 mV at the workload's power, 0.36% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR shift VSS: partition 0.32 mV + top 2.22 mV at the workload's power, 0.50% of 0.63 V at 1.25 times, limit 3.0%: pass
  IR PASS

Peaks
=====

``make ir-maps`` prints one line for each map with the peak, its instance and place, the
median pin and the number of pins past the level's limit, and keeps them in
``build/power/ir_maps.log``. Places are in um in the level's own
die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Map
     - Peak
     - Place
     - Cause
   * - ``ir_partition_func_VDD.png``
     - 1.25 mV (0.198%)
     - ``u_interleaver/u_ilv_bank1/u_macro`` (132.29, 81.02)
     - The SRAMs draw the largest current of any instance (about 3.3 mW each), and the interleaver banks in the east lie further from the feed points than the buffer banks. The median pin sees 0.32 mV.
   * - ``ir_partition_func_VSS.png``
     - 1.58 mV (0.251%)
     - ``clkbuf_leaf_1_u_client_rx/data_clk`` (1.94, 52.38)
     - A clock leaf buffer of the client receive logic at the west edge, about 8 um along the rails from the first column of VSS feed points (see run S1 below).
   * - ``ir_partition_bist_VDD.png``
     - 1.24 mV (0.197%)
     - ``u_interleaver/u_ilv_bank1/u_macro`` (132.29, 81.02)
     - The same SRAM as in func, which the march reads and writes on every cycle of its bank.
   * - ``ir_partition_bist_VSS.png``
     - 1.28 mV (0.203%)
     - ``clkbuf_5_30__f_clk_regs`` (113.99, 63.18)
     - A register clock buffer beside the interleaver banks, where the BIST current gathers while the client side idles.
   * - ``ir_partition_shift_VDD.png``
     - 0.26 mV (0.041%)
     - ``output4649`` (85.51, 112.59)
     - An output port buffer at the north edge, whose port toggles on shift edges. The map is flat, with a median of 0.09 mV.
   * - ``ir_partition_shift_VSS.png``
     - 0.32 mV (0.051%)
     - ``clkbuf_leaf_1_u_client_rx/data_clk`` (1.94, 52.38)
     - The same west-edge clock leaf as in func, since the clocks run at the shift rate.
   * - ``ir_top_func_VDD.png``
     - 5.30 mV (0.841%)
     - ``clkbuf_leaf_6_top_clk_tap1_west_north_net`` (193.27, 213.57)
     - A leaf buffer of the top's clock taps in the logic column east of the partitions, where the lane switch and its clock tree sit. The median pin sees 1.11 mV.
   * - ``ir_top_func_VSS.png``
     - 6.89 mV (1.093%)
     - ``clkbuf_1_1__f_top_clk_tap2_east_south_net`` (230.90, 315.90)
     - A clock tap buffer in the same east column, 12.6 um inside the die's east edge.
   * - ``ir_top_shift_VDD.png``
     - 1.58 mV (0.251%)
     - ``output3302`` (241.84, 686.07)
     - An output port buffer at the east die edge. Its current was not traced further. The median pin sees 0.30 mV.
   * - ``ir_top_shift_VSS.png``
     - 2.22 mV (0.352%)
     - ``FILLER_2993_3952`` (214.54, 809.46)
     - A filler on the rail of sign-off's worst load, the repair buffer ``load_slew3990`` (2.22 mV), in the east column. Its current was not traced further.

In earlier runs the partition's func drop peaked at the clock buffers between the centre
channel and the interleaver banks on VDD and at the bank clock buffers on VSS (run I8), and the
top's at its clock tap buffers in func and at the ring-master gates in shift (run I8).
The top's shift peaks of M6 lie elsewhere, at an output buffer and a repair buffer near the
east edge, and their cause was not traced, although both stay below a fifth of the top's
share.

Scratch run S1
==============

Before the release run, the partition's func power and drop ran on its final database of
19:32 (sha1 e77760b81f06, commit 202af74 with the ECO route's change in the working tree)
with ``signoff run signoff/fxm_partition.toml --only power,ir -j 3`` into a scratch folder,
and ``tests/ir_map.py`` read its voltage files. It is not the release run, and its maps are not committed. Power took
425 s and the drop 562 s.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Run
     - Power (mW)
     - VDD drop
     - VSS drop
   * - S1, partition, func, ODU clients
     - 35.05
     - 0.201% (1.26 mV), pass
     - 0.244% (1.54 mV), pass

Of the 35.05 mW, the four SRAMs draw 13.02 mW, the clock network 3.67 mW and leakage 1.23 mW.
The map script read the same worst points as sign-off::

  IR MAP partition func VDD: peak 1.26 mV (0.201% of 0.630 V) at u_interleaver/u_ilv_bank1/u_macro (132.35, 81.02); median 0.28 mV; 0 of 102,780 pins past 0.4%
  IR MAP partition func VSS: peak 1.54 mV (0.244% of 0.630 V) at clkbuf_leaf_1_u_client_rx/data_clk (2.54, 56.70); median 0.30 mV; 0 of 102,780 pins past 0.4%

The VDD map peaks at the four SRAMs, which are its four worst points (1.10 to 1.26 mV). Each
draws about 3.3 mW, the largest current of any instance, and the interleaver banks in the east
are worse than the buffer banks in the west. The logic reaches at most 1.00 mV, at the clock
buffer ``clkbuf_5_22__f_clk_regs`` (98.6, 11.1), and its median pin sees 0.28 mV.

The VSS map peaks in a strip along the west edge, where the client receive logic and its data
clock leaves sit. Cells with x below 6 um average 0.87 mV against 0.30 mV in the middle of the
partition. The first column of VSS feed points is at x = 10.4 um and the first VDD column at
5.0 um, since the top's VDD and VSS straps on M7 are 5.4 um apart within their 10.8 um pitch.
The edge cells are therefore about 8 um along the rails from a VSS feed and about 3 um from a
VDD feed. The east edge shows the same pattern more weakly (0.60 mV on average, 1.45 mV at
most), with the last VSS column 7.6 um inside the die edge. That the peak sits at clock leaf
buffers agrees with *Interconnect-Power Dissipation in a Microprocessor* (section Power
Breakdown by Net Types), by which clock and local nets carry most of the switching power.

Not checked
===========

- Dynamic drop, and so the capture edges and the first shift edges of a burst.
- Glitch power, since sign-off simulates the netlist without delays.
- Current density, since the kit's LEF has no limits (``ir/NET.current.csv`` is not read).
- The SRAMs' power rests on their typical Liberty, so every figure here is an estimate.
- The drop in the package and above the bumps.
