=====================
Testbench and mutants
=====================

Run B1 is the top-level testbench on the RTL, then the mutant draw of the sign-off command,
both on ``signoff/fxm_top.toml``.

Testbench
=========

``signoff run signoff/fxm_top.toml --only lock,design,bench`` at commit 3ef5418::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 21 s
  PASS  bench        15 of 15 items passed, 56 s
  figures: bench_lane_gbps=225 bench_read_to_lane_cycles=123

All ten runs pass in 7.6 s of simulation. The workload gives 225.0 Gb/s on the slowest lane
and a worst buffer-read-to-lane latency of 123 cycles against the bound of 137.

Two runs decided RTL changes on the way:

- ``test=reset_core`` saw ``cli_ready`` still high on the first edge of a core reset, so a
  unit offered then was taken while the partition was in reset. ``cli_ready`` is now gated by
  ``rst_n``.
- The top's first placement showed the switch's commit load taking the OR of the eight
  partition starts straight from the pins across the column (-311 ps). The load now takes the
  near registers' starts, and a hold stage keeps the data aligned. The bench's lane timing
  moved by one cycle with it.

Mutants
=======

A first draw, on the bench as first committed, caught 25 of 30 mutants over all modules (26
needed) and 16 of 20 in control logic. Its survivors got better tests: a timed BIST run with
faults at the last address, a GID written before the traffic and read back in the overhead,
clients driven past their bounds to raise OVERFLOW and UNDERFLOW, and a stop just before
``frame_req`` so that the buffer clear has units to remove.

The CI script's run on a clean checkout of commit c46367b (mutants at nine cores, 345 s)::

  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        15 of 15 items passed, 51 s

with 27 of 30 caught over all modules and 19 of 20 in control logic, both above their bars.
The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench misses it
   * - a clock gate's test enable stuck at 1
     - The gated register then loads every cycle, and nothing reads it between valid units.
   * - the test reset synchronizer's output inverted, phase generator ``phase_d[2]`` stuck at 0
     - In RTL the partitions' scan outputs are tied low, so nothing of the shift clocks
       reaches a port. The scan shift simulation on the netlists will see both.
   * - ``fxm_ring_node`` GID request toggle inverted
     - It only delays the first GID handshake after a ring reset.

Coverage from the bench's own measurement: 99.7% of lines and 99.0% of branches. Not run
yet: the sign-off coverage check (due at RTL freeze) and gate-level simulation.

Partition draw (P8)
===================

The partition's sign-off run P8 (commit 05d983c, the bench reaching the partition through the
top as ``fxm_tb.dut.u_part0`` to ``u_part7``) drew its own 30 and 20 mutants and caught 27 of
30 over all modules and 16 of 20 in control logic. Mutants 9 and 12 were set aside by rule
and redrawn. Two of its seven survivors then got a better test, and the draw was run again
(``--only mutants``, 751 s): 27 of 30 over all modules and 18 of 20 in control logic.

- 101 (``pass`` inverted at the last march element) makes BIST compare interleaver bank 1
  in the first run, where the specification compares it only in the second. The bench now
  fails when a status poll within 1,280 cycles of the BIST write shows bank 1 failed
  (``mismatch: cycle 10285: part7 interleaver bank 1 failed in the bist_bank 0 run``).
