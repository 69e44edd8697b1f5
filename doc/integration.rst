=====================================
Chachalaca-FXM chip integration notes
=====================================

``fxm_top`` sits between the eight client PCS blocks on its west edge and the eight FEC
encoders on its east edge. It is a hard block of about 250 x 1,030 um with eight hardened
``fxm_partition`` instances, fed with power from the chip's bump array. Its ports and
registers are given in the interface description, and the sections named below are those of
the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - Source and use
   * - ``clk_core``
     - 1.125 GHz
     - The 144 GS/s sample clock divided by 128. It clocks the client ports, the lanes and
       the strobe.
   * - ``clk_ring``
     - 100 MHz
     - The host's register clock, for the ring host port
   * - ``clk_test``
     - 800 MHz
     - From the tester. The block derives the four 200 MHz shift phases from it. It need not
       run in functional operation.

The three clocks are asynchronous to each other, and all clock and reset ports are on the east
edge at mid-height. The clients and the encoders must be synchronous to ``clk_core`` at the
ports, within the port budgets of the interface description.

Resets
======

``rst_core_n``, ``rst_ring_n`` and ``rst_test_n`` are asynchronous and active low, and each is
synchronized inside. Assert all three at power-up. The internal scan enable is held low while
``test_mode`` is 0, so functional operation does not depend on the test domain, but the tester
must assert ``rst_test_n`` with ``clk_test`` running before the first shift. Each domain may be
reset alone. A core reset stops the lanes until the first period after the reset and keeps
the register settings. A ring reset stops every client, because it clears CTRL, but leaves the
lanes and the lane switch as they are (*Reset of one clock domain*).

Test
====

The tester follows the test protocol (*Test protocol*). Modes change only with the clocks
stopped low and the phase generator parked, because the block's clock muxes are not
glitch-free. Shifting uses 24 chains at the top, each of the first 16 running through all
eight partitions, at 200 MHz on four phases a quarter period apart. After test mode, the core
and ring resets must be applied before functional use.

BIST is run from the ring, one partition at a time or all together, while the clients are
disabled. The host writes 0 to CTRL, writes 1 to BIST and polls STATUS until BIST_DONE is 1,
and BIST_FAIL and BIST_FAIL_BANKS are then final. The lane of a partition under BIST carries
zero words and rejoins at the next period start.

Ring host port
==============

The host port is a request and response handshake on ``clk_ring`` with one request outstanding
(interface description, *Ring host port*). The address carries the node in bits 11:8 (0 to 7
for ``u_part0`` to ``u_part7``, 8 for the top) and the register in bits 7:0. A typical bring-up
is:

#. Write LINE_MODE and SELECT of node 8 if the identity in 1.6T is not wanted, write 1 to
   COMMIT, and poll COMMIT until PENDING reads 0.
#. For each partition, write GID, write CTRL with CLIENT_TYPE and CLIENT_EN 0, then write CTRL
   again with CLIENT_EN 1.
#. Poll STATUS until CLIENT_RUN is 1. ``cliN_ready`` is then high.

A commit takes effect on the first word of an interleaver period, so PENDING can stay high for
up to one period. Writes to node 8 are refused with ``ring_err`` while PENDING is 1.

Clients
=======

Each client sends while ``cliN_ready`` is high, at its nominal rate and within the burst bound
(*GMP buffer and client bursts*). ``cliN_ready`` is not a per-cycle back pressure. It rises
when the client starts running and falls only when the client is disabled (a ring reset
disables it too) or in a core reset. Ethernet clients deliver four 66-bit blocks per transfer
and ODU clients a 256-bit word (*Client transcoding*).

Encoders
========

Encoder e receives one 200-bit lane word every cycle on ``laneE_data``, with ``laneE_start``
on the first word of each five-frame interleaver period. All running lanes start their
periods in the same cycle. Within quad 0 (lanes 0 to 3) and quad 1 (lanes 4 to 7) each
encoder can take any partition of its quad, and ``lane_mode`` gives the line mode that the
encoders apply.

The lane words are interleaved. A block of D words (64, or 32 if the depth is reduced) is read
in bit-reversed order with a symbol rotation, so the symbols of a FlexO row arrive out of order
and a row's parity gap can leave before its data. The position of each data symbol and each
parity gap is given by the lane-output map (*Lane word and interleaver*). An encoder rebuilds
the rows in FlexO order from the map, which needs a buffer of one block at D = 64 and two at
D = 32, and fills the 30 parity symbols of each row, which the block sends as zero.

Power and bumps
===============

The block assumes a bump array over its whole area on a 50 um grid, with VDD and VSS bumps
alternating, so that each rail has one bump per 5,000 um\ :sup:`2`. The top's M8 and M9 mesh
lands on the bumps, and the partitions' grids join it through M7. The block's IR limit is 3%
per rail at 1.25 times the power of each mode, measured from the bumps down, of which the top takes
2.5% and the partitions 0.5% (*Power and IR drop*). The drop in the package and the chip's
supply above the bumps is not included. The power estimate is given in the specification, and
the measured figures of each mode are kept in the run records.

Hand-off views
==============

For each of ``fxm_partition`` and ``fxm_top`` the Makefile builds, from one clean run:

* GDS and LEF abstract
* Liberty timing model
* gate-level netlist and SPEF
* SDC for each mode (func, shift, capture)

With them come the scan description (chains, lockup latches, the retiming delays and the test
protocol), the BIST description, and the IR figures of each mode at both levels. The SRAM
macros have a typical-only timing view, so timing figures that rest on it are estimates.
