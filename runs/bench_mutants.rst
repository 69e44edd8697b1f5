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
and redrawn. These survivors have no better test yet:

- 22: ``rtl/fxm_mbist.sv:65``, ``u_mbist.address[0]`` inverted in the data of odd addresses
- 30: ``rtl/fxm_frame_builder.sv:246``, bit 3 of the period constant of ``word_index``
- 31: ``rtl/fxm_gmp_mapper.sv:174``, ``req_pipe[4]`` stuck at 1 in reset
- 96: ``rtl/fxm_gmp_buffer.sv:160``, the reset of ``read_issue`` stuck inactive
- 101: ``rtl/fxm_mbist.sv:99``, ``pass`` inverted at the last march element
- 107: ``rtl/fxm_gmp_mapper.sv:135``, ``sum_valid`` stuck at 1 for ``frame_cm``
- 108: ``rtl/fxm_interleaver.sv:60``, the write enable's ``~bist_en`` stuck at 1