- 108 (the interleaver's write enable without ``~bist_en``) puts one stale word on the lane
  in the first BIST cycle. ``test=bist`` now starts part3's BIST about 124 cycles after its
  client stops, while the lane still carries buffered data, and the model's word check
  catches it. This depends on the stop and the BIST write being consecutive ring accesses.

After P8 these survivors had no better test, for the reasons given then:

- 22: ``rtl/fxm_mbist.sv:65``, ``u_mbist.address[0]`` inverted in the data of odd addresses.
  The background stays a pattern of 0s and 1s, so a planted stuck cell is still found;
  catching it needs a coupling fault in the SRAM model.
- 30: ``rtl/fxm_frame_builder.sv:246``, bit 3 of the period constant of ``word_index``.
  The period start clears ``word_index`` first, and it always meets the wrap.
- 31: ``rtl/fxm_gmp_mapper.sv:174``, ``req_pipe[4]`` stuck at 1 in reset. The extra pulse
  after release carries a zero unit before the first period start, which the gearbox drops.
- 96: ``rtl/fxm_gmp_buffer.sv:160``, the reset of ``read_issue`` stuck inactive. In reset it
  follows ``take``, which is zero from the second reset edge, so nothing differs after a
  reset of more than two cycles.
- 107: ``rtl/fxm_gmp_mapper.sv:135``, ``sum_valid`` stuck at 1 for ``frame_cm``. It differs
  only for 10 to 20 cycles after the core reset, and Cm register reads 250 to 410 cycles
  after the reset's start all gave 0 on the mutant.

The top's sign-off run T9 (commit e7b1577) drew its own mutants over the netlist of the
routed top. The group passed, and four survivors are noted with no better test yet:

- 14: ``rtl/fxm_clock_gate.sv:9``, the test enable of a clock gate stuck at 1 (at the SE pin
  of ``u_part6.u_frame_builder.u_overhead_gate``).
- 17: ``rtl/fxm_reset_sync.sv:23``, the output of the test reset synchronizer inverted.
- 18: ``rtl/fxm_test_clocks.sv:84``, bit 2 of the phase generator's next state stuck at 0.
- 95: ``rtl/fxm_ring_node.sv:165``, the GID request toggle of ``u_part5`` inverted.

Run B2 below answers the survivors of both draws.

Survivors answered (B2)
=======================

Run B2 repeats both draws on the RTL of commit 1c3f748, which brings back the partition reset
stages, with the bench and SRAM model of the commit that adds this section::

  signoff run signoff/fxm_partition.toml --only lock,design,bench,mutants --out build/signoff_mut_p -j 4
  signoff run signoff/fxm_top.toml --only lock,design,bench,mutants --out build/signoff_mut_t -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control logic
     - Mutants group
   * - partition
     - PASS, 14 of 14 items, 93 s
     - 28 of 30 (9 and 12 set aside, number 4 proved equivalent)
     - 18 of 20
     - PASS, 710 s
   * - top
     - PASS, 15 of 15 items, 42 s
     - 28 of 30
     - 20 of 20
     - PASS, 442 s

The bench has three additions:

- Bridged cells. The SRAM model can now plant a bridge between bit i and bit i + 1 of one word,
  which stores the fault value in both cells when they are written with different bits (a
  wired AND for 0). ``test=bist`` plants one in ``u_gmp_bank1`` of part2 at address 21, bits
  118 and 119, and expects BIST_FAIL with BIST_FAIL_BANKS 0010. The solid background writes
  the two bits alike, so only the checkerboard finds it.
- GID after a core reset. The ring keeps GID across a core reset, so the bench now wants it
  in every frame built after the release, where it allowed 40 cycles before.
  ``test=reset_core`` ends with 24 resets of 20 cycles, 282 cycles apart (25 ``clk_ring``
  cycles and 0.4 ns), so that the releases walk through the ring period with the ring side of
  the GID crossing in both states. The first frame after each release is checked before the
  next reset. On the RTL the GID reaches the core 3 cycles after the partition's reset ends
  at every phase (56 releases 0.18 ns apart in a scratch run), and the first overhead is
  loaded about 12 cycles after it.
- A second BIST start behind a stop. ``test=bist`` now ends by stopping part1, whose client
  runs again after its first BIST, and starting BIST with the next ring access, while the lane
  still carries the units that part1 buffered.

Each check was first seen to fail on a scratch copy of the RTL with the mutant applied, and to
pass on the RTL. What became of the survivors of P8 and T9:

.. list-table::
   :header-rows: 1

   * - Mutant
     - In B2
   * - P8 22, ``u_mbist.address[0]`` inverted in the odd-address data
     - Caught by the bridged cells (``test=bist``), since the checkerboard then writes every
       word with equal bits: ``mismatch: part2 BIST status 00000002, expected fail banks 0010``
   * - P8 108, the interleaver's write enable without ``~bist_en``
     - Survived the first partition draw of B2 (17 of 20 in control logic). With the reset
       stages part3's BIST now starts right after the read of a zero word, so the one extra
       word that the mutant sends is zero, which a lane going idle may carry. The second start
       catches it: ``mismatch: part1 cycle 42888: builder word 42772 (frame 6, bit 99280)
       differs at A0 exp 30c got 04c B0 exp 154 got 117 ...``
   * - T9 95, the hold branch of the GID request toggle of ``u_part5`` inverted, so that it
       toggles in every ring cycle
     - Caught by ``test=reset_core`` (95 of the top draw). The core then loads the GID at the
       first toggle after the release, up to 14 cycles after it, and 3 of the 24 short resets
       release where that is after the first overhead: ``mismatch: part5 cycle 16416: builder
       word 2 (frame 0, bit 200) differs at A6 exp 3a0 got 000 B6 exp 3a0 got 000 ...``
   * - P8 30, 31, 96, 107
     - Survive, drawn again with the same numbers
   * - T9 14 and 17
     - Survive, drawn again as 14 and 18
   * - T9 18, ``phase_d[2]`` stuck at 0
     - Not drawn in B2

What is left, and why:

- 30 is equivalent. ``word_index`` reaches 34,815 only on the edge where the period start
  clears it, because a period is exactly 34,816 builder words and framing never stops once it
  has started. The start has priority, so the wrap value is never loaded.
- 31 is equivalent at the ports. The extra ``unit_load`` after the release loads the read
  register with zeros, because ``read_done`` is reset, and the extra ``slot_ack`` hands that
  zero unit to the gearbox before framing starts. The read register then holds zeros instead
  of the last unit before the reset until the first slot loads it, and BIST, its only other
  reader, loads it in every cycle before it compares.
- 96 is equivalent at the ports. ``read_issue`` keeps the ``take`` of the cycle before the
  reset for one edge, and ``take`` is 0 from the second reset edge. The one extra bank read
  meets no write, because the transcoder, skid and fill are reset, and its data reaches no
  register, because ``read_done`` and ``unit_load`` are reset as well.
- 107 makes no difference that the specification defines. ``frame_cm`` shows the stale Cm
  only from the release to the first frame's Cm, 10 to 20 cycles, and the overhead takes it
  only after that. The stale value is the Cm of the last frame before the reset, and it can
  reach the CM register only through the first handshake after the release, while a read may
  still return the value from before the reset (STATUS and CM reads are order free, and the
  crossing has no stated latency). In a scratch run the 24 short resets left part3's ring-side
  Cm unchanged on the mutant.
- 14 (top) makes no difference that the specification defines in func. With the test enable
  stuck at 1, the overhead register of ``u_part6`` loads in every cycle instead of once a
  frame. Its MFAS, Cm and running-flag inputs change only before the enabled load, and GID
  and CLIENT_TYPE reach the core at an edge that the crossing leaves open, so a frame near a
  change may carry either value with or without the mutant. Only capture, where the gate
  would pass edges, could show it, and the chains exist only in the netlist.
- 18 (top, T9's 17), the test reset synchronizer's output inverted, and T9's 18,
  ``phase_d[2]`` stuck at 0, cannot be seen at the ports of the RTL. In func ``scan_en_int`` is held low by ``test_mode``, so the
  function does not depend on the test domain. In test mode they stop the phases, which only
  the chains show, and the RTL partitions' ``scan_out`` is 0. The sign-off check builds the
  top as one flat module, so the bench cannot reach ``u_test_clocks`` by a hierarchical name
  either. The project's clock test (``make test``) finds both on scratch copies:
  ``CLOCKS: test edge 6: scan_en_int 0, expected 1 at 113.438 ns`` and ``CLOCKS: test edge 9:
  phase 2 is 0, expected 1 at 117.188 ns``. The scan shift simulation on the netlists was not
  run on them.

The specification's table of single-domain resets says that STATUS and CM read 0 after a
core reset. On the RTL a CM read in the middle of a 300-cycle core reset returns the Cm of the
last frame before it (2412 in a scratch run of ``test=reset_core``), while STATUS reads 0, and
CM reads 0 only once the first handshake after the release has crossed. The bench does not
read CM during a core reset, and whether the specification or the RTL should change is open.

The runs now simulate 184 us together instead of 175 us (``test=reset_core`` 20 us instead of
14, ``test=bist`` 41 us instead of 38). The same top groups with the bench of 1c3f748, run on
the same machine at four jobs, took 47 s for the bench and 472 s for the mutants, with 28 of 30
and 19 of 20 caught (95 survived), against 42 s and 442 s with the new bench, since a caught
mutant stops at its first failing run. Gate-level simulation and the sign-off coverage check
were not run on the new bench.

CM across a core reset (B3)
===========================

B2 left one question open. The specification's table of single-domain resets said that
STATUS and CM read 0 after a core reset, and on the RTL CM kept the Cm of the last frame. The
RTL is frozen, so the specification now states what it does. CM is ``cm_ring`` in ``fxm_ring_node``, loaded
from ``cm_hold`` whenever the synchronized ``cm_request`` differs from ``cm_ack``. The core
side holds ``cm_request`` at 0 in reset and loads ``cm_hold`` only while ``rst_n`` is high, and
the ring side has no view of the core reset. So CM keeps the last Cm that crossed, and the
first crossing after the release carries the mapper's ``frame_cm`` as the reset left it, which
is 0. A scratch copy of B2's bench with probes on ``u_part3.u_ring_node`` showed, in
``test=reset_core``:

::

  cycle 7011 frame_cm 2412       frame 1's Cm
  cycle 7045 cm_hold 2412
  cycle 7076 cm_ring 2412
  cycle 7701 rst_core_n 0        cm_ring stays 2412
  cycle 8001 rst_core_n 1
  cycle 8004 part3 rst_n 1
  cycle 8005 cm_hold 0
  cycle 8033 cm_ring 0           32 cycles (28 ns) after rst_core_n rose

The specification (*Reset of one clock domain*) and the interface description (the core
reset row of *Reset of one domain and the first access after it*) now give this behaviour,
with a bound of 4 ``clk_ring`` cycles from the rise of ``rst_core_n`` to the end of the first
crossing. STATUS still reads 0. ``test=reset_core`` reads CM of part3 at five points, with
these results in a scratch copy of the bench that prints every read:

.. list-table::
   :header-rows: 1

   * - Read
     - Taken, answered (cycle)
     - Value
     - Expected
   * - before the reset
     - 7414 (answered)
     - 2412
     - the nonzero Cm of the latest frame on the lane, with no ``frame_req`` before the reset
   * - during the reset (7501 to 8001), after CTRL and STATUS
     - 7909 (answered)
     - 2412
     - the read before the reset, answered inside the reset
   * - first access after the release
     - 8011, 8123
     - 0
     - 2412 or 0, since it is taken before the bound (cycle 8046)
   * - after the first crossing
     - 8258, 8371
     - 0
     - 0, with the client still stopped
   * - after the client runs again
     - 15274 (answered)
     - 2416
     - the Cm of the latest frame on the lane

The core reset is now 500 cycles so that three reads fit inside it. It starts at cycle 7500
instead of 7700 and is released at the same edge as before, because the short resets at the end
of the run meet the GID crossing in states that depend on that edge (see below). The run still
ends at cycle 23,056.

``signoff run signoff/fxm_top.toml --only lock,design,bench -j 3`` and the same on
``signoff/fxm_partition.toml`` at commit a93d15b::

  PASS  bench        15 of 15 items passed, 54 s      (top)
  PASS  bench        14 of 14 items passed, 52 s      (partition)

The ten runs took 0.09 s (``shift``) to 1.84 s (``switch``) each in the top's group,
``reset_core`` 0.98 s and ``reset_ring`` 0.69 s.

The top's draw on the same commit (``--only lock,design,bench,mutants -j 3``)::

  PASS  bench        15 of 15 items passed, 125 s
  PASS  mutants      2 of 2 items passed, 623 s

caught 28 of 30 over all modules and 20 of 20 in control logic, as in B2, with the same
survivors 14 and 18, and 95 still caught by ``test=reset_core``. The partition's draw was not
run again.

Each new check was seen to fail on a bad input. Scratch copies were built with Verilator as the
command builds the bench and run with ``+test=reset_core +seed=4 +period_ns=0.8889``:

- RTL whose ring node clears ``cm_ring`` while a synchronized copy of the core reset is low
  (what the old table said): ``mismatch: cycle 7909: CM during core reset: node 3 address 04
  read 00000000, expected 0000096c under mask ffffffff``, BENCH FAIL 1 misses.
- A bench that wants the kept Cm after the release: ``mismatch: cycle 8123: CM right after
  core reset: part3 CM 0`` and the same at cycle 8371.
- RTL whose mapper does not clear ``frame_cm`` in reset passes. The first crossing then
  carries 2412, but frame 0's Cm of 0 is loaded at cycle 8015 and the second crossing brings
  CM to 0 at cycle 8067. Only a read sampled between cycles 8046 and 8067 could see it, and
  the bench's reads are taken at 8011 and 8258.

A scratch variant of ``test=reset_core`` found a miss elsewhere. With the long reset released
at cycle 8101, the first of the 24 short resets fails on every partition:

::

  mismatch: part0 cycle 16416: builder word 2 (frame 0, bit 200) differs at A6 exp 220 got 000 ...

A draft of the bench, released at cycle 8201 with eight more reads before the short resets,
failed the same way at cycle 17407, and its probes on part3 show the cause. The reset started
while the core's GID acknowledgement was still crossing to the ring. The ring side then saw
that acknowledgement and after it the cleared one, and toggled its request twice, so the core
took GID 14 cycles after the partition's reset ended instead of 3 (cycles 17302 and 17316),
after the first overhead had been loaded. In the run released at 8101, part5's reset ends at
cycle 16311 and it takes GID at 16325. This is the failure that B2 gave for mutant 95, here on
the RTL, and B2's note that GID reaches the core 3 cycles after every release holds only for
the handshake states that its sweep met. The committed run keeps the release of B2 and
passes, and the miss stands in ``signoff/pending`` as ``gid_core_reset`` until the RTL or the
specification is changed.

Not run on this bench: gate-level simulation and the sign-off coverage check. The short resets
do not read CM, because a ring read takes longer than 20 cycles.

Survivors of the changed RTL (B4)
=================================

On the RTL changed after the freeze (commit 59e010c), M5's draws left five survivors in the
partition (30, 31, 91, 96, 107) and six in the top (4, 14, 18, 95, 108, 109). Two runs of the
bench now look further:

- ``test=reset_core`` starts a 20-cycle core reset, while the client runs, one cycle after the
  CM request of node 0 returns to 0, and reads CM once the bound of the interface description
  (*Reset of one domain and the first access after it*) has passed. It must read 0. No port
  shows the CM handshake, so the bench counts its phase from the core reset release. Mutant 107
  (``sum_valid`` of ``fxm_gmp_mapper`` stuck at 1) reads back the Cm from before the reset
  (2414).
- ``test=reset_ring`` writes GID again after its first ring reset, with no zero byte, and
  starts a second ring reset whose end falls 4 cycles before the ``frame_req`` of frame 2. The
  reference model now clears GID from the reset's assertion. Frame 2 must carry GID 0 on all
  eight partitions (specification, *Reset of one clock domain* and *Resets*), GID must read 0,
  and every partition must check a frame after the reset. Mutants 4 (reset value of
  ``u_gid_request_sync.stage1`` in ``u_part1`` inverted) and 108 (reset value of
  ``gid_request`` in ``u_part0`` inverted) put the old GID byte into frame 2.

Each new check was seen to fail on its mutant, applied by hand to a scratch copy of the RTL,
and both runs pass on the RTL. ``signoff run signoff/fxm_partition.toml --only
lock,design,bench,mutants -j 3`` and the same on ``signoff/fxm_top.toml``, on the RTL of commit
59e010c, unchanged since, with this bench::

  PASS  bench        15 of 15 items passed, 44 s      (partition)
  PASS  mutants      2 of 2 items passed, 408 s       (partition)
  PASS  bench        16 of 16 items passed, 39 s      (top)
  PASS  mutants      2 of 2 items passed, 512 s       (top)

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Before (M5)
     - Survivors
   * - partition
     - 28 of 30
     - 18 of 20
     - 28 of 30, 17 of 20
     - 30, 31, 91, 96
   * - top
     - 28 of 30
     - 18 of 20
     - 27 of 30, 17 of 20
     - 14, 18, 95, 109

No test was found for the eight that survive, and none is claimed:

- 30 (``word_index`` wraps to 8) makes no difference at the ports. The wrap always falls on the
  edge of the period restart, which has priority, and the strobe reloads only counters that
  already agree (specification, *Period and restart* and *Multiframe strobe*). A scratch probe
  saw the one wrap of ``test=switch`` and of ``test=bist`` fall on the restart.
- 31 (one bit of ``req_pipe`` resets to 1) gives one extra unit load just after a core reset,
  before framing starts. The unit leaves the gearbox within 4 cycles, before the first restart
  clears it, and no word reaches the interleaver without ``word_valid``.
- 96 (``read_issue`` of ``fxm_gmp_buffer`` not reset) reads one bank in the first cycle of a
  core reset. The data is dropped because ``read_done`` is reset.
- 91 and 109 (first stage of the GID acknowledgement synchronizer inverted) and 95
  (``gid_request`` toggles on every clk_ring edge) let the ring side toggle without waiting for
  the acknowledgement. The core runs more than ten times faster than the ring and ``gid_hold``
  changes only on a request edge, so the core still loads the right word. A scratch probe saw
  the same values and the same clears on a ring reset as the RTL, with a write landing 1 to 2
  clk_ring cycles sooner. The interface description gives no latency for a GID write
  (*Requests on one resource*).
- 14 (test enable of ``u_part6``'s overhead clock gate stuck at 1) loads the overhead register
  every cycle, which differs only if GID or the client type reaches the core in the 3 to 4
  cycles between the normal load and its use, within the same freedom.
- 18 (test reset synchronizer output inverted) acts only in shift, where the phase generator
  never leaves park. The RTL has no scan chains and ties ``scan_out`` to 0, so no port of the
  RTL shows it. ``make test-clocks`` reported 30 errors on a scratch copy.

The reasoning for 91, 95, 109 and 14 rests on the ring and core clock ratio of the
specification. A tighter GID latency in the specification would make them testable.

Clocks in shift (B5)
====================

Survivor 18 of the top's draw, the test reset synchronizer's output inverted, was put down above
to the lack of scan chains in the RTL. That reasoning missed that every register of the RTL
still takes its pair's shift phase in shift, and with the resets released the RTL keeps
running at the phase rate, so the lane ports must move. ``test=shift`` now checks this:

- Every client is started, and shift begins at core cycle 7,400, by which every lane carries
  client units (the run misses if a partition has carried none). Until then all frames after
  the first marker are zero, and no lane port could show a shift edge.
- The client inputs go to 0 at the entry to shift. On the return to function the bench
  expects ``cli_ready`` low, since the ring reset clears CTRL.
- During the 600 shifts the bench notes every change of the lane ports. The lane ports leave
  top registers on ``clk_shift0`` with a 2 ns output budget in shift, so the changes must leave
  a quiet stretch of at least 2 ns in every 5 ns shift period.
- After the last capture edge the top's lane stages hold at most four words ahead of a
  partition's lane register, so a lane port that changes in more than four shifts shows that
  its pair's phase reached the partition. A lane that changes in four shifts or fewer is a miss
  naming its pair and phase.

The shift window moved from 209.8 to 3,209.8 ns to 6,579.8 to 9,579.8 ns, and the run's
watchdog now scales with the core period, since the power runs take ``test=shift`` at a 5 ns
``clk_core``. On the RTL every lane changed in 599 shifts and the ports were quiet for the whole
period between edges.

Each check was seen to fail on a bad input, with scratch copies of the RTL built as the
command builds the bench and run with ``+test=shift +seed=10 +period_ns=0.8889``:

.. code-block:: text

   test reset synchronizer output inverted (every register falls back to clk_test):
   mismatch: lane ports quiet for only 1250 ps of each shift, under the 2000 ps output budget,
     so the top's lane registers do not shift on clk_shift0 alone
   lane changes in shifts 1 to 599: 52 46 51 51 52 38 46 51
   BENCH FAIL 1 misses

   phase_d[2] stuck at 0 (phase 3 never rises either):
   lane changes in shifts 1 to 599: 480 480 480 480 4 4 4 4
   mismatch: pair 2: lane4 from part4 changed in 4 shifts, no more than the top's lane stages
     hold, so clk_shift2 reached no lane register
   (the same for lane5, lane6 and lane7, and the quiet-time miss)
   BENCH FAIL 5 misses

``signoff run signoff/fxm_top.toml --only lock,design,bench,mutants -j 2`` on the new bench:
bench 16 of 16 items in 27.7 s, mutants in 572 s, caught 29 of 30 over all modules and 18 of
20 in control logic. Survivor 18 is now caught by ``test=shift``; 14, 95 and 109 survive, for
the reasons given above. ``signoff run signoff/fxm_partition.toml --only lock,design,bench
-j 2`` passed 15 of 15 bench items in 25 s, and its gate-level simulation (``--only
lock,design,bench,gatesim``) passed 22 of 22 items in 679 s on the partition's synthesized
netlist and on M8's final one, ``test=shift`` among them. The partition's draw was not run on
the new bench, and its survivors 30, 31, 91 and 96 stand as in B4.

Not run on the new bench: the top's gate-level simulation (M8 wrote no final top), the coverage
check, and the shift power and drop runs, whose figures come from the old stimulus and window.
On netlists with scan chains the lane registers shift scan data, so there the change count
follows the top's chains rather than each pair's phase.

Draws of M9
===========

The sign-off of run M9 (commit 9a849ee) drew both levels' mutants on the bench of B5. The
partition's draw caught 28 of 30 over all modules (one more proved equivalent, and 9 and 12 set
aside by rule and redrawn) and 18 of 20 in control logic, with survivors 30, 31, 91 and 96; the
top's caught 29 of 30 and 18 of 20, with survivors 14, 95 and 109. These are the survivors of
B4 and B5, for the reasons given above. The coverage check passed at both levels: 99.63% of
lines and 99.11% of branches in the partition, 99.71% and 99.01% at the top. The top's
gate-level simulation passed all 22 items, the eleven bench runs on the synthesized and on the
final netlist, ``test=shift`` among them.

Draws of M10
============

The sign-off of run M10 drew both levels' mutants on the changed RTL (commits 4de0ded and
75eea55) and the bench with ``test=odu_stop``. The partition's draw caught 28 of 30 over all
modules (9 and 12 set aside by rule and redrawn) and 18 of 20 in control logic, with survivors
30, 32, 91 and 96; the top's caught 29 of 30 and 19 of 20, with survivors 14 and 96. Partition
30, 91 and 96 and top 14 are the survivors of M9. Partition 32 (``u_gmp_mapper.req_pipe[4]``
stuck at 1 in reset) and top 96 (``u_part5.u_ring_node.gid_request`` inverted in its toggle)
are new with the changed RTL and were not examined in this run. The coverage check passed at
both levels: 99.64% of lines and 99.14% of branches in the partition, 99.72% and 99.04% at the
top. The top's gate-level simulation passed all 24 items.


Partition 32 and top 96
-----------------------

Both were read in the mutated netlists of M10's sign-off and written again by hand in a scratch
copy of the RTL, where the bench ran all 12 entries with one simulation thread.

Partition 32 changes the branch of ``req_pipe[4]`` taken out of reset, so ``req_pipe[5]``,
``unit_load`` and ``slot_ack`` stay high on every cycle. The buffer's read register loads bank
data only in the cycle after a read and zero otherwise, which is the cycle in which the
unmutated ``slot_ack`` samples it, so the gearboxes receive the same units and zeros in the
other cycles. A probe against an unmutated shadow of the pipeline found no cycle in which the
gearbox input differed outside BIST. During BIST the bank data reaches the gearbox for 1,132 to
1,173 cycles, but the lane is idle then, the 356-bit gearbox drains in four words, and the lane
rejoins only at a restart, which drops what is left. A scratch run with core resets of 1, 2, 3
and 40 cycles inside a BIST passed too. No legal stimulus was found that shows the change at
the ports, and it is taken as equivalent.

Top 96 inverts the hold arm of ``gid_request`` in ``u_part5``, so the request toggles on every
``clk_ring`` edge. The acknowledgement returns two ring edges later, the hold word is loaded on
every edge, and the core copy follows the GID register about 12 ns after a write, against 12
to 33 ns unmutated. The specification gives no latency for this crossing, and the bench allows
40 cycles, so the change is not visible at the ports. Only a checker bound inside the ring node,
which sign-off's flattened netlist can't carry, would see it. It is taken as equivalent in
simulation.

The same probe showed that a core copy of GID held at 0 in ``u_part5`` fails 11 of the 12 bench
runs, but that ``test=shift`` passed, because the run replaced the reference models at its
return from shift and dropped the misses found before shift entry. The bench now keeps them,
and ``test=shift +seed=10`` fails on that change with 1 miss.

Draws of M11
============

M11's sign-off (commit fc73954, the RTL and bench of M10) drew the same mutants, with the same
results: partition 28 of 30 and 18 of 20 (survivors 30, 32, 91 and 96), top 29 of 30 and 19 of
20 (survivors 14 and 96). Coverage was 99.64% of lines and 99.14% of branches in the partition,
99.72% and 99.04% at the top.

Draws of M12
============

M12's sign-off (commit 732d597, the CM handshake of commit 5d15554) drew the partition's mutants
as in M11, with the same results: 28 of 30 and 18 of 20 (survivors 30, 32, 91 and 96). The top's
draw changed with the RTL and caught 29 of 30 and 18 of 20, with survivors 14, 95 and 109. Top
95 is M11's top 96 (the hold arm of ``u_part5``'s GID request inverted) under its new number.
Coverage was 99.64% of lines and 99.14% of branches in the partition, 99.72% and 99.04% at the
top.

Top 109 inverts ``gid_ack`` at the input of the first stage of ``u_part0``'s GID acknowledgement
synchronizer, so the ring side sees the inverse of the core's acknowledgement. The ring side then
toggles its request and loads the hold word whenever the core has not yet answered the last
toggle, on some edges one after the other, and the core still takes the hold word two to three
``clk`` edges after each toggle that it sees, at least one ``clk_ring`` cycle before the word
changes again. GID thus reaches the core as before, with a crossing latency that the
specification leaves free. The change was written again by hand in a scratch copy of the RTL, in
all eight ring nodes (``.d (~gid_ack)`` on ``u_gid_ack_sync``), and the bench ran all 12 entries
in Verilator: all 12 passed, ``test=reset_core_gid`` among them. No legal stimulus was found
that shows it at the ports, and it is taken as equivalent in simulation, as top 95 is.
