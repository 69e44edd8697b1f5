========================
Chachalaca-FXM scan test
========================

Chachalaca-FXM is tested by full scan. Every register of the eight partitions and of the top is
a scan flop, except the reset synchronizers and the phase generator with its retiming flops.
The SRAMs are on no chain and are tested by the memory BIST. The tester drives one test clock,
``clk_test`` at 800 MHz, and the block shifts on four phases of 200 MHz derived from it, one for
each pair of partitions. These notes give the protocol from the
tester's side. The reasons behind each rule are in the specification (*Test protocol*), and the
port budgets are in the interface description (*Top ports*).

Test pins
=========

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Pin
     - Dir
     - Use in test
   * - ``clk_test``
     - in
     - Test clock, 1.25 ns with 50% duty. Its rising edges capture, and the phase generator
       divides it into the shift phases.
   * - ``test_mode``
     - in
     - 1 throughout test. It changes only as *Modes and mode changes* gives.
   * - ``scan_en``
     - in
     - Requests shifting. It is retimed on ``clk_test`` and changes only at the points given
       under *Scan enable*.
   * - ``rst_test_n``
     - in
     - Resets the phase generator and its retiming flops. It is held high while testing.
       Asserting it ends a burst, and the contents of the chains are lost.
   * - ``scan_in[15:0]``
     - in
     - Heads of the through-chains 0 to 15. Held at 0 through every capture window.
   * - ``scan_in[23:16]``
     - in
     - Heads of the top's own chains 16 to 23. Held at 0 through every capture window.
   * - ``scan_out[15:0]``
     - out
     - Ends of the through-chains, from a top register on ``clk_shift3``
   * - ``scan_out[23:16]``
     - out
     - Ends of the top's own chains, from a lockup latch on ``clk_shift0``
   * - ``clk_core``
     - in
     - Held low throughout test mode
   * - ``clk_ring``
     - in
     - Held low while shifting and at every change of the internal scan enable and the clock
       selects. It may pulse inside a capture window to capture the ring-domain registers.
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - In test mode they bypass their synchronizers and reach the registers directly. Each is
       held at one level through every burst and capture window.
   * - ``cli0_data`` to ``cli7_data``, ``cli0_valid`` to ``cli7_valid``, ``ring_req``,
       ``ring_write``, ``ring_addr``, ``ring_wdata``
     - in
     - Held at 0 while shifting. In capture they are timed as in func, the client inputs
       against ``clk_test`` and the ring inputs against ``clk_ring``.
   * - ``cli0_ready`` to ``cli7_ready``, ``lane0_data`` to ``lane7_data``, ``lane0_start`` to
       ``lane7_start``, ``lane_mode``, ring outputs
     - out
     - Change with every shift. They may be strobed within the scan budget.

Modes and mode changes
======================

In test mode the block captures while the phase generator is parked and shifts while it runs.
The clock muxes select the clocks below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 34

   * - Mode
     - ``scan_en_int``
     - Partition ``clk`` and ``clk_ring``
     - Top registers
   * - capture
     - 0
     - ``clk_test`` and ``clk_ring``
     - ``clk_test`` (core domain), ``clk_ring`` (ring domain)
   * - shift
     - 1
     - phase k on both ports of pair k (``u_part2k``, ``u_part2k+1``)
     - phase 0 (both domains)

The clock muxes are not glitch-free, so ``test_mode`` changes only while every clock is low and
the generator is parked. A test runs as follows:

#. Power up with ``rst_core_n``, ``rst_ring_n`` and ``rst_test_n`` asserted, ``test_mode`` 0 and
   ``scan_en`` 0.
#. Run ``clk_test`` for at least two cycles with ``rst_test_n`` asserted. The generator parks,
   and the falling-edge registers of ``scan_en_int`` and of the clock selects clear on the
   second falling edge. Then release ``rst_test_n``.
#. Stop ``clk_core``, ``clk_ring`` and ``clk_test`` low and raise ``test_mode``. The block is now
   in capture.
#. Run ``clk_test`` and load, capture and unload patterns as given below.
#. To leave test mode, park the generator with ``scan_en`` at 0, stop every clock low and lower
   ``test_mode``. Then assert ``rst_core_n`` and ``rst_ring_n`` with their clocks running. The
   functional state is not kept across a change of ``test_mode``.

