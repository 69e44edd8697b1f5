=============
Release 1.1
=============

Release 1.1 of Chachalaca-FXM is commit 9a849ee, as built by run M9: ``make signoff
NUM_CORES=12 RUN_NAME=M9 SIGNOFF_RECORD=--record`` on a fresh clone of that commit with an
empty build folder, started at 15:39 UTC on 2026-12-23 with nothing done by hand
(``runs/make_signoff.rst``). The RTL is that of release 1.0. Against release 1.0 the flow
changed in the top's grid (no M5 strap beside a partition pin), the top's tree (the replica of
each pair's test mux on its ring mux, every trunk on its own column and M5 spacing rule, and
delay buffers ahead of the tail registers' taps), the swap stage and ``test=shift``. The
records of the release and the removal of the pending M5.S.2 row came in later commits.
Blockage strips on M2 and M3 in global routing were tried in later commits and taken out
again (scratch runs S6 and S7).

Release sign-off
================

``signoff run --release`` ran at each level on M9's build, from the clone's root, beside the
run's own steps::

  signoff run signoff/fxm_partition.toml --release -j 3
  signoff run signoff/fxm_top.toml -D partition_views=build/partition/views \
    -D partition_abstract=build/top/tree_views \
    -D partition_report=build/signoff/fxm_partition/report.json --release -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Ran
     - Verdict
   * - ``fxm_partition``
     - 16:44 to 17:17
     - ``SIGNOFF PASS fxm_partition: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults``
   * - ``fxm_top``
     - 18:04 to 20:14
     - ``SIGNOFF FAIL fxm_top (not signed off): 26 passed; failed: routing, drc;
       not applicable: lock, frozen, antenna, rebuilt, levels, faults``

``lock`` is not applicable in both, because the clone has no locked limits beside it to
compare; the limits that the configurations include are the locked ones, copied with
``signoff lock``'s line.

Hand-off
========

The views of both levels, with their sizes and SHA-256 sums, are listed in
``runs/views_manifest.rst``, written by ``flow/scripts/views_manifest.py`` in M9's
``make views``. The partition's LEF and Liberty views are those that the top was built and
signed off on. The scan description of all chains is ``runs/scan_description.json``, written
from M9's final netlists by ``tests/scan_description.py``. The tester's scan protocol is in
``doc/scan_test.rst``, the BIST in ``doc/bist.rst``, and the chip-level notes in
``doc/integration.rst``. The drop maps in ``doc/images`` are M9's (``make ir-maps``).

Figures
=======

The release bars fail the top on every open item. Routing fails on one M2 spacing marker of
the ring reset net (``net3918``) against ``u_part3``'s east edge at (183.445, 443.961) um. The
drc item fails on the pending row of M6's two M5.S.2 markers, under which nothing fails any
more, and on the 9,422 M4.W.3 markers of the 'tool:' row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxm_partition``
     - ``fxm_top``
   * - Setup, worst of every mode and corner
     - +6.4 ps (func, SS)
     - +41.4 ps (func, SS)
   * - Hold, worst of every mode and corner
     - +0.8 ps (shift, FF)
     - +9.9 ps (FF, every mode)
   * - Power at SS, func workload
     - 34.74 mW (ODU clients)
     - 49.14 mW (Ethernet workload)
   * - Static drop, func, VDD and VSS
     - 0.198%, 0.251% (share 0.4%)
     - 0.838%, 1.093% (share 2.0%)
   * - Static drop, shift, VDD and VSS
     - 0.041%, 0.048%
     - 0.192%, 0.217%
   * - Both levels at 1.25 times power (limit 3%)
     - func 1.29% VDD, 1.68% VSS; shift 0.29% VDD, 0.33% VSS
     -
   * - Die area
     - 19,276.6 um2
     - 250,211 um2
   * - Cells in the final layout (without fill and taps)
     - 33,337
     - 41,783
   * - SLVT share
     - 25.28%
     - 15.48%
   * - Wire
     - 309,556 um
     - 846,581 um
   * - Lane throughput, read to lane, lane to output
     - 225 Gb/s, 123 cycles
     - 225 Gb/s, 123 cycles, 4 cycles
   * - Mutants in the sign-off draw (all, control)
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

All 18 own checks of ``make signoff`` passed in M9: flat timing in all nine runs (func SS
+33.7 ps), the shift skew between the partitions' clock ports (at most 47.6 ps at SS against
100 ps), the top's negative cases, both scan simulations on the chains of
``runs/scan_description.json``, BIST on the final netlists and the drop check.

Open
====

Every open item stands in ``signoff/pending`` with its figure:

- ``fxm_top:routing``: the one M2 marker of ``net3918`` at ``u_part3``'s east edge. Blockage
  strips on M2 and M3, or on M2 alone, beside the partitions made routing worse (scratch runs
  S6 and S7), and the marker needs another fix.
- ``fxm_top:drc:rule/M4.W.3`` ('tool:'): 9,422 markers, every one on an SRAM M4 pin
  (``make check-drc-sram-pins``).
- ``make_signoff``: M9 exited with status 2 on the top's verdict.
- ``mutant_survivors``, ``scan_en_window``: as their rows say.
