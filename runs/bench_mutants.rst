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
