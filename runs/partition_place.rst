======================================
Partition: synthesis through placement
======================================

Runs P1 to P3 took ``fxm_partition`` from the first full RTL through ORFS synthesis and the project's
own floorplan, power grid, scan swap, global and detailed placement stages, four threads
each (``make partition-place``, then ``make ci-partition`` from a clean build in 12 min 58 s).

P1: scan enable chain
=====================

The first placement stopped in chain stitching on a Tcl error, and its placement reports
showed the worst slack at -1,480 ps. The path was ``scan_en``, which the resizer had built
as a daisy chain of about 45 buffers (2,332 ps of arrival). A fanout limit of 24 was set in the
back end, and the flow SDC now times ``scan_en`` from the clock edge.

P2: reset into the ready output
===============================

::

  rst_n (in) ... cli_ready (out)            -156.7  slack (VIOLATED)
  rst_n ... u_gmp_mapper/sample_run          -94.1  slack (VIOLATED)
  wns max -156.7
  tns max -8006.9
  Design area 10108 um^2 54% utilization.

The working copy of ``fxm_client_rx`` gated ``cli_ready`` with ``rst_n``, a combinational
path from the reset pin to the ready pin. The ``rst_n`` input budget was cut from 400 to
200 ps for P3. The gate was later taken out of the RTL again (see the README's open items),
so this path is now register to port.

P3: placed and checked
======================

.. image:: ../doc/images/fxm_partition.png

The placed cells coloured by unit (``make partition-picture``): GMP banks and interleaver
banks in grey, frame builder green, GMP buffer light blue, interleaver orange, client
ingress and transcoder in the west strip, lane register pink in the east strip.

::

  worst slack max 26.9
  worst slack min -6.9
  Design area 10104 um^2 54% utilization.
  FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Setup WNS, flow SDC (ps)
     - -156.7
     - +26.9
   * - TNS (ps)
     - -8,006.9
     - 0
   * - Setup WNS by mode: func, shift, capture (ps)
     - n/a
     - +52.6, +310.7, +235.7
   * - Hold, ideal clocks (ps)
     - -6.8
     - -6.9
   * - Standard cells
     - about 26,950
     - 26,917
   * - SLVT share of cells
     - n/a
     - 31.1% (LVT 30.9%, RVT 37.9%)
   * - Utilization at floorplan, after placement
     - 53.4%, 54%
     - 53.4%, 54%
   * - Placement congestion (weighted)
     - n/a
     - 1.15

The worst path of the flow SDC, which leaves ``scan_en`` free and times it from the clock
edge, is the scan enable's buffer chain into the read register's scan pins; in the sign-off
modes ``scan_en`` is held in func and capture and has 5 ns in shift. The worst path in func
(+52.6 ps) is ``rst_n`` through the ready gate to ``cli_ready``. From the clean-checkout
repeat (P4)::

  56.5   56.5 ^ scan_en (in)
  91.1  147.5 ^ fanout540/Y (BUFx2_ASAP7_75t_L)
  ...
 117.0  775.3 ^ fanout464/Y (BUFx2_ASAP7_75t_L)
   2.0  777.3 ^ u_gmp_buffer/unit_a[54]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
 -27.0  861.9   clock uncertainty
 -57.7  804.2   library setup time
         26.9   slack (MET)

The core is 167.022 x 111.780 um (die 169.182 x 113.940 um), sized from 3,672 um2 of
synthesized cells and 6,224 um2 of macros at 53% and 1.5:1. The synthesized partition has
29,177 cells before the scan swap and placement buffering, against the estimate of 26,000.

The hold misses are input ports against ideal clocks (``cli_data[108]`` to
``u_client_rx/rx_data[108]``, -6.9 ps), left for hold repair after the clock tree. The SLVT
share is within the 32% limit by less than one point, so the clock tree and repair may push
it over. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing.

Each CI guard of the flow was shown failing once on a bad input in a scratch copy: removed
lane output delays (``There are 201 unconstrained endpoints``), a false path to a misspelled
port (``STA-0366 port 'lane_stat' not found``), a bank placed over another (``MPL-0041``
overlap), and the SRAM's M4 to M5 connection removed (``PSM-0039``, then ``PSM-0069``). The
floorplan check failed on a rotated bank (``u_ilv_bank1/u_macro is R0, expected MY``).

Not run here: clock tree, routing, IR drop and sign-off.
