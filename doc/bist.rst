==========================
Chachalaca-FXM memory BIST
==========================

Each partition tests its four SRAM banks with a word-oriented March C- in ``fxm_mbist``. A bank
is a fakeram7_64x256 macro of 64 words of 256 bits with a 6-bit address, so the march visits 64
addresses and compares whole words. BIST runs on the partition's ``clk`` in func, is started by
a ring write and reports in the STATUS register. While it runs it owns the four banks, the lane
carries zero words and ``cli_ready`` is low. The rules for starting it and for the traffic
around it are in the specification (*BIST*).

Banks
=====

All four banks are driven together with one address and one data word in every cycle of the
march. The buffer banks are compared after the buffer's read register. The interleaver banks are
compared at the rotate register behind the bank select, which sees one bank a cycle, so the
march runs twice with ``bist_bank`` forcing the select and the rotation held at 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 24 18

   * - Bank
     - Columns tested
     - Compared at
     - Compared in run
     - STATUS bit
   * - ``u_gmp_bank0``
     - 256
     - ``bist_rd_a``
     - 1 and 2
     - 8
   * - ``u_gmp_bank1``
     - 256
     - ``bist_rd_b``
     - 1 and 2
     - 9
   * - ``u_ilv_bank0``
     - 200
     - ``bist_rd``
     - 1 (``bist_bank`` 0)
     - 10
   * - ``u_ilv_bank1``
     - 200
     - ``bist_rd``
     - 2 (``bist_bank`` 1)
     - 11

The interleaver banks are written with bits 255:200 at 0, which are not read. Unit bit 256 of
the buffer is held in flops, which the scan chains cover. The select moves to bank 1 three
cycles after the first run's last step, once the last read of bank 0 has passed the rotate
register.

Algorithm
=========

With 0 for the background B and 1 for its inverse, the RTL runs the march

