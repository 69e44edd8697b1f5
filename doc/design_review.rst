============================
Chachalaca-FXM design review
============================

The plan was reviewed against the requirements before design work began. The review worked
concrete cases through the plan, recomputed its budgets and kept only faults that it could
show with a failing case (rows DR-1 to DR-13). A second review of the plan added six cases,
all of which held for the plan (rows SR-1 to SR-6). Every fault was fixed in the plan, and the
specification carries the fix. Runs on the frozen RTL later showed two faults, which a change
of the RTL after the freeze fixed (rows FR-1 and FR-2), and release 1.1 three more, which a
second change fixed (rows FR-3 to FR-5). Testbench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 50% duty and a quarter period between phases, two phases are always high.
       Stopping ``clk_test`` after a shift leaves phases 2 and 3 high, so the muxes of
       ``u_part4`` to ``u_part7`` see an extra edge when ``scan_en`` changes, and each unload
       beyond ``u_part3`` is off by one bit.
     - fatal
     - The phase generator has a parked state with all phases low. It starts on phase 0,
       finishes started pulses and parks again, so a burst of N shifts takes 4N + 2 test
       cycles. The muxes switch only while it is parked and ``clk_test`` is low.
     - ``make test-clocks`` (phase generator and muxes in RTL), ``test=shift``, and the
       scan shift simulation on the final netlists with shift, capture and shift bursts
       through all 24 chains
   * - DR-2
     - ``cli_valid`` high in the cycles in which ``rst_n`` is still asserted after
       ``rst_core_n`` rises. The port takes the word and drops it inside, and about 0.694
       units a cycle are lost the same way during a reset.
     - serious
     - ``cli_ready`` on each partition and ``cli0_ready`` to ``cli7_ready`` at the top,
       registered, low in reset and while the client is not running. The host port's
       ``ring_ready`` is low in ring reset.
     - ``test=reset_core``, ``test=reset_ring`` and ``test=reset_test``, each in mid-traffic
       and with an access in the first cycle after the reset
   * - DR-3
     - A select applied at the strobe changes D + 10 cycles (74 at D = 64) before the first
       word of the period reaches the switch, so a switched encoder gets a spliced period.
       The mode and the selects cross separately, so a strobe between two host writes applies
       half a setting for a whole period.
     - serious
     - One shadow set, committed by a single bit through one synchronizer and loaded when
       ``lane_start`` reaches the switch inputs
     - ``test=switch``
   * - DR-4
     - ``scan_out[15:0]`` leave the lockup latches of ``u_part7`` on the fall of
       ``clk_shift3``, 2.5 ns into the period, and need 0.6 to 0.75 ns more against the
       0.47 ns that the 2 ns budget leaves. No top register on that phase gives the budget a
       reference.
     - serious
     - A top register on ``clk_shift0`` after each ``scan_in[j]`` and one on ``clk_shift3``
       before each ``scan_out[j]`` of the 16 through-chains, with the ports timed against
       those clocks
     - Top sign-off timing in shift mode, and the scan shift simulation
   * - DR-5
     - BIST started on ``u_part3`` in 1.6T traffic takes the four banks for about 1,280
       cycles, drops about 890 client units, sends March data on lane 3 and leaves the fill
       unrelated to the bank contents.
     - minor
     - A start is accepted only while the client is disabled and refused with a status bit
       otherwise. The lane carries zero words, the frame counters keep counting, the state is
       cleared at the end and the lane rejoins at the next period start.
     - ``test=bist``, with a refused start in traffic
   * - DR-6
     - Under a row order other than identity, a row's parity-only word leaves before some of
       its data. At D = 64, parity word 52 of row 0 of A leaves as output word 11 and data
       word 31 as output word 62.
       An in-line encoder meets the gap before the codeword's data, the rotation moves the gap
       symbols, and the map changes over 17 block phases.
     - serious
     - The encoders take codewords in FlexO row order and hold one block. The specification
       gives the lane-output position of every symbol and gap, and the reference model
       produces the same map.
     - ``test=workload`` and ``test=odu``, which check the gap positions of each lane word
       against the model
   * - DR-7
     - FlexO puts a marker and overhead in every frame, with an 8-frame multiframe and a
       256-frame MFAS. Restarting the interleaver on every marker means a restart within a
       word and 12.8 idle words a frame (224.6 Gb/s), and a 5-frame strobe cannot carry the
       MFAS phase.
     - serious
     - Marker and overhead in every frame, the interleaver restarting on the marker of every
       fifth frame, framing counters that do not stop, and a strobe every 1,280 frames that
       reloads them
     - ``test=workload``, which checks markers, MFAS and overhead on all eight lanes
   * - DR-8
     - The latency count added the interleaver write and read to the 2D hold that already
       contains them and left out the up to three extra words of a unit. With row 0 read
       last, a unit read at edge 253 loads its last bit at edge 390, exactly 137, so any added
       register breaks the bound.
     - serious
     - The count runs from the bank address edge to the edge that loads the unit's last bit
       and is 10 + (up to 3) + D + (read slot less address). Bit-reversed order gives at most
       126 at D = 64 and 66 at D = 32, against 137 and 73.
     - ``test=workload``, which measures the worst unit latency and fails above the bound
   * - DR-9
     - "The counter drives the strobe register and the repeaters" reads as counter, strobe
       register, repeater, marker register, which is three cycles, not two.
     - minor
     - The strobe register launches at cycle 0, the repeaters take it at cycle 1 and the
       marker registers at cycle 2.
     - An assertion of two cycles from the strobe register to each of the eight marker
       registers, checked in all testbench runs
   * - DR-10
     - A and B need a unit in the same cycle, so a pair read uses both banks, and a write in
       that cycle meets reads on both (three accesses in a cycle).
     - minor
     - Pair reads into a 2 x 257-bit read register, bit 256 in a flop array with two read
       ports, and a one-entry skid that empties before the next pair
     - ``test=burst`` with ``cli_valid`` high in consecutive cycles, and an assertion that
       the skid never overflows
   * - DR-11
     - The target equals the maximum, so 34,816 words counted over 34,817 cycles print
       224.994 Gb/s and fail the goal of 225.
     - minor
     - Words and cycles are counted over the same cycles, from the first ``lane_start`` to
       the end of the run.
     - ``test=workload``, its ``lane_gbps`` figure and the goal ``bench_lane_gbps``
   * - DR-12
     - From a fill of 64 units, about 209 consecutive valid cycles overflow the buffer and
       about 92 idle cycles empty it, and the client's pattern was unbounded.
     - minor
     - The client keeps its accepted units within nominal x W +/- 24 over any window, and the
       fill target is 64. The specification derives a fill of 35 to 104 units.
     - ``test=burst`` at both bounds
   * - DR-13
     - With VDD and VSS alternating on a 50 um grid, each rail has one bump per
       5,000 um\ :sup:`2`. Scaled from a known ASAP7 mesh figure, a sparse mesh gives about 3%
       for the top alone, above its 2.5% share. The power estimate also left out the SRAMs'
       pin energy, about 3 mW a partition.
     - serious
     - M8 and M9 straps sized for the drop, each bump modelled as source points on the straps
       under its pad, a grid-only IR run of the top before the floorplan is frozen, and 28 to
       29 mW a partition in the estimate
     - The grid-only IR run of the top, then the sign-off ``ir`` check at both levels in both
       modes
   * - SR-1
     - To stop the generator after a shift, the retimed enable must be low before test edge
       4, so ``scan_en`` falls before edge 3. Phase 3 then clocks ``u_part6`` and ``u_part7``
       with ``scan_en`` low, so they capture instead of shifting, their SRAM enables are live
       and the muxes switch while phases are high. A continuous shift passes, and every
       load, capture and unload pattern fails.
     - fatal
     - An internal scan enable, the retimed enable OR the generator not parked, that stays
       high until the generator has parked. It drives the scan flops, clock gates and SRAM
       enables at the top and in all partitions, and the clock-mux selects follow it half a
       test cycle later, while ``clk_test`` is low.
     - ``make test-clocks`` (load, capture and unload bursts at the earliest allowed
       ``scan_en`` changes, checked against the RTL), ``test=shift``, and the scan shift
       simulation with load, capture and unload patterns on the final netlists
   * - SR-2
     - BIST compares the interleaver at the rotate register, behind the bank select. With
       the select on ``u_ilv_bank0``, a stuck bit in ``u_ilv_bank1`` stops at the select and
       BIST reports done without a fail.
     - serious
     - The march runs twice, with the bank select forced to the bank under test and the
       rotation forced to 0. The buffer banks are checked in both runs, and BIST_FAIL_BANKS
       names the failing bank.
     - ``test=bist``, and a stuck bit planted in each of the four banks, each of which must
       fail ``test=bist`` (sign-off ``faults``)
   * - SR-3
     - The commit waits for ``lane_start``, up to 34,816 cycles (31 us, about 3,095 ring
       cycles). Nothing stops the host from writing the shadow set meanwhile, so the switch
       loads a mixture of old and new selects, or samples select bits while they change.
     - serious
     - A four-phase handshake with an acknowledge synchronized back to ``clk_ring``. PENDING
       is readable, and writes to LINE_MODE, SELECT and COMMIT are refused with ``ring_err``
       while it is set.
     - ``test=switch``, with writes while pending and a commit that meets ``lane_start``
   * - SR-4
     - In shift, a partition's ``clk`` and ``clk_ring`` carry the same phase through separate
       muxes, routes and trees, and the chains mix ring and core flops with no latch between
       them. With ``clk`` 100 ps later than ``clk_ring`` at the ports, the core flop after a
       ring flop takes the new bit and a bit is lost. The partition passes alone.
     - serious
     - Ring flops grouped in each chain, and a lockup latch, transparent low on the launching
       clock, at every crossing between the ``clk_ring`` and ``clk`` trees. The same applies
       between the top's core and ring trees.
     - Flat timing of the top in shift mode with the partitions' netlists and parasitics, and
       the scan shift simulation on the final netlists
   * - SR-5
     - After BIST the host enables the client and ``cli_ready`` rises, but the lane rejoins
       up to 34,816 cycles later. The buffer fills in about 184 cycles, and up to about 24,000
       accepted units are lost. Enabling during the march loses data too.
     - serious
     - ``cli_ready`` stays low from the BIST start until the lane has rejoined and the next
       ``prefill_req``, whatever CLIENT_EN says.
     - ``test=bist``, with the client enabled during and right after the march
   * - SR-6
     - A client enabled early in a frame with Cm at 0 fills the buffer in 184 cycles, and
       thousands of units are lost before Cm can change. A full buffer does not reveal the
       client rate, and the first Cm must be within about 1.3% of it, while Ethernet and ODU
       rates differ by more.
     - serious
     - The client starts only at ``prefill_req``, 92 cycles before a frame, so the buffer
       reaches the target as the frame starts. Cm starts from the client type's nominal value
       and is corrected by the fill.
     - ``test=enable``, with the client enabled at many points of a frame while the others
       run, for both client types
   * - FR-1
     - A core reset of 20 cycles that started while the core's GID acknowledgement was still
       crossing to the ring cleared it, so the ring side saw the acknowledgement and then its
       clear and toggled its request twice. The core found the request back at 0 when its
       reset ended and took GID 14 cycles later instead of 3, and the first frame's overhead
       carried GID 0 on all eight partitions (run B3).
     - serious
     - The core side of the GID handshake and the core's copy of GID are cleared by the ring
       reset through a two-flop synchronizer on ``clk``, and not by the core reset, so GID is
       kept at every point of the handshake.
     - ``test=reset_core_gid``: six short core resets that start while an acknowledgement is
       crossing and end as the ring side toggles its request, and a long one that ends there,
       each placed by the seed, with the first frame after every release checked on all eight
       partitions. It fails on the frozen RTL.
   * - FR-2
     - ``scan_en_int`` rose on a test edge that was still a capture edge and reached the scan
       enables about 400 ps before that edge reached their flops (-384.0 ps of hold at SS on
       6,479 of 6,491 top endpoints, run C9).
     - fatal
     - ``scan_en_int`` and the clock selects change on the falling edge of ``clk_test``, with
       a dead test cycle after each change, as *Test protocol* in the specification gives.
     - ``make test-clocks`` (check ``scan_en_settle``), ``make test-negative``, and the
       ``scan_en_int`` paths timed in shift and capture at both levels and in flat timing
   * - FR-3
     - An ODU client running when the host writes CTRL 0 or asserts ``rst_ring_n``: both CTRL
       bits fall on one ``clk_ring`` edge, and the transcoder took the live type, so the up to
       two units accepted after the synchronized CLIENT_EN fell left as the Ethernet
       transcoding of their ``cli_data`` (partition 0, units of edges 8406 and 8407).
     - serious
     - CLIENT_EN and CLIENT_TYPE act on the core as one change, and the transcoder, Cnom and
       the overhead's type bit take the type that the client started with (*Client running
       state* in the specification).
     - ``test=odu_stop``: stops by CTRL 0 at four phases against the frame and by a ring
       reset, starts with both bits in one write, every unit of the frames in progress checked
       against the model. It fails on release 1.1's RTL.
   * - FR-4
     - A read of node 0 STATUS held from the first cycle after ``rst_ring_n`` rises, with BIST
       running, returned 0, because the ring reset clears the ring-side copies of status and
       Cm and node 0 sampled the read before they had filled again. CM read 0 the same way.
     - serious
     - ``ring_ready`` stays low for three ``clk_ring`` edges after the reset, while the copies
       fill again.
     - ``test=odu_stop``: eight ring resets with a first CM read of a different node each, and
       a ring reset during BIST on every node with a first STATUS read. It fails on release
       1.1's RTL.
   * - FR-5
     - A core reset cleared the core side of the CM handshake and not the ring side. Where it
       cut a toggle that the ring side had taken, the ring side answered the cut toggle and
       loaded ``cm_hold`` while the core, which found its cleared acknowledgement equal to its
       request, loaded it again, so CM could read a mixture of two values.
     - serious
     - Both sides of the CM handshake are cleared by the ring reset alone, and a core reset
       only stops the core side's loads and toggles (commit 5d15554).
     - ``make test-cm-node``: one ring node under 2,880 core resets, every length from 1 to
       40 ``clk`` edges at 72 points 0.5 ns apart after a request toggle, failing on any
       ring-side load less than one ``clk`` period after a change of ``cm_hold``. It fails on
       release 1.1's RTL (120 failures) and on the RTL of commit 4de0ded (33), and passes on
       5d15554; ``make test-negative`` shows it failing on the cleared request.
       ``make test-cm-crossing`` (``test=cm_reset``): eight core resets of 20 to 40 cycles in
       the whole bench with a checker in every ring node; it fails on release 1.1's RTL on
       all eight nodes.
