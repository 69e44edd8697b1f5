=============
Release 1.0
=============

Release 1.0 of Chachalaca-FXM is commit 2db12cb, as built by run M6: ``make signoff
NUM_CORES=12 RUN_NAME=M6 SIGNOFF_RECORD=--record`` on a fresh clone of that commit with an
empty build folder, started at 04:35 UTC on 2026-12-23 with nothing done by hand
(``runs/make_signoff.rst``). The commit holds the RTL changed after the freeze (commit
59e010c), the constraints and the flow. The records of the release were added by later
commits. Of those, ac65cbe (two bench runs that look further, run B4) changes the bench and
is not in the release build, and a change to the ECO route (a400a23) was taken out again
(44c4931).

Release sign-off
================

``signoff run --release`` ran at each level on M6's build, from the clone's root, beside the
run's own steps::

  signoff run signoff/fxm_partition.toml --release -j 3
  signoff run signoff/fxm_top.toml -D partition_views=build/partition/views \
    -D partition_abstract=build/top/tree_views \
    -D partition_report=build/signoff/fxm_partition/report.json --release -j 5

.. list-table::
   :header-rows: 1

   * - Level
     - Ran
     - Verdict
   * - ``fxm_partition``
     - 05:52 to 06:31
     - ``SIGNOFF PASS fxm_partition: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults``
   * - ``fxm_top``
     - 07:15 to 08:46
     - ``SIGNOFF FAIL fxm_top (not signed off): 26 passed; failed: routing, drc;
       not applicable: lock, frozen, antenna, rebuilt, levels, faults``

``lock`` is not applicable in both, because the clone has no locked limits beside it to
compare; the limits that the configurations include are the locked ones, copied with
``signoff lock``'s line.

Hand-off
========

The views of both levels, with their sizes and SHA-256 sums, are listed in
``runs/views_manifest.rst``, written by ``flow/scripts/views_manifest.py`` in M6's
``make views``. The partition's LEF and Liberty views are those that the top was built and
signed off on. The scan description of all chains is ``runs/scan_description.json``, written
from M6's final netlists by ``tests/scan_description.py``. The tester's scan protocol is in
``doc/scan_test.rst``, the BIST in ``doc/bist.rst``, and the chip-level notes in
``doc/integration.rst``. The static drop of each mode and level is in ``runs/ir_modes.rst``.

Figures
=======

The release bars fail the top on every open item, so routing and drc fail there where
``make signoff``'s run read them as open. Routing fails on the three markers on layer M5 between
``hop_addr[33]``, ``hop_addr[37]`` and a VDD strap at (98.8, 509.4) um, and drc on the two
M5.S.2 markers of the same fault and on the 9,422 M4.W.3 markers of the 'tool:' row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxm_partition``
     - ``fxm_top``
   * - Setup, worst of every mode and corner
     - +6.4 ps (func, SS)
     - +11.7 ps (func, SS)
   * - Hold, worst of every mode and corner
     - +0.8 ps (shift, FF)
     - +3.4 ps (FF, every mode)
   * - Power at SS, func workload
     - 34.74 mW (ODU clients)
     - 50.07 mW (Ethernet workload)
   * - Static drop, func, VDD and VSS
     - 0.198%, 0.251% (share 0.4%)
     - 0.841%, 1.093% (share 2.0%)
   * - Static drop, shift, VDD and VSS
     - 0.041%, 0.051%
     - 0.251%, 0.352%
   * - Both levels at 1.25 times power (limit 3%)
     - func 1.30% VDD, 1.68% VSS; shift 0.36% VDD, 0.50% VSS
     -
   * - Die area
     - 19,276.6 um2
     - 250,211 um2
   * - Cells in the final layout (without fill and taps)
     - 33,337
     - 44,406
   * - SLVT share
     - 25.28%
     - 14.63%
   * - Wire
     - 309,556 um
     - 851,191 um
   * - Lane throughput, read to lane, lane to output
     - 225.0 Gb/s, 123 cycles
     - 225.0 Gb/s, 123 cycles, 4 cycles
   * - Mutants in the sign-off draw (all, control)
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20

The own checks of the release build are those of ``make signoff`` in M6: 15 of 18 pass, and
flat timing (func SS -2.7 ps), the shift skew between the partitions' clock ports (153.7 ps at
SS against 100 ps) and the top's negative cases, which fail on the same skew, do not. BIST on
the final netlists reported every planted bank on its own partition (``make
check-bist-netlist``, 230 s). Both scan simulations read their chains from
``runs/scan_description.json`` and passed.

Open
====

Every open item stands in ``signoff/pending`` with its figure:

- ``fxm_top:routing`` and ``fxm_top:drc:rule/M5.S.2``: the three markers on layer M5 of ``hop_addr[33]``
  and ``hop_addr[37]`` against VDD. The first ECO round of the current flow routes such nets
  again, which needs a new build.
- ``fxm_top:drc:rule/M4.W.3`` ('tool:'): 9,422 markers, every one on an SRAM M4 pin
  (``make check-drc-sram-pins``).
- ``flat_timing``: -2.7 ps setup in func at SS from ``cli6_valid`` into ``u_part6``'s client data
  clock gate.
- ``shift_skew``: up to 153.7 ps between ``u_part2``'s clk and clk_ring ports at SS.
- ``make_signoff``: M6 exited with status 2 on the three own checks above.
- ``mutant_survivors``, ``scan_en_window``: as their rows say.