::

   {⇑(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇑(r0)}

where ⇑ is address 0 to 63 and ⇓ is address 63 to 0. March C- allows any order in the first
and last elements, and the RTL runs both upward.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Element
     - Address order
     - Operations per word
     - Cycles
   * - M0
     - ⇑
     - w0
     - 64
   * - M1
     - ⇑
     - r0, w1
     - 128
   * - M2
     - ⇑
     - r1, w0
     - 128
   * - M3
     - ⇓
     - r0, w1
     - 128
   * - M4
     - ⇓
     - r1, w0
     - 128
   * - M5
     - ⇑
     - r0
     - 64
   * - one background
     -
     - 10
     - 640

Each operation takes one ``clk`` cycle. Each run applies the solid background (B all 0) and then
the checkerboard, in which bit b of address a is (a + b) mod 2. A read is compared two cycles
after the bank samples it, and a mismatch sets BIST_FAIL and the bank's bit of
BIST_FAIL_BANKS.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 36 16

   * - Step
     - ``bist_bank``
     - Background
     - Compared banks
     - Cycles
   * - 1
     - 0
     - solid
     - ``u_gmp_bank0``, ``u_gmp_bank1``, ``u_ilv_bank0``
     - 640
   * - 2
     - 0
     - checkerboard
     - the same
     - 640
   * - 3
     - 1
     - solid
     - ``u_gmp_bank0``, ``u_gmp_bank1``, ``u_ilv_bank1``
     - 640
   * - 4
     - 1
     - checkerboard
     - the same
     - 640
   * - 5
     -
     - hold before BIST_DONE
     -
     - 64

Run time
========

The run time is computed from the RTL. The bench checks that BIST finishes and reports the
right banks, but it does not print the run time.

::

   one background     10 operations x 64 words           =   640 cycles
   march              640 x 2 backgrounds x 2 runs       = 2,560 cycles
   to BIST_DONE       2,560 + 64                         = 2,624 cycles
                      2,624 x 0.8889 ns                  =  2.33 us

The count runs from the ``clk`` edge that accepts the start to the edge that sets BIST_DONE.
The march's last step is at edge 2,560, its last compare result is registered at edge 2,564,
and the 64-cycle hold keeps BIST_DONE back until every fail bit has crossed to ``clk_ring``.
``bist_clear`` clears the buffer and interleaver state on the same edge as BIST_DONE. On both sides of the run come the crossings:

- The start is a one-cycle level on ``clk_ring``, which a two-flop synchronizer, an edge
  register and the accepting edge turn into a start three to four ``clk`` cycles later.
- BIST_DONE reaches STATUS through a two-flop synchronizer on ``clk_ring``, two to three ring
  cycles after it is set.

The lane rejoins at the next interleaver period start after the run, up to 34,816 cycles
(31 us) later, and the client can start at the first ``prefill_req`` after that.

Registers
=========

BIST uses the partition registers below, at ring address ``{node, 8'h01}`` and
``{node, 8'h02}`` with node 0 to 7 for ``u_part0`` to ``u_part7``. Their access rules and reset
values are in the interface description (*Registers*).

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 22 46

   * - Register
     - Address
     - Bits
     - Field
     - Use
   * - CTRL
     - 0x00
     - 0
     - CLIENT_EN
     - Must be 0, and CLIENT_RUN must read 0, for a start to be accepted
   * - BIST
     - 0x01
     - 0
     - START
     - Writing 1 starts BIST
   * - STATUS
     - 0x02
     - 0
     - BIST_BUSY
     - From the accepted start to the end of the run
   * -
     -
     - 1
     - BIST_DONE
     - The run has ended. BIST_FAIL and BIST_FAIL_BANKS are final when it reads 1.
   * -
     -
     - 2
     - BIST_FAIL
     - A compare failed
   * -
     -
     - 3
     - BIST_REFUSED
     - The latest start was refused (client enabled or running, or BIST busy)
   * -
     -
     - 11:8
     - BIST_FAIL_BANKS
     - Bit 8 ``u_gmp_bank0``, 9 ``u_gmp_bank1``, 10 ``u_ilv_bank0``, 11 ``u_ilv_bank1``

An accepted start clears BIST_DONE, BIST_FAIL, BIST_REFUSED and BIST_FAIL_BANKS.

All eight partitions
====================

The ring has no broadcast. Node 8 is the top's own registers and nodes 9 to 15 answer with an
error, so each partition is started by a write of its own, and the host has one request
outstanding at a time. All eight are run as follows:

#. Write 0 to CTRL of every partition whose client is enabled. The client stops at once, and
   the write reaches the core ahead of the start that follows it.
#. Write 1 to BIST of ``u_part0`` to ``u_part7``, one after another.
#. Poll STATUS of each partition until BIST_DONE is 1, and read BIST_FAIL and
   BIST_FAIL_BANKS.

A ring access with the request held high is taken every 11 ``clk_ring`` cycles (110 ns). The
request is taken at edge 0, node k acts on it at edge k + 1, the response comes after edge 9,
and the next request is taken at edge 11. The eight start writes are therefore taken over
77 ring cycles, and the last reaches ``u_part7`` 85 ring cycles (850 ns) after the first is
taken. Computed from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Phase
     - Ring cycles
     - Time
   * - eight CTRL writes, if the clients run
     - 88
     - 0.88 us
   * - eight BIST writes, up to the start in ``u_part7``
     - 85
     - 0.85 us
   * - BIST in ``u_part7``, about 2,628 ``clk`` cycles from the ring node to BIST_DONE, and
       its crossing to STATUS
     - about 237
     - 2.37 us
   * - eight STATUS reads after the last BIST_DONE
     - 88
     - 0.88 us
   * - total, with the clients running at the start
     - about 498
     - 4.98 us

The eight runs overlap for about 1.5 us. BIST draws less than the functional load, 30.48 mW per
partition against 34.75 mW with ODU clients (run I8, again in M1), so eight partitions at once
stay within the power that the grid was checked for. The partition's drop in the BIST load was
0.198% on VDD and 0.317% on VSS against its 0.4% share (run I8).

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Check
     - Run
     - Result
   * - ``test=bist``, with BIST in all eight partitions through the ring, a stuck cell in each
       bank (one bank in each of ``u_part4`` to ``u_part7``), a bridge in ``u_gmp_bank1`` of
       ``u_part2`` that only the checkerboard finds, a start refused in traffic and a second
       start right behind a stop
     - B2, B3
     - pass, each partition with the expected BIST_FAIL_BANKS
   * - Mutant 101, ``pass`` inverted at the last march element, so that ``u_ilv_bank1`` is
       compared in the first run
     - P8
     - caught by a status poll within 1,280 cycles of the start
   * - Mutant 22, ``address[0]`` inverted in the data of odd addresses
     - B2
     - caught by the bridged cells

The bench and the mutants ran on the RTL before the changes after the freeze, which left
``fxm_mbist`` as it was.

BIST runs on the final netlists with ``make check-bist-netlist``. Both levels are simulated
together in Verilator, with the partition's netlist in all eight instances, the kit's cell
models and the bench's SRAM model. The check stops running clients and starts all eight
partitions as above, then repeats the starts four times with one of the bench's stuck cells in
``u_part7``, in a different bank each time. Before the first start it compares every lane port
with its partition's lane register to measure the delay between them. On the release netlists
of run M6 (commit 2db12cb), as on those of M5, P15 and T16 before, every pass gave the expected
STATUS, 0x002 in each clean partition and 0x106,
0x206, 0x406 and 0x806 in ``u_part7`` for the cells in ``u_gmp_bank0`` to ``u_ilv_bank1``.
Each pass took 330 ring cycles from the first start to the last BIST_DONE read, and all eight
lanes were 4 cycles behind their partitions (``FIGURE lane_to_output_cycles``), the same as on
the RTL. This check does not measure the strobe or the buffer read to lane. Sign-off's gate-level
runs of ``test=workload`` measure the latter on the final netlists of both levels (123 cycles in
M5 and M6), and ``make check-strobe`` traces the strobe's two cycles on them. On M6's netlists,
in ``make signoff``, the check took 230 s, 209 of them to build.
