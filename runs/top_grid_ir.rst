======================
Top: grid-only IR drop
======================

Run T1 built the top's floorplan and power grid and solved the static drop of the grid alone
with estimated currents, before the floorplan is frozen (design review DR-13). It ran
``make top-floorplan top-pdn top-ir-grid`` at four threads (grid step 11 min, IR step 14 min).

Currents
========

- Partitions: 29 mW each, with 3.75 mW at each SRAM (3 mW of clock and 0.75 mW of pins) and
  14 mW of logic over the rest. Each partition is replaced by 357 current tiles that carry
  its M6 supply pins, so its current enters the M7 straps where it is drawn. SRAM places come
  from the placed partition, scaled to the planned outline.
- Top logic: OpenSTA at SS with an activity of 0.5 gives 22.5 mW, doubled for
  wires and the clock tree and spread over the east strip.
- Everything at 1.25 times: 346.2 mW in all.
- Bumps: a 5 x 21 array on a 50 um grid, VDD and VSS alternating, each modelled as a pin on
  the M9 straps of its own net under its 16 um pad.

The sign-off ``ir`` check works at the typical corner's 0.70 V, so the grid was solved at 0.70 V and
scaled the drop to 0.63 V by 0.70/0.63 for the same power.

Result
======

::

  Net              : VSS
  Worstcase IR drop: 6.97e-03 V
  Percentage drop  : 1.00 %

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps (10 um pitch)
     - Currents
     - VDD
     - VSS
   * - 0.5 um
     - 333.2 mW, planned SRAM places
     - 1.94% (2.40% of 0.63 V)
     - 2.84% (3.49% of 0.63 V)
   * - 2.0 um
     - 333.2 mW, planned SRAM places
     - 0.60%
     - 0.98%
   * - 2.0 um (kept)
     - 346.2 mW, placed SRAM places
     - 0.73% (0.90% of 0.63 V)
     - 1.00% (1.23% of 0.63 V)

The stock-width straps fail the top's 2.5% share on VSS. At 2.0 um, the widest M8 allows,
both rails are within it, and the worst point is at the far ends of the column. VSS reads
about 40% worse than VDD in every case; the cause was not found.

Not run: the shift-mode current map, DRC of the M8 and M9 via arrays, and a solve with the
partitions' own grids in place of the current tiles. These figures are estimates.

Placement on the early abstract
===============================

Run T2 placed the top (``make top-place``, 12.4 min) on the same floorplan: ``check_placement``
is clean at 65% utilization, the switch registers of each encoder sit at their partition's
height, and the strobe repeaters are fixed beside each ``mf_strobe`` pin. ``buffer_ports``
added 2,168 input and 1,669 output buffers and ``repair_design`` 4,276 more. Its timing is not
meaningful yet: the partition's Liberty came from a placed, unrepaired partition and gave
``cli_data`` a setup of about 3.1 ns, so the worst top slack read -4,106 ps. With an estimated
model in its place, the one real failure was the switch's commit load at -311 ps, which taking
the starts from the near registers removed in the RTL.

``signoff run --early`` on the synthesized top gave SIGNOFF PARTIAL (lock, exceptions 3 of 3,
constrained 26 of 26, sdc 31 of 31).