Phase generator
===============

The generator divides ``clk_test`` by four into ``clk_shift0`` to ``clk_shift3``, each with a
5 ns period and 50% duty, phase k rising k test cycles after phase 0. Since every phase is high
for two test cycles, two phases are high at any time during a burst. The generator therefore
has a parked state with all phases low. Each burst starts on phase 0 from the parked state, and
when ``scan_en`` falls the generator finishes the pulses already started and parks again.

Counted in rising edges of ``clk_test`` from the first rise of phase 0, shift m of a burst
(m = 1 to N) has these edges:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Phase
     - Rises at
     - Falls at
     - Shifts
   * - ``clk_shift0``
     - 4(m - 1)
     - 4(m - 1) + 2
     - head registers of chains 0 to 15, ``u_part0``, ``u_part1``, chains 16 to 23
   * - ``clk_shift1``
     - 4(m - 1) + 1
     - 4(m - 1) + 3
     - ``u_part2``, ``u_part3``
   * - ``clk_shift2``
     - 4(m - 1) + 2
     - 4(m - 1) + 4
     - ``u_part4``, ``u_part5``
   * - ``clk_shift3``
     - 4(m - 1) + 3
     - 4(m - 1) + 5
     - ``u_part6``, ``u_part7``, tail registers of chains 0 to 15

One shift is four test cycles, or 5 ns. In a burst of N shifts the last phase falls 4N + 1
test cycles after the first rise of phase 0. The generator is out of its parked state for
4N + 2 test cycles, from the edge one cycle before the first rise of phase 0 to the edge at
which the last phase falls.

Scan enable
===========

``scan_en`` passes two retiming flops on ``clk_test``, and a third flop delays the generator's
start by one more test cycle. The internal scan enable ``scan_en_int`` and the clock selects
change only on falling edges of ``clk_test``. Edge S is the first rising edge of ``clk_test`` at
which the first retiming flop samples a new level of ``scan_en``. Since ``scan_en`` reaches
nothing but these flops, the tester places its changes in ``clk_test`` cycles. A change made
within 600 ps after a rising edge of ``clk_test`` is sampled at the next rising edge, which fixes
S exactly. Sign-off does not time the path from the pin to the first flop; it measured 470 ps
at SS on run T16's placement and 362.2 ps at SS on run M6's final layout (``make scan-en-path``).

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Event
     - Rising edge of ``clk_test``
   * - ``scan_en`` first sampled high
     - S
   * - last capture edge
     - S + 2
   * - ``scan_en_int`` and the clock selects rise
     - half a cycle after S + 2
   * - phase 0 rises for shift m (m = 1 to N)
     - S + 4m
   * - ``scan_en`` sampled high, for a burst of N shifts
     - every edge from S to S + 4N - 2
   * - ``scan_en`` first sampled low, for a burst of N shifts
     - any edge from S + 4N - 1 to S + 4N + 2
   * - last phase falls and the generator parks (edge P)
     - P = S + 4N + 5
   * - ``scan_en_int`` falls
     - half a cycle after P
   * - clock selects fall
     - half a cycle after P + 1
   * - first capture edge
     - P + 2 = S + 4N + 7

``scan_en`` rises just after the rising edge one cycle before S, and falls just after the
rising edge one cycle before S + 4N, the rise of phase 0 in the last shift. That edge lies in the middle
of the window that gives exactly N shifts.

Capture
=======

Between bursts the muxes select ``clk_test`` for the partitions' ``clk`` and the top's
core-domain registers, and ``clk_ring`` for the ring-domain registers. Every rising edge of
``clk_test`` while they select it is a capture edge, from P + 2 up to S' + 2, where S' is the
edge at which the next rise of ``scan_en`` is first sampled. The tester thus sets the number of
capture edges C by the time at which it raises ``scan_en`` again:

::

   S' = P + C - 1 = S + 4N + 4 + C        (C at least 1)

``scan_en`` stays low from its first low sample up to S' - 1. A capture window of one edge
(S' = P) raises ``scan_en`` again on the edge at which the generator parks.

- ``clk_ring`` may pulse only after the selects fall (half a cycle after P + 1) and must be low
  again before they rise (half a cycle after S' + 2). A ring pulse therefore needs a window of
  several capture edges.
- ``scan_in`` is held at 0 from one test cycle after the last rise of phase 0 until the end of
  the window, as the capture constraints assume.
- The head and tail registers of chains 0 to 15 are plain flops in the chain path. They load
  ``scan_in`` and the end of ``u_part7``'s chain on every capture edge as well.
- The SRAM chip enables are held off while ``scan_en_int`` is high, so shifting never reaches
  the arrays.

Scan chains
===========

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Chains
     - Path
     - Lockup latches
   * - 0 to 15 (top)
     - ``scan_in[j]`` on the south edge, a head register on ``clk_shift0``, chain j of
       ``u_part0`` to ``u_part7`` in order, a tail register on ``clk_shift3``, ``scan_out[j]``
       on the north edge
     - the end latch of each partition chain
   * - 16 to 23 (top)
     - ``scan_in[j]``, the top's own registers in one strip of the east strip from south to
       north, ``scan_out[j]``, all on ``clk_shift0``
     - one at the end of every chain, and one in chain 16 where it passes from the core tree
       to the ring master's registers (run T3)
   * - 0 to 15 (partition)
     - ``scan_in[j]`` on the south edge to ``scan_out[j]`` on the north edge, through the j-th
       strip of flops from the west. The 16 chains are equal within one flop. Chain 8 starts
       with the ring-domain flops, followed by a lockup latch on ``clk_ring`` and the core flops
       (run C1).
     - one at the end of every chain, and one at every crossing between the ``clk_ring`` and
       ``clk`` trees

A lockup latch is a DLLx1, transparent while its clock is low. It holds the old bit until its
clock falls 2.5 ns after the launching edge, after the next phase has captured at 1.25 ns.
This covers the crossings from ``u_part1`` to ``u_part2``, ``u_part3`` to ``u_part4`` and
``u_part5`` to ``u_part6``, and the crossings between a partition's ``clk_ring`` and ``clk``
trees, which carry one phase through separate muxes and trunks (specification, *Shift skew
between a partition's clock ports*).

Every scan flop is an SDFH, which has only an inverted output (QN), and the next element's scan
input takes that output. A bit is therefore inverted at every flop that it passes, and the
lockup latches do not invert. Each chain's output is true or inverted by the parity of its
inversions, and each flop holds its bit true or inverted by its position. The chain traces of
``make check-scan-partition`` and ``make check-scan-top`` give both for every chain, and patterns must use them rather than
assume a true chain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops after the changes after the freeze
     - Flops before them
   * - partition, each of 16
     - 275 and 276 (run P15)
     - 275 and 276 (runs C2, M1)
   * - top, 0 to 15
     - 2,202 and 2,210, with one lockup latch after the head register (P15 partitions)
     - 2,202 and 2,210 (run C6)
   * - top, 16 to 23
     - 824 and 825 (run T16, stitched at global placement)
     - 824 and 825 (run C3)

A shorter chain shifts in every burst as well, so it takes the last bits of a load of N and
passes the first ones through.

The machine-readable scan description is ``runs/scan_description.json``. A committed script
writes it from the final netlists of both levels, and it lists every chain's elements in shift
order with their clock and polarity.

Pattern timing
==============

The tester applies and strobes at the points below, counted from S of the burst.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Signal
     - Point
     - Carries
   * - ``scan_in``, bit 1
     - half a cycle after S + 2, the last capture edge
     - element N of a chain of N elements
   * - ``scan_in``, bit m (m = 2 to N)
     - S + 4m - 3, one test cycle after phase 0 rose for shift m - 1
     - element N - m + 1 of a chain of N elements
   * - ``scan_in`` back to 0
     - S + 4N + 1
     -
   * - ``scan_out[15:0]``, strobe k (k = 0 to N - 1)
     - half a cycle before S + 4k + 7
     - element L - k of a chain of L elements
   * - ``scan_out[23:16]``, strobe k (k = 0 to N - 1)
     - half a cycle before S + 4k + 5
     - element L - k of a chain of L elements

Bits 2 to N and every strobe lie within the port budgets of the interface description as long
as the latency from the ``clk_test`` port to the registers is less than one test cycle. Bit 1
follows the last capture edge because the capture constraints hold ``scan_in`` at 0, which still
leaves it 1.875 ns before the first rise of phase 0.

A pattern that unloads the previous one and loads the next in one burst of N shifts, with C
capture edges, takes 4N + 4 + C test cycles from one S to the next. From S to the first capture
edge of a load takes 4N + 7 test cycles. The longest chain has 2,210 flops, before and
after the changes after the freeze (runs C6 and P15), which gives 4 x 2,210 + 4 + 1 = 8,845
test cycles, or 11.06 us.

Example
=======

The example loads a pattern in a burst of N = 2, captures on one edge and unloads in the next
burst, which loads the next pattern. Real patterns take N equal to the longest chain. Edges are
rising edges of ``clk_test`` counted from S, and x.5 is the falling edge after edge x. The
strobes of the first burst unload the pattern before it in the same way as those of the second.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - Edge
     - ``scan_en`` sampled
     - Block
     - Tester
   * - S - 0.5
     -
     - capture, generator parked
     - raise ``scan_en``
   * - S to S + 2
     - 1
     - three capture edges
     -
   * - S + 2.5
     -
     - ``scan_en_int`` and the clock selects rise
     - bit 1 on ``scan_in``
   * - S + 3
     - 1
     - no clock edge at any register
     -
   * - S + 4
     - 1
     - phase 0 rises, shift 1 at the head registers, ``u_part0``, ``u_part1`` and chains
       16 to 23
     -
   * - S + 5
     - 1
     - phase 1 rises, shift 1 at ``u_part2`` and ``u_part3``
     - bit 2 on ``scan_in``
   * - S + 6
     - 1
     - phase 2 rises, shift 1 at ``u_part4`` and ``u_part5``, phase 0 falls
     -
   * - S + 7
     - 1
     - phase 3 rises, shift 1 at ``u_part6``, ``u_part7`` and the tail registers
     -
   * - S + 7.5
     -
     -
     - lower ``scan_en``
   * - S + 8 to S + 11
     - 0
     - shift 2, phase 0 to phase 3
     - ``scan_in`` back to 0 at S + 9
   * - S + 12.5
     -
     -
     - raise ``scan_en`` (S' = S + 13)
   * - S + 13 (P, S')
     - 1
     - phase 3 falls and the generator parks
     -
   * - S + 13.5
     -
     - ``scan_en_int`` falls
     -
   * - S + 14
     - 1
     - no clock edge at any register
     -
   * - S + 14.5
     -
     - clock selects fall
     -
   * - S + 15 (S' + 2)
     - 1
     - the one capture edge
     -
   * - S + 15.5
     -
     - ``scan_en_int`` and the clock selects rise
     - bit 1 of the next pattern
   * - S + 17
     - 1
     - phase 0 rises, shift 1 of the unload
     -
   * - S + 17.5
     -
     -
     - strobe ``scan_out[23:16]``, element L
   * - S + 18
     - 1
     - phase 1 rises
     - bit 2 of the next pattern
   * - S + 19.5
     -
     -
     - strobe ``scan_out[15:0]``, element L
   * - S + 20
     - 1
     - phase 3 rises, the tail registers shift
     -
   * - S + 20.5
     -
     -
     - lower ``scan_en``
   * - S + 21
     - 0
     - phase 0 rises, shift 2
     -
   * - S + 21.5
     -
     -
     - strobe ``scan_out[23:16]``, element L - 1
   * - S + 22
     - 0
     - phase 1 rises
     - ``scan_in`` back to 0
   * - S + 23.5
     -
     -
     - strobe ``scan_out[15:0]``, element L - 1
   * - S + 24
     - 0
     - phase 3 rises, shift 2 at the tail registers
     -
   * - S + 26 (P')
     - 0
     - phase 3 falls and the generator parks, capture from S + 28
     -

Checks
======

The scan shift simulation of the final netlists (``make check-scan-partition`` and ``make
check-scan-top``) traces every chain and runs load, capture and unload bursts, at the top
through the phase generator. On the netlists of run M1 it shifted all 24 chains of the top in ten bursts
(2,274 shifts) and compared 54,576 unloaded bits, and it passed again in run M3. Both runs
were made before the changes after the freeze, which moved ``scan_en_int`` and the clock
selects to the falling edge and added the third retiming flop. The simulation has not yet run
on netlists of both levels built after those changes; the partition's own shift simulation
passed on P15's final netlist.
