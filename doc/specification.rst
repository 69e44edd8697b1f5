============================
Chachalaca-FXM specification
============================

Chachalaca-FXM frames eight 200G clients into FlexO lane words for the FEC encoders of a
1.6T coherent DSP. Eight identical partitions (``fxm_partition``) each frame one client into
two 100G FlexO instances and interleave them into one 200-bit lane word a cycle. The top
(``fxm_top``) aligns the partitions with a multiframe strobe, configures them over a register
ring and switches their lane words onto eight encoders. The block is built in ASAP7 at
1.125 GHz and holds 32 SRAM macros.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 20

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - partition
     - ``fxm_partition``, hardened
     - ``u_part0`` to ``u_part7`` in ``fxm_top``, ``u_part0`` at the south
     - ``signoff/fxm_partition.toml``
   * - top
     - ``fxm_top``
     - one
     - ``signoff/fxm_top.toml``

The size estimates are 26,000 cells and four 64x256 SRAMs per partition, and 19,000 cells of
the top's own logic. The interleaver depth ``ILV_DEPTH`` (D) is a localparam of ``fxm_pkg``,
and the RTL, the reference model and the testbench work at 64 and at 32. The latency bound and
the lane-output map below follow D.

The trial synthesis gave 29,177 cells for the partition before placement (26,917 placed, with
scan flops and placement buffers) and 18,940 for the top's own logic. D stays at 64. A bank is
a 64-row macro at either depth, so D = 32 would save no area and would leave half of each
interleaver bank unused, and the measured worst buffer-read-to-lane latency of 123 cycles is
within the 137-cycle bound of D = 64. The partition is 3.5% over its estimate after placement.
The frame builder with its two gearboxes is the largest unit, at about 11,000 cells in a
synthesis of its own. Nothing was added or cut to meet the figure.

Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Clock (SDC name)
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - top port ``clk_core``, the 144 GS/s sample clock divided by 128
     - 0.8889 ns
     - func
   * - ``clk_test``
     - top port ``clk_test``
     - 1.25 ns
     - shift, capture
   * - ``clk_shift0`` to ``clk_shift3``
     - divide-by-4 of ``clk_test`` in ``fxm_test_clocks``, 50% duty, phase k rises k test
       cycles after phase 0
     - 5.0 ns
     - shift
   * - ``clk_ring``
     - top port ``clk_ring``
     - 10 ns
     - func, capture

``clk_core``, ``clk_test`` and ``clk_ring`` are asynchronous to each other. In the partition's
own constraints the clock on port ``clk`` is named ``clk_core``, ``clk_test`` or ``clk_shift``
after what the port carries in the mode.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 29 29

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Partition ``clk``
     - Partition ``clk_ring``
   * - func
     - 0
     - 0
     - ``clk_core``
     - ``clk_ring``
   * - shift
     - 1
     - 1
     - ``clk_shift`` k of its pair
     - ``clk_shift`` k of its pair
   * - capture
     - 1
     - 0
     - ``clk_test``
     - ``clk_ring``

The mode names are used in the SDC files, in the sign-off modes and in the limits. Pair k
(``u_part2k`` and ``u_part2k+1``) shifts on ``clk_shift`` k, so a partition shifts on one
clock on both of its clock ports. The top's own core-domain and ring-domain registers shift on
``clk_shift0`` and capture on ``clk_test`` and ``clk_ring``. Each clock is selected by a
``fxm_clock_mux`` in ``fxm_test_clocks``. These muxes are not glitch-free, so a select may
change only while both of its inputs are low. The test protocol below keeps to that rule.

Resets
------

Functional resets are synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. The top takes ``rst_core_n``, ``rst_ring_n`` and ``rst_test_n``
(asynchronous, active low) into a ``fxm_reset_sync`` in each domain, which asserts at once and
releases on the second edge of its clock. It hands ``rst_n`` (core) and ``ring_rst_n`` (ring)
to the partitions. In test mode the synchronized resets follow the ports directly, so that
the tester controls them. What a reset of one domain alone does is given under
`Reset of one clock domain`_.

The core side of the GID handshake is cleared by the ring reset through a synchronizer on
``clk``, so ``clk_core`` must run for at least three cycles while ``rst_ring_n`` is asserted,
at power-up and after test mode.

Partition data path
===================

Data flows west to east through the units below, all on ``clk`` except the ring node.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``fxm_client_rx``
     - Ingress register for ``cli_data`` and ``cli_valid``. Drives ``cli_ready`` (registered)
       from the client running state.
   * - ``fxm_transcoder``
     - Four 66-bit blocks to one 257-bit unit (Ethernet), or one 256-bit word to one unit
       (ODU), by the client type.
   * - ``fxm_gmp_buffer``
     - GMP multiframe buffer of 128 units in two 64x256 banks (``u_gmp_bank0``,
       ``u_gmp_bank1``). Unit bit 256 is kept in a 128-entry flop array with two read
       ports. One-entry write skid, pair read register (2 x 257 bits), fill level.
   * - ``fxm_gmp_mapper``
     - Cm of each frame from the fill level and the client type, data or stuff decision for
       each payload slot, read requests to the buffer.
   * - ``fxm_frame_builder``
     - Builds FlexO instances A and B with their marker and overhead units, the
       unit-to-symbol gearbox and the parity gaps, and interleaves their symbols into the
       200-bit builder word. Holds the frame, multiframe, MFAS and period counters.
   * - ``fxm_interleaver``
     - Ping-pong of two 64x256 banks (``u_ilv_bank0``, ``u_ilv_bank1``). Blocks of D words
       are written in order and read in bit-reversed order with a symbol rotation.
   * - ``fxm_lane_tx``
     - Lane register, ``lane_data`` and ``lane_start``. Zero words while the lane is not
       running.
   * - ``fxm_ring_node``
     - Ring node and registers on ``clk_ring``. Carries settings and status across to and
       from ``clk``.
   * - ``fxm_mbist``
     - March BIST of the four banks.
   * - wrappers
     - ``fxm_sram_64x256``, ``fxm_clock_gate``, ``fxm_sync``, ``fxm_lockup``,
       ``fxm_clock_mux``, and ``fxm_reset_sync`` at the top

Internal interfaces
-------------------

The units meet at the interfaces below. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - From, to
     - Rule
   * - ``framing``
     - builder, all
     - High from the first strobe after a core reset.
   * - ``frame_req``
     - builder, mapper
     - Pulse 16 cycles before the builder needs the overhead unit of the next frame. The
       mapper samples the fill and the running state on this edge and drives
       ``frame_cm[11:0]`` and ``frame_run`` from edge ``frame_req`` + 4 until the next
       ``frame_req``. It restarts its slot accumulator for the new frame.
   * - ``prefill_req``
     - builder, mapper and client_rx
     - Pulse once a frame, in the first cycle whose builder word holds A stream bit
       696,320 f + 687,120, which is 92 cycles before frame f + 1 starts.
   * - ``slot_req``
     - builder, mapper
     - One pulse per payload slot in slot order, at most one every 2 cycles, 2,558 between
       two ``frame_req``.
   * - ``slot_ack``, ``slot_data``, ``slot_unit_a[256:0]``, ``slot_unit_b[256:0]``
     - mapper, builder
     - ``SLOT_LAT`` = 6 edges after each ``slot_req``. ``slot_data`` is 1 for data
       and 0 for stuff. The units are zero for stuff and for an underflow.
   * - ``word[199:0]``, ``word_valid``, ``word_period_start``
     - builder, interleaver
     - One builder word every cycle while framing. ``word_period_start`` marks word 0 of a
       period.
   * - ``ilv_word[199:0]``, ``ilv_valid``, ``ilv_start``
     - interleaver, lane_tx
     - Read slot output. ``lane_tx`` registers it to the lane and sends zero when it is not
       valid.
   * - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr[5:0]``, ``bist_wdata[255:0]``,
       ``bist_bank``
     - mbist, buffer and interleaver
     - Applied through the bank input muxes and sampled by the bank on the edge that ends the
       cycle in which they are driven. ``bist_bank`` forces the interleaver's read select
       to that bank with rotation 0.
   * - ``bist_rd_a``, ``bist_rd_b`` (256 bits), ``bist_rd`` (200 bits)
     - buffer and interleaver, mbist
     - Bank 0 and bank 1 of the buffer through its read register, and the interleaver's
       rotate register. The word of an access that the bank sampled at edge t is held after
       edge t + 1.
   * - ``bist_active``, ``bist_clear``
     - mbist, data path
     - ``bist_active`` is high while BIST holds the banks, which idles the lane and holds
       ``cli_ready`` low. ``bist_clear`` is a pulse at the end that clears the buffer and
       interleaver state.
   * - ``client_en``, ``client_type``, ``gid[31:0]``, ``bist_start``
     - ring node, data path
     - Settings on ``clk``. CLIENT_EN and CLIENT_TYPE through ``fxm_sync`` each and passed on
       as a pair once both have held for two edges, ``gid`` as a held bus qualified by a
       synchronized toggle, ``bist_start`` as a pulse.
   * - ``status``, ``cm_last[11:0]``
     - data path, ring node
     - The status bits of the STATUS register and the Cm of the latest frame. Status bits
       through ``fxm_sync`` one by one, ``cm_last`` as a held word qualified by a request
       and acknowledge toggle pair.

Rates
-----

At one lane word a cycle a partition sends 200 bits at 1.125 GHz, or 225 Gb/s. A FlexO row
carries 20 units in 5,140 of its 5,440 bits, and two of the 2,560 units of a frame are the
marker and the overhead, so the payload capacity of the lane is
2 x 2,558 x 257 bits per 6,963.2 cycles, or 212.4 Gb/s.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Client
     - Rate at the client port
     - Units a cycle (nominal)
     - Share of payload slots
   * - 200GBASE-R (Ethernet)
     - 206.25 Gb/s of 66-bit blocks, 200.8 Gb/s after transcoding
     - 25/36 = 0.694
     - 94.5%
   * - ODU
     - 209.45 Gb/s of 256-bit words
     - 8/11 = 0.727
     - 99.0%

``cli_valid`` is therefore high in 69.4% (Ethernet) or 72.7% (ODU) of cycles on average, and
it may be high in consecutive cycles. The frame side reads at most 40 units in 54.4 cycles
(0.735 a cycle).

Client transcoding
==================

Ethernet (CLIENT_TYPE 0)
------------------------

A transfer carries four 66-bit blocks. Block i is ``cli_data[66i+65:66i]``, its sync header
is in bits 1:0 of the block (``2'b01`` data, ``2'b10`` control) and its payload p\ :sub:`i`
is in bits 65:2 (payload bit 0 is block bit 2). A header of ``2'b00`` or ``2'b11`` is taken as
control. The four blocks become one 257-bit unit u by 256b/257b transcoding after IEEE 802.3,
clause 91. The bit positions are this design's own:

* When all four headers are ``2'b01``, u[256] = 1 and u[255:0] = {p3, p2, p1, p0}, with p0
  in u[63:0].
* Otherwise u[256] = 0, u[3:0] holds the data flags (bit i is 1 when block i is a data block)
  and u[7:4] holds bits 7:4 of the payload of the first control block c (the high nibble of
  its block type field). The payloads follow in order with bits 7:0 of p\ :sub:`c` left out:
  p\ :sub:`i` is in u[64i+71:64i+8] for i < c, p\ :sub:`c`\ [63:8] in u[64c+63:64c+8], and
  p\ :sub:`i` in u[64i+63:64i] for i > c.

ODU (CLIENT_TYPE 1)
-------------------

u = {1'b0, ``cli_data[255:0]``}. ``cli_data[263:256]`` is ignored.

Each unit is transcoded with the type that the client started with (`Client running state`_),
including the units accepted after CLIENT_EN falls.

Frame format
============

Each partition builds two FlexO instances, A and B, with identical timing.

Rows, units and symbols
-----------------------

A frame is 128 rows of 5,440 bits (696,320 bits). Row bits 0 to 5,139 hold 20 units of 257
bits, unit c of the row in row bits 257c to 257c + 256 with unit bit i at row bit 257c + i.
Row bits 5,140 to 5,439 are 30 FEC parity symbols, which are sent as zero gaps for the
encoders to fill.

A symbol is 10 bits. Symbol n of a row is row bits 10n to 10n + 9, with symbol bit b at row
bit 10n + b, so a row has 544 symbols, 514 data symbols followed by 30 parity symbols.

The frame unit index is u = 20r + c (0 to 2,559). Unit 0 is the alignment marker (AM),
unit 1 the overhead (OH), and units 2 to 2,559 are the payload slots j = u - 1 (1 to 2,558).
Each frame of both instances carries an AM and an OH unit.

Alignment marker
----------------

With AM_A = ``128'h5A3C_96E1_0F87_C3B4_2D69_E178_4B1E_D2A5``:

* instance A: u[127:0] = AM_A, u[255:128] = ~AM_A, u[256] = 0
* instance B: u[127:0] = ~AM_A, u[255:128] = AM_A, u[256] = 0

Overhead
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - OH unit bits
     - Content
   * - 7:0
     - MFAS, the frame count modulo 256
   * - 15:8
     - Byte k of the 64-bit value {~GID, GID}, with k = MFAS[2:0]. Frame k carries
       GID[8k+7:8k] for k = 0 to 3 and ~GID[8k-25:8k-32] for k = 4 to 7. The eight frames
       form the overhead multiframe.
   * - 27:16
     - Cm of the frame
   * - 31:28
     - 0
   * - 43:32
     - ~Cm
   * - 47:44
     - 0
   * - 48
     - Client running in this frame (the flag sampled with Cm)
   * - 49
     - Instance (0 for A, 1 for B)
   * - 50
     - Client type: the type that the client started with while it runs in this frame, and
       CLIENT_TYPE otherwise
   * - 256:51
     - 0

GMP mapping
-----------

The GMP period is one frame, because Cm travels in the overhead of every frame. Cm is common
to A and B, and each frame of each instance carries Cm data units. Payload slot j carries data
when

::

   (j * Cm) mod 2,558 < Cm        (j = 1 to 2,558)

and stuff otherwise. This sigma-delta rule gives Cm data slots a frame, spread evenly.
A data slot takes the next client unit pair, unit 2k for A and unit 2k + 1 for B, where k
counts from the first unit written after the client started running. A stuff unit is all
zero. A data slot that finds fewer than two units in the buffer is an underflow. Both instances
then send an all-zero unit, no unit is consumed, and the sticky UNDERFLOW flag is set if the
client is running.

Cm is a 12-bit value sampled at the frame's ``frame_req`` edge:

::

   Cm = clamp(Cnom + ((fill - 64) >>> 1), 0, 2,558)   while the client is running
   Cm = 0                                             otherwise

Here fill counts the units held by the banks and the skid at that edge, and ``>>>`` is an
arithmetic shift. Cnom is the nominal count for the client type, 2,418 for Ethernet
(25/36 x 6,963.2 / 2 = 2,417.8) and 2,532 for ODU (8/11 x 6,963.2 / 2 = 2,532.1). Cnom lies
within one unit of the client's rate, so a starting client needs no fill history, and the
fill term removes the deviation of one frame within the next.

Frame counters
--------------

Each partition counts the frame of the period (0 to 4), the MFAS (0 to 255) and the word of
the period. A strobe reloads word 0, frame 0 and MFAS 0. The counters never stop otherwise,
so framing runs from the first strobe after a core reset whatever the client does.

Lane word and interleaver
=========================

Lane word
---------

A lane word holds 20 symbols. Symbol position p (0 to 19) is ``lane_data[10p+9:10p]``, with
symbol bit b in ``lane_data[10p+b]``. Each instance's stream is its frames back to back, and
frame f of a period starts at stream bit 696,320 f (builder word 6,963.2 f). Builder word w of
a period (0 to 34,815) holds A symbols 10w to 10w + 9 of the period at the even positions (A
symbol 10w + i at position 2i) and the B symbols at the odd positions (2i + 1).

Period and restart
------------------

A row pair takes 54.4 words, so a frame takes 6,963.2 words and only every fifth frame
starts on a word boundary. The interleaver period is therefore five frames, 34,816 words, or
544 blocks of 64 words (1,088 of 32). The interleaver restarts on the marker of frame 0 of each
period. Restarting it on every marker would need 109 blocks (6,976 words) a frame and leave
12.8 idle words a frame, or 224.6 Gb/s, below the 225 Gb/s target.

Interleaver
-----------

Block k of the period (0 to 543 at D = 64) is written into bank k mod 2, builder word
kD + a at address a. While block k + 1 is written, block k is read from the other bank. Read
slot j (0 to D - 1) reads address bitrev(j), the log2 D address bits reversed, and rotates the
word by rot = j mod 20 symbols, so output position p takes the word's position
(p + rot) mod 20. ``lane_start`` is 1 on read slot 0 of block 0 of every period. Once the
first period has started, the lane carries one word every cycle.

The lane carries zero words with ``lane_start`` low while it is not running, which is after a
core reset until the first period starts, during BIST, and after BIST until the next period
start.

Lane-output map
---------------

The map below gives, for lane output word o of a period (o = 0 on ``lane_start``) and
position p, the symbol that it carries:

::

   k = floor(o / D),  j = o mod D               block and read slot
   w = k*D + bitrev(j)                          builder word
   q = (p + (j mod 20)) mod 20                  builder position
   instance A if q is even, B if q is odd,  i = floor(q / 2)
   s = 10*w + i                                 symbol of that instance in the period
   R = floor(s / 544),  n = s mod 544           row of the period, symbol of the row
   frame f = floor(R / 128),  row r = R mod 128
   n < 514:   data symbol n of row r, row bits 10n to 10n+9
   n >= 514:  parity symbol n - 514 of row r, a gap sent as zero

The inverse gives the output place of any symbol or gap. For symbol s of instance A (e = 0)
or B (e = 1):

::

   w = floor(s / 10),  i = s mod 10,  q = 2i + e
   k = floor(w / D),   j = bitrev(w mod D)
   o = k*D + j,        p = (q - (j mod 20)) mod 20

Because a block of D words spans 10D symbols of each instance and a row spans 544, the
position of the rows within a block repeats every 17 blocks (17 x 640 = 20 x 544 symbols at
D = 64, 17 x 320 = 10 x 544 at D = 32). The block phase is k mod 17, and block k starts at
period row 20 floor(k/17) (D = 64) or 10 floor(k/17) (D = 32) plus the offset in the table.
A period holds 32 (D = 64) or 64 (D = 32) such groups, so each period starts at phase 0.

.. list-table:: Block phases at D = 64
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Phase
     - First row, symbol
     - Last row, symbol
     - Gap symbols per instance
     - Builder words that are all gap
   * - 0
     - 0, 0
     - 1, 95
     - 30
     - 2
   * - 1
     - 1, 96
     - 2, 191
     - 30
     - 2
   * - 2
     - 2, 192
     - 3, 287
     - 30
     - 2
   * - 3
     - 3, 288
     - 4, 383
     - 30
     - 2
   * - 4
     - 4, 384
     - 5, 479
     - 30
     - 3
   * - 5
     - 5, 480
     - 7, 31
     - 60
     - 4
   * - 6
     - 7, 32
     - 8, 127
     - 30
     - 2
   * - 7
     - 8, 128
     - 9, 223
     - 30
     - 2
   * - 8
     - 9, 224
     - 10, 319
     - 30
     - 3
   * - 9
     - 10, 320
     - 11, 415
     - 30
     - 2
   * - 10
     - 11, 416
     - 12, 511
     - 30
     - 2
   * - 11
     - 12, 512
     - 14, 63
     - 60
     - 4
   * - 12
     - 14, 64
     - 15, 159
     - 30
     - 3
   * - 13
     - 15, 160
     - 16, 255
     - 30
     - 2
   * - 14
     - 16, 256
     - 17, 351
     - 30
     - 2
   * - 15
     - 17, 352
     - 18, 447
     - 30
     - 2
   * - 16
     - 18, 448
     - 19, 543
     - 60
     - 5

Rows are counted within the 20-row group. At D = 32 the block starts at symbol 320 x phase of
the 10-row group, and the same formula applies. As an example, at D = 64 the parity-only
builder word 52 of row 0 leaves in output word 11, while data word 31 of the same row leaves
in output word 62, so a row's gap can leave before some of its data. The encoders take
codewords in FlexO row order and rebuild each row from the map, which means that an encoder
holds one block (two at D = 32) before it fills a row's gap. The reference model
(``model/fxm_model.sv``) produces the same map, and the testbench checks the data and gap
position of every lane word against it.

GMP buffer and client bursts
============================

Banks, skid and fill
--------------------

Unit n of the running client is written to bank n mod 2 at the bank's next address, and unit
bit 256 goes to the flop array. Because A and B need a unit in the same cycle, a data slot
reads one unit pair, one unit from each bank, into the 2 x 257-bit read register. A write that
meets a pair read waits in the one-entry skid and is written in the next cycle. Slot starts
are 2 to 6 cycles apart, so the skid is empty before the next pair read. The next client unit
goes to the other bank and is written in the same cycle as the skid.

The fill level counts the units in the banks and the skid. A unit accepted while the fill is
128 is dropped and sets the sticky OVERFLOW flag. n and k count the units written, so a dropped
unit takes no place in the banks or the pairs.

Burst bound
-----------

The client is rate matched, and ``cli_ready`` is not a per-cycle back pressure. While the
client is running, the number of units accepted in any window of W consecutive cycles must lie
within nominal x W +/- 24 (nominal 25/36 for Ethernet, 8/11 for ODU). For Ethernet this allows
runs of ``cli_valid`` of at most 78 cycles and gaps of at most 34 cycles. For ODU the limits
are 88 and 33 cycles.

Fill target and margins
-----------------------

The fill target is 64 units, half of the buffer. The client starts running 92 cycles before a
frame starts, in which time it delivers about 64 units at the Ethernet rate (67 at the ODU
rate).

Without a bound on the client, about 209 consecutive valid cycles from the target would
overflow the 128 units, and about 92 idle cycles would empty them. With the bound, the
deviation of the fill from the target is made up of the terms below. Cm corrects the whole
deviation measured at one ``frame_req`` within the next frame, so the terms do not accumulate
from frame to frame.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Term
     - Above target (units)
     - Below target (units)
   * - Client deviation from its nominal rate (the burst bound)
     - 24
     - 24
   * - Unevenness of the payload slots within a frame (marker and overhead at the frame
       start, the parity gap of each row, slots still pending at ``frame_req``)
     - 8
     - 4
   * - Rounding of Cm and the difference of Cnom from the nominal rate
     - 1
     - 1
   * - First frame after a start (no slots of a previous frame after its ``frame_req``)
     - 7
     - 0
   * - Total
     - 40
     - 29

The fill therefore stays between 35 and 104 units, which leaves 24 units (19%) to overflow and
35 units to underflow. The testbench run ``test=burst`` drives both bounds.

Client running state
====================

The buffer accepts units only while the client is running. ``cli_ready`` is a register that
is low while the client is not running and high otherwise, gated by ``rst_n`` so that it falls
with the reset itself rather than on the first edge of it. The register stays low for
thousands of cycles after a reset ends, so the gate passes only the reset's falling edge.

* The client starts running at a ``prefill_req`` edge where the synchronized CLIENT_EN is 1,
  no BIST is active or waiting for the lane to rejoin, the lane is running, and the client was
  not running at the ``frame_req`` before (so that the buffer has been emptied). ``cli_ready``
  rises on the next edge. The frame that starts 92 cycles later takes its Cm from the fill as
  above, and its units start with unit 0 in bank 0.
* When CLIENT_EN falls, the client stops at once and ``cli_ready`` falls on the next edge. At
  the next ``frame_req`` Cm is 0 and the buffer is emptied (fill 0). The slots of the frame in
  progress keep reading, and an underflow in them does not set UNDERFLOW.
* OVERFLOW and UNDERFLOW clear when the client starts running.
* GID may be changed only while CLIENT_EN is 0 and CLIENT_RUN reads 0. CLIENT_TYPE may be
  changed then too, or in the write that clears CLIENT_EN.

CLIENT_EN and CLIENT_TYPE cross to ``clk`` through a synchronizer each, and the two bits of one
write can resolve one edge apart. The ring node passes them on as a pair only once both
synchronized bits have held for two edges, so a write of both bits acts on the core as one
change. The mapper keeps the type that the client started with (the run type) while the client
runs and until the first frame that finds it stopped has been sampled, and follows CLIENT_TYPE
otherwise. The transcoder, Cnom and the overhead's type bit take the run type, so the up to
two units accepted after CLIENT_EN falls, and the frame in progress, keep the client's type
when the write that stops the client changes CLIENT_TYPE.

A client that is enabled in the middle of a frame thus waits for the next ``prefill_req`` and
reaches the fill target as its first frame starts. It starts within one frame (6.2 us) of
CLIENT_EN reaching the core, and within two frames when it was stopped less than a frame
before.

Multiframe strobe
=================

``fxm_mf_counter`` at the top counts the strobe period on ``clk_core``. It is 1,280 frames
(8,912,896 cycles, 7.9 ms), the least common multiple of the 5-frame interleaver period and
the 256-frame MFAS, and it is also a multiple of the 8-frame overhead multiframe. The first
strobe comes at most 8 cycles after the core reset is released.

The strobe takes exactly two cycles to every marker register:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 0
     - Strobe register of ``fxm_mf_counter`` (launching register)
   * - 1
     - Repeater register beside the partition, which drives its ``mf_strobe`` pin
   * - 2
     - Marker register in ``fxm_frame_builder``. No register lies between the pin and this
       register.

All eight partitions thus start their periods on the same edge, and their ``lane_start``
outputs coincide. Each strobe reloads the counters, and the reload takes priority over the
count. While the counters agree the reloaded value equals the counted one and nothing changes.

Ring and registers
==================

Ring protocol
-------------

``fxm_ring_master`` serves the host port on ``clk_ring`` and runs the ring from ``u_part0``
to ``u_part7`` and back. A ring message has the fields valid, write, done, node[3:0],
addr[7:0] and data[31:0]. Each node registers the ring on ``clk_ring``, one cycle a
hop. A node that receives a valid message that is not done acts on it if node is 0 (a write
loads the register, a read returns it in data), sets done and forwards it. If node is not 0
it forwards the message with node - 1. Done messages pass unchanged.

The master numbers the partitions 0 to 7 by hop, so the host's node field is the hop count.
Node 8 is the top's registers, which the master serves without a ring trip. Nodes 9 to 15
answer with an error, also without a ring trip. One request is outstanding at a time. A
request to a partition makes one whole ring trip whatever its node, so the response time is
the same for all eight. Its count in ring cycles is fixed by the RTL and kept in the run
records.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Node
     - Address
     - Name
     - Use
   * - 0 to 7
     - 0x00
     - CTRL
     - Client enable and client type
   * - 0 to 7
     - 0x01
     - BIST
     - Starts BIST
   * - 0 to 7
     - 0x02
     - STATUS
     - BIST, buffer, lane and client status
   * - 0 to 7
     - 0x03
     - GID
     - Value carried in the overhead multiframe
   * - 0 to 7
     - 0x04
     - CM
     - Cm of the latest frame
   * - 8
     - 0x00
     - LINE_MODE
     - Line mode of the lane switch
   * - 8
     - 0x01
     - SELECT
     - Partition select of each encoder
   * - 8
     - 0x02
     - COMMIT
     - Commits the switch settings, shows PENDING

The bits, reset values and access rules are given in the interface description.

Lane switch
===========

``fxm_lane_switch`` gives encoder e a 4:1 choice among the partitions of its quad. Quad 0 is
``u_part0`` to ``u_part3`` (lanes 0 to 3) and quad 1 is ``u_part4`` to ``u_part7`` (lanes 4 to
7), and encoder e takes partition 4 floor(e/4) + select\ :sub:`e`. The line mode (1.6T, two
800G or four 400G) is passed to the encoders on ``lane_mode`` and does not change the
switching.

LINE_MODE and SELECT form one shadow set on ``clk_ring``. The active set on ``clk_core`` is
loaded by a four-phase handshake:

#. A write of 1 to COMMIT raises ``commit_req`` on the ring side. From then on the shadow set
   is held, and PENDING reads 1.
#. ``commit_req`` crosses to ``clk_core`` through one ``fxm_sync``.
#. The switch loads the whole set on the edge where the synchronized request is high and a
   ``lane_start`` (the OR of the eight near registers, which stand beside the partitions)
   moves into the hold registers. The word that carries ``lane_start`` is the first to leave
   through the new set, and ``lane_mode`` changes with it at the outputs. The starts are
   taken from the near registers and not from the partition pins because the OR spans the
   whole 1,000 um column, which one cycle cannot cross from a partition's output budget.
#. The core side raises ``commit_ack``, which crosses back to ``clk_ring``.
#. The ring side drops ``commit_req``, and then the core side drops ``commit_ack``.

PENDING is ``commit_req`` OR the synchronized ``commit_ack``, and writes to LINE_MODE, SELECT
and COMMIT are refused while it is 1. A commit waits for the next period start, at most 34,816
cycles (31 us, about 3,095 ring cycles), and longer if no lane is running. All lanes thus
change on the first word of an interleaver period, and the shadow set is static while the
core side can sample it.

After a core reset the active set is identity (SELECT 16'hE4E4) and 1.6T. A ring reset does
not change the active set.

BIST
====

BIST is started by a write to the BIST register, runs on ``clk`` in func, and reports in
STATUS. A start is accepted only while CLIENT_EN is 0 and the client is not running. Otherwise
it is refused and sets BIST_REFUSED. A start while BIST is busy is refused in the same way, and
the running BIST completes.

Algorithm
---------

BIST runs a word-oriented March C-:

::

   any order (w B);  up (r B, w ~B);  up (r ~B, w B);
   down (r B, w ~B);  down (r ~B, w B);  any order (r B)

once with the solid background (B all zero) and once with the checkerboard background (bit b
of address a is (a + b) mod 2). Each pass drives all four banks together with one address and
one data word. The buffer banks are compared through the buffer's read
register on ``bist_rd_a`` and ``bist_rd_b`` (256 bits). The interleaver banks are compared
behind the bank select, at the rotate register on ``bist_rd``. That register sees one bank a
cycle, so the algorithm is run twice:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Run
     - ``bist_bank``
     - Compared
   * - 1
     - 0
     - ``u_gmp_bank0``, ``u_gmp_bank1``, ``u_ilv_bank0``
   * - 2
     - 1
     - ``u_gmp_bank0``, ``u_gmp_bank1``, ``u_ilv_bank1``

The rotation is forced to 0 in both runs. The interleaver banks store 200 bits (bits 255:200
are written as 0 and not read), and BIST covers the 200 used columns. Each background takes
10 x 64 = 640 accesses, so the two runs take 2,560 cycles (2.3 us) plus the pipeline. A
mismatch sets BIST_FAIL and the bank's bit of BIST_FAIL_BANKS. BIST_DONE is set 64 cycles
after the march's last step (60 cycles after the last compare result is registered), so that
the fail bits have crossed to ``clk_ring`` before it.

BIST and traffic
----------------

While BIST runs it owns the four banks, the lane carries zero words and the frame counters
keep counting. When it is done, ``bist_clear`` clears the buffer and interleaver state and the
lane rejoins at the next period start. ``cli_ready`` stays low from the accepted start until
the lane has rejoined and the next ``prefill_req`` after that, whatever CLIENT_EN says. A
client enabled during or after BIST therefore starts with an empty buffer at that
``prefill_req``. Each lane word after the start is either the framed word or zero, and once
zero it stays zero until the ``lane_start`` of the rejoin.

Test protocol
=============

Every register is a scan flop except the reset synchronizers and the phase generator with its
retiming flops. Clock gates are ``fxm_clock_gate`` with the test enable on the internal scan
enable.

Phase generator and internal scan enable
----------------------------------------

Because phase k rises k test cycles after phase 0 and is high for two test cycles, two phases
are high at any time during a burst. The generator on ``clk_test`` therefore has a parked
state with all four phases low, which is also its reset state.

* ``scan_en`` is retimed on ``clk_test`` by two flops, and a third delays the generator's
  start by one more test cycle.
* When the retimed enable rises, it is registered on the next rising edge, and
  ``scan_en_int`` and the clock selects rise on the falling edge that follows. The generator
  leaves the parked state on the next rising edge, and phase 0 rises one test cycle after
  that.
* When it falls, the generator finishes the pulses already started and parks again.
* In a burst of N shifts, phase k rises at test edges 4m + k and falls at 4m + k + 2
  (m = 0 to N - 1), counted from the first rise of phase 0. The last phase falls 4N + 1 test
  cycles after the first rise of phase 0, and a burst always starts on phase 0.

The internal scan enable ``scan_en_int`` is the retimed enable OR the generator's next state
not parked, registered on the rising edge of ``clk_test``, then again on its falling edge, and held low
while ``test_mode`` is 0. It stays high until the last phase of a burst has fallen, so the
last pair still shifts with its scan enable high. It drives the scan enables of the flops, the
test enables of the clock gates and the hold-off of the SRAM chip enables, at the top and in
every partition (the partition's ``scan_en`` port). ``scan_en_int`` and the clock-mux
selects change only on falling edges of ``clk_test``, while ``clk_test`` and every phase are
low, and no output clock of ``fxm_test_clocks`` rises on the rising edge that follows a
change of ``scan_en_int``. Every flop, clock gate and SRAM that they reach therefore has half a test cycle
(625 ps) from its last clock edge to a change, and one and a half test cycles (1,875 ps) from
a change to its next edge, whatever its clock latency:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - Order
   * - capture to shift
     - ``scan_en_int`` and the selects rise together on a falling edge. The muxes then pass
       the parked phases, so the next rising edge of ``clk_test`` is no capture edge, and
       phase 0 first rises one and a half test cycles after the change.
   * - shift to capture
     - The last phase falls and the generator parks on a rising edge. ``scan_en_int`` falls
       on the next falling edge, the selects one test cycle later, and the first capture
       edge is the rising edge half a test cycle after the selects, one and a half test
       cycles after ``scan_en_int`` fell.

Counted in rising edges of ``clk_test``, with edge S the first at which the first retiming
flop samples a new level of ``scan_en``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - ``scan_en`` rises at S
     - ``scan_en`` falls at S
   * - last capture edge
     - S + 2
     - (none)
   * - ``scan_en_int`` changes
     - half a cycle after S + 2
     - half a cycle after P, the edge at which the last phase falls and the generator parks
   * - clock selects change
     - half a cycle after S + 2
     - half a cycle after P + 1
   * - first phase 0 rise or first capture edge
     - S + 4
     - P + 2

Phase 0 rises again at S + 4 + 4m only if ``scan_en`` is still sampled high at S + 4m + 2. A
burst of exactly N shifts from a rise of ``scan_en`` sampled at S, followed by capture,
therefore needs ``scan_en`` sampled high up to S + 4N - 2 and low from S + 4N + 2 to
S + 4N + 4; its last phase falls at P = S + 4N + 5, ``scan_en_int`` falls half a cycle later,
and the first capture edge is S + 4N + 7. If ``scan_en`` is next sampled high at S_r, with
S_r at least P, the window has S_r - P + 1 capture edges, from P + 2 to S_r + 2. If it is
sampled high again before P, no capture edge comes and the next burst follows.

``scan_en`` reaches the first retiming flop through a synchronizer, so S is fixed only when
the tester changes ``scan_en`` within 600 ps after a rising edge of ``clk_test``; S is then
the next rising edge. Sign-off does
not time the path from the port to that flop: timed, the flop would be a port register 546 ps
ahead of the test clock's mean arrival at SS, against a skew limit of 62.5 ps. The path
measured 470 ps at SS on run T16's placement and 362.2 ps at SS on run M6's final layout
(``make scan-en-path``), inside the 650 ps that the window leaves. ``rst_test_n`` is
released with ``scan_en`` low, so that its release edge does not matter.

The paths from the ``scan_en_int`` register to the pins that it drives are timed in the shift
and capture modes, from the falling edge, with a multicycle of two ``clk_test`` cycles for
setup counted at the launch (one and a half test cycles) and hold against the rising edge
half a cycle before the launch. The clock bench checks that no output clock rises on the
edge that the multicycle skips.

In capture, every rising edge of ``clk_test`` while the muxes select it is a capture edge at
the partitions and at the top's core registers, and the ring-domain flops capture on
``clk_ring``. The capture edges include those during the retiming delay after ``scan_en``
rises, up to S + 2 in the table above, so the tester sets their number by the time at which
it raises ``scan_en``.

Mode changes
------------

#. Power up with all three resets asserted, ``test_mode`` 0 and ``scan_en`` 0.
#. To enter test mode, stop ``clk_core`` and ``clk_ring`` low, hold ``clk_test`` low with the
   generator parked, and raise ``test_mode``. In test mode ``clk_ring`` must be low from one
   test cycle before to two test cycles after every change of ``scan_en_int`` and of the
   clock selects, because the ring-clock muxes switch then and the ring flops' scan enables
   settle. The muxes then select ``clk_test`` for the
   partitions' ``clk`` and the top's core registers (capture).
#. To shift, raise ``scan_en`` and run ``clk_test``. After the retiming delay the muxes select
   the phases, and the burst follows the rules above.
#. To capture, lower ``scan_en`` and keep ``clk_test`` running. The generator finishes and
   parks, ``scan_en_int`` falls, the muxes return to ``clk_test``, and the following rising
   edges capture.
#. To leave test mode, park the generator with ``scan_en`` 0, stop all clocks low, lower
   ``test_mode``, and then assert ``rst_core_n`` and ``rst_ring_n``. The functional state is
   not kept across a change of ``test_mode``.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Chains
     - Level
     - Path
   * - 0 to 15
     - partition
     - ``scan_in[j]`` on the south edge to ``scan_out[j]`` on the north edge, equal within
       one flop. Each ends in a lockup latch before ``scan_out``.
   * - 0 to 15
     - top
     - ``scan_in[j]``, a top register on ``clk_shift0`` and its lockup latch, ``u_part0`` to
       ``u_part7`` in order, a top register on ``clk_shift3``, ``scan_out[j]``
   * - 16 to 23
     - top
     - The top's own registers, on ``clk_shift0``

The two top registers of chains 0 to 15 give the scan ports a launching and a capturing
register at the top. ``scan_in`` and ``scan_en`` are timed against ``clk_shift0`` and
``scan_out[15:0]`` against ``clk_shift3``. Without the last register, ``scan_out`` would leave
on the fall of ``clk_shift3`` through the whole tree and miss its 2 ns budget.

The tail registers take ``u_part7``'s chain ends from its end latches, which open on the
falling edge at the partition's internal clock arrival. The path from latch to tail
register therefore has half a cycle less that latency, in func and capture as well, where
it is timed at the core period. The tail registers' taps take five buffers of delay, about
160 ps at SS, so that they are clocked with the top's registers rather than at the
partition's pin: hung straight on pair 3's node, they came at 333.9 ps at SS against
520.8 ps for the top's registers, and ``scan_tail[14]`` missed setup by 12.5 ps in flat func
timing (run S4). The later clock costs nothing elsewhere: the latch path has half a cycle of
hold margin, and ``scan_out``, the tail registers' only load, is unconstrained in func and
capture and has a 2 ns budget in shift.

Lockup latches
--------------

A lockup latch is a ``fxm_lockup`` (DLLx1), transparent while its clock is low.

* At the end of each partition chain, on the partition's ``clk``. A crossing from phase k to
  phase k + 1 (``u_part1`` to ``u_part2``, ``u_part3`` to ``u_part4``, ``u_part5`` to
  ``u_part6``) shifts correctly because the latch holds the old bit until its clock falls at
  2.5 ns, after the capturing edge at 1.25 ns.
* At every crossing between a partition's ``clk_ring`` and ``clk`` trees, on the launching
  clock. In shift both ports carry the same phase, but through separate muxes, routes and
  trees. The scan flow groups the ring flops of each chain so that a chain crosses between
  the trees as few times as possible; the one crossing into the ring flops, at the head of
  a chain, comes from the previous chain's end latch.
* After each head register of chains 0 to 15 at the top, on ``clk_shift0``, so that
  ``u_part0`` sees its scan inputs change half a shift cycle after the edge, as every other
  partition does from the previous partition's end latch.
* At each crossing between the top's core and ring trees in chains 16 to 23, for the same
  reason as inside a partition.

Shift skew between a partition's clock ports
--------------------------------------------

In shift a partition's ``clk`` and ``clk_ring`` carry one phase, through separate muxes and
trunks at the top. The partition's shift constraints therefore name the clock on ``clk_ring``
``clk_shift_ring``, with the waveform of ``clk_shift`` on ``clk``, and take a skew of up to
100 ps between the two ports, either way, as uncertainty between the two clocks (108 ps for
hold, 127 ps for setup). Its flow repairs hold between the two trees against the same skew.
The top measures the skew at every partition in shift at each corner, from each port's
early and late arrival after the common phase register, and holds it to 100 ps
(``make check-shift-skew``). The crossings between the two trees are checked in the
partition's own shift timing against that skew, and in flat shift timing of the top with the
partitions' netlists and parasitics.

The top builds the two trees of a pair alike, so that the skew stays well inside 100 ps:

* The ring mux takes its shift phase through a replica of the pair's test mux (the same cell,
  with its select inputs tied as in shift), so that both ports see the same cells from the
  phase register. In func and capture the ring mux passes ``clk_ring``, and the replica is off
  the path.
* Each of the ten trunks, the eight pair trees and the top's two, runs up the east strip on a
  column of its own, 2 um from the next, and its repeater nets take four times the spacing on
  M5. On one shared column the trunks lay on neighbouring tracks, and the coupling between
  them made one port up to 76 ps later than the other at SS (run M6). The top's trunks take
  the same rule as the partitions', so that the balance between the top's registers and the
  partitions' pins, which the tree sets on estimated wires, holds after routing.


Reset of one clock domain
=========================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - Cleared by the reset
     - Kept
   * - core (``rst_core_n``)
     - The partitions' data path (buffer empty, interleaver, counters, running state), the
       core-side status (so STATUS reads 0) and Cm, a running BIST, the
       strobe counter, the active switch set (identity, 1.6T) and ``commit_ack``. The lanes
       send zero words until the first period after the first strobe.
     - All ring registers and the shadow set, and the core's copy of GID: the core side of
       the GID handshake is cleared by the ring reset through a synchronizer on ``clk``, not
       by the core reset, so the copy keeps its value at every point of the handshake. CM keeps the last Cm that crossed before the
       reset, until the first crossing after it loads 0 (see below). A commit whose request
       is still high across the reset completes at the first ``lane_start`` after it. A
       commit that was already loaded, with its request dropped and only the
       acknowledgement still high, is lost: the reset restores identity and 1.6T and
       PENDING clears without a reload, so the host must commit again after a core reset. A
       reset that starts after the load, while ``commit_req`` is still high, leaves the commit
       either loaded again at the first ``lane_start`` after it or lost, and PENDING clears in
       both cases. A
       client with CLIENT_EN set starts again at the first ``prefill_req`` after the lane
       runs.
   * - ring (``rst_ring_n``)
     - The ring master and nodes (a request in flight gets no response), CTRL (so every
       client stops), GID, ``commit_req`` and the ring-side copies of status and Cm. LINE_MODE and
       SELECT take their reset values only on reset edges at which ``commit_req`` is already
       low. A pending commit thus has its request cleared one ring cycle before the shadow set
       changes, and by then the core side has stopped sampling it.
     - The data path, framing, the lanes, a running BIST and the active switch set. The ring
       side fills its copies of status and Cm again from the core while the ring master holds
       ``ring_ready`` low until the fifth ``clk_ring`` edge after ``rst_ring_n`` rises, so the
       first read after the reset shows the core's state.
   * - test (``rst_test_n``)
     - The phase generator (parked, all phases low) and the retiming flops, so
       ``scan_en_int`` is low.
     - Everything else. In func a test reset has no effect on the function. In shift it ends
       the burst, and the chains' contents are lost.

CM is the ring node's copy of the mapper's Cm, and it changes only when a crossing completes.
The core side loads ``cm_last`` into ``cm_hold`` and toggles ``cm_request``. The ring side
loads ``cm_hold`` into CM when the synchronized request differs from ``cm_ack``, and copies
the request into ``cm_ack``. A crossing starts again as soon as the acknowledgement is back,
so the copy is refreshed once every round trip (at most 3 ``clk_ring`` and 3 ``clk``
cycles) and shows a frame's Cm within two round trips (under 70 ns) of the mapper's update.

Both sides of the handshake, the request and acknowledgement registers and their
synchronizers, are cleared by the ring reset alone, the core side through the ring reset's
synchronizer on ``clk``. A core reset only stops the core side from loading ``cm_last`` and
from toggling while the partition's reset is asserted, so it can neither make nor cut a toggle.
The held word changes only when the acknowledgement equals the request, and so never while the
ring side may load it. CM thus keeps the last Cm that crossed before the reset:

* During the reset CM reads that Cm. A crossing under way as the reset starts completes with
  the held word that it started with, so a Cm that the mapper took less than one round trip
  before the reset may or may not show.
* The first crossing after the release loads ``cm_last`` as the reset left it, which is 0. It
  starts once the partition's reset is released, 3 ``clk`` edges after ``rst_core_n`` rises,
  and the acknowledgement of the crossing under way is back, at most one round trip after the
  reset starts. It reaches CM within 3 ``clk_ring`` cycles more. CM thus reads 0 at most 4
  ``clk_ring`` cycles after ``rst_core_n`` rises once the reset has lasted 4 ``clk_ring``
  cycles, and at most 7 after a shorter one, the bounds of the interface description. A read
  in between returns the kept Cm or 0.
* CM then reads 0, because every frame takes Cm 0 until a ``frame_req`` finds the client
  running, and it follows the frames again from that frame on.

Because ``scan_en_int`` and the ring-clock muxes' select are held low while ``test_mode`` is
0, and the core-clock muxes then pass ``clk_core`` whatever the other select holds, the
function does not depend on the state of the test domain, and ``clk_test`` need not run in
func. Before the first shift,
``rst_test_n`` must be asserted with ``clk_test`` running, so that the generator is parked.

Latency and throughput
======================

Latency budgets
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Path
     - Bound
     - Derivation
   * - Strobe register to every marker register
     - exactly 2 cycles
     - Strobe register at cycle 0, repeater at 1, marker register at 2.
   * - Buffer read to lane output
     - 2D + 9 cycles (137 at D = 64, 73 at D = 32)
     - See below. The count gives at most 126 (D = 64) and 66 (D = 32), which leaves 11 and
       7 cycles for registers that timing closure may add.
   * - Partition lane register to top lane output
     - 4 cycles
     - The near and hold registers beside the partition, the switch register and the output
       register give 4 cycles. The hold register takes the cycle that the plan kept spare, so
       that the commit can be loaded from registered starts (see the lane switch).

The buffer latency runs from the edge that samples the bank address of a unit to the edge
that loads the last of the unit's bits into the lane register:

::

   latency = 10 + (last word of the unit - first word) + D + (read slot of its address - address)

The first term is the planned pipeline from the bank address through the read register,
mapper, gearbox, interleaver write, bank read and rotate register to the lane register. A
257-bit unit spans at most four builder words, so the second term is at most 3. A word written
at address a leaves at slot bitrev(a) of the next block, and the largest bitrev(a) - a is 49
at D = 64 (a = 7) and 21 at D = 32 (a = 3). The pipeline count of the RTL and the worst
latency that the workload run measures are kept in the run records. The workload run fails
above the bound for the chosen depth.

Throughput
----------

The target is one lane word every cycle once the first marker is out. The workload run of the
testbench (``test=workload``) carries all clients at full rate with random payload,
checks each lane word against the reference model, and prints ``FIGURE lane_gbps`` for the
slowest partition:

::

   lane_gbps = lane words x 200 bits x 1.125 GHz / cycles

Words and cycles are counted over the same cycles, from the first ``lane_start`` to the end of
the run, so that a lane that never idles prints 225.000. The sign-off goal is
``bench_lane_gbps`` of at least 225.

Memories
========

Each partition holds four fakeram7_64x256 macros, ``u_gmp_bank0``, ``u_gmp_bank1``,
``u_ilv_bank0`` and ``u_ilv_bank1``, each inside ``fxm_sram_64x256``, which makes 32 in the
block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Size
     - 33.25 x 46.8 um
   * - Pins
     - All on one long edge on M4, with read data in the lowest quarter, write data in the
       middle, and address and clock at the top. M1 to M4 are obstructed.
   * - Ports
     - Single port, no write mask
   * - Timing view
     - Typical corner only, with a read of 218 ps and setup and hold of 50 ps. Sign-off
       derates it by 10%, so a read counts 240 ps. Figures that rest on it are estimates.
   * - Power
     - 3 mW when accessed every cycle (estimate), 13 fJ a pin toggle
   * - Model
     - The kit ships none, so simulation uses the project's model in ``model/fakeram7_64x256.sv``. It
       registers read data on the rising edge when ``ce_in`` is high and ``we_in`` low,
       writes when both are high, and holds ``rd_out`` otherwise.

The chip enable is held off while ``scan_en_int`` is high, so that scan data never reaches the
array. BIST drives the banks through muxes on their inputs and compares after the functional
read registers, so each ``rd_out`` bit keeps one load.

Floorplan
=========

Partition
---------

The partition is estimated at 170 x 115 um (1.5:1). Its core of 19,550 um\ :sup:`2` holds
6,224 um\ :sup:`2` of macros (32%), so 53% utilization, counting cells and macros, leaves
4,137 um\ :sup:`2` for 26,000 cells, or 0.16 um\ :sup:`2` a cell. The trial synthesis replaced
this estimate: 3,672 um\ :sup:`2` of synthesized cells and 6,224 um\ :sup:`2` of macros at 53%
and 1.5:1 give a core of 167.022 x 111.780 um inside a 1.08 um margin (die 169.182 x 113.940
um). From west to east the partition
holds:

* the client pins, ``fxm_client_rx``, ``fxm_transcoder`` and the buffer's write side
* the GMP column, two banks stacked with their pins facing east and mirrored about their
  common edge (R180 below, MY above), so that both read ports meet at the seam
* the centre channel, with the buffer's read side, ``fxm_gmp_mapper`` and
  ``fxm_frame_builder``
* the interleaver column, placed and mirrored like the GMP column. Its write bus crosses the
  column on M5 and M6, and its read data leaves to the east.
* an east strip of at least 14 um with the bank select, the rotate register, the lane
  register, and the lane, strobe, clock and reset pins

The two macro columns take 66.5 um of the width and the east strip 14 um, which leaves
89.5 um for the west logic and the centre channel together. A column of two banks is 93.6 um
tall, which leaves 21.4 um of the height for the rows and pins at the north and south edges.
Ring and scan pins are on those edges.

Partitions route on M1 to M6. The grid has M1 and M2 rails and M5 and M6 straps with the pins
on M6, and M5 straps join the macros' M4 supply pins.

Top
---

The top is estimated at 250 x 1,030 um. The partitions stand in one column, ``u_part0`` at the
south, with channels of 10 um at most. Eight partitions and seven channels take 990 um of the
height, which leaves 40 um for the north and south pin rows. A west margin of at least 14 um
holds the client port buffers, and the east strip of about 60 um holds:

* the strobe counter at mid-height and a repeater register beside each partition
* the lane switch, with each encoder's select at its partition's height
* the lane output registers at the east edge
* the clock muxes, the test clocks and the reset synchronizers beside the clock ports at
  mid-height

The width is 14 + 170 + 60 = 244 um, with 6 um to spare. The strobe's first hop runs from
mid-height to the farthest repeater, about 450 um. Encoder e's select can take any partition
of its quad, up to three partitions (375 um) away. Each quad therefore carries 800 vertical
lane wires in the east strip, against about 2,200 tracks on M5 and M7 there before the power
straps.

The top routes on M1 to M7. M7 straps join the partitions' M6 pins to an M8 and M9 mesh, fed
from the bump array.

Changes after the freeze
------------------------

The RTL was frozen at commit 1c3f748. Each change to ``rtl/`` since then leaves every port, the
memories and the outlines as they were, and both levels were built again from it:

* 8e7fcd9, ``fxm_test_clocks``: ``scan_en_int`` and the clock selects change on the falling
  edge of ``clk_test`` (`Test protocol`_).
* 8e7fcd9, ``fxm_ring_node``: the core side of the GID handshake and the core's copy of GID
  are cleared by the ring reset alone (`Reset of one clock domain`_).
* 59e010c, ``fxm_top``: each through-chain head register leaves through a lockup latch
  (`Lockup latches`_).
* 4de0ded, ``fxm_ring_node`` and ``fxm_gmp_mapper``: CLIENT_EN and CLIENT_TYPE act on the
  core as one change, and the transcoder, Cnom and the overhead's type bit take the run type
  (`Client running state`_).
* 4de0ded, ``fxm_ring_master``: ``ring_ready`` stays low after a ring reset while the
  ring-side copies of status and Cm fill again (`Reset of one clock domain`_).
* 4de0ded and 5d15554, ``fxm_ring_node``: both sides of the CM handshake are cleared by the
  ring reset alone, and a core reset only stops the core side's loads and toggles (`Reset of
  one clock domain`_, the paragraphs on CM).

Outlines at RTL freeze
----------------------

The RTL was frozen at commit 1c3f748, the last change to ``rtl/``, which gave each partition a
reset stage of its own beside its ``rst_n`` pin. The partition's RTL did not change from the
first freeze (commit 3ef5418), whose synthesis (run F1 at commit c9b40cc) repeats the trial
synthesis exactly. The top's synthesis of the frozen RTL (run F2, the synthesis stage of T11)
gives 3,130 um\ :sup:`2`, 4 um\ :sup:`2` more than F1 for the nine stages and selects, so the
outlines below are the ones that the floorplan already uses. The change after the freeze
adds two flops to each partition, and two flops and sixteen latches to the top, so the
outlines stand; the partition built from it placed at 54% utilization (run P15).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Partition
     - Top
   * - Synthesized standard-cell area
     - 3,672 um\ :sup:`2`
     - 3,130 um\ :sup:`2`
   * - Macro area
     - 6,224 um\ :sup:`2` (four SRAMs)
     - 154,213 um\ :sup:`2` (eight partitions)
   * - Core at 53% (cells and macros)
     - 18,672 um\ :sup:`2`
     - n/a (see below)
   * - Outline
     - core 167.022 x 111.780 um, die 169.182 x 113.940 um
     - die 243.486 x 1,027.620 um

For the partition, 18,672 um\ :sup:`2` at 1.5:1 gives 167.35 x 111.57 um, which snaps to 3,093
sites of 0.054 um and 414 rows of 0.27 um. A 1.08 um margin (four rows) on every side keeps the
outer rails inside the die.

The top is not sized by its cells. Its 3,130 um\ :sup:`2` would fill 5,906 um\ :sup:`2` at 53%,
or a strip about 6 um wide beside the column. The top's area is the synthesized total less the
eight partitions at the area of the timing view that synthesis read (10,376 um\ :sup:`2` each
in F2), not at their outline area. The width is instead set by the column (169.182 um
partitions), a west port margin of 14.256 um (14 um rounded up to the 0.432 um track step) and
an east strip of 60 um that carries 800 vertical lane wires a quad. The height is set by eight
partitions at a pitch of 123.12 um, the largest multiple of the 2.16 um track step that leaves
a channel of at most 10 um (so seven channels of 9.18 um), and by the north and south pin rows.
The top's cells then take about 3% of the 96,000 um\ :sup:`2` outside the partitions.

Power and IR drop
=================

Budget split
------------

The limit is a static drop of 3% per rail at 1.25 times each mode's power. The drops of the two
levels add, so the partition gets 0.5% and the top 2.5%. Sign-off measures at the workload's own
power, and static drop scales with current, so its limits are the shares divided by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Share at 1.25 times power
     - Limit at the workload's power
   * - partition (M6 pins to cells)
     - 0.5%
     - 0.4%
   * - top (bumps to partition pins and top cells)
     - 2.5%
     - 2.0%
   * - block
     - 3.0%
     - 2.4%

Loads
-----

The functional load is all eight clients at full rate, Ethernet, with random payload, in 1.6T
mode (``test=workload``). The shift load is all 24 chains shifting random data on all four
phases. ODU clients and BIST are estimated too, and the worst case is kept for each mode, in
the way that *Efficient Checking of Power Delivery Integrity for Power Gating* (section 2.4)
picks the worst of a few operating configurations rather than checking all of them.

Switching power sits mostly in clock and local nets (*Interconnect-Power Dissipation in a
Microprocessor*, section Power Breakdown by Net Types). In shift all flops are clocked and
toggle, so shift current concentrates in the flop-dense pipelines (the transcoder, the
builder and the lane path), whereas functional current concentrates at the SRAMs and the
interleaver. The grid is checked against both maps.

Estimate
--------

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Part of a partition's func power
     - mW
     - Basis
   * - SRAM clock energy
     - 12
     - 4 banks at 3 mW
   * - SRAM data, address and enable pins
     - 3
     - about 190 toggles a cycle (buffer writes and interleaver writes, half the bits
       toggling) at 13 fJ
   * - Logic
     - 13 to 14
     - 26,000 cells
   * - Partition
     - 28 to 29
     - 1.45 W/mm\ :sup:`2` over the partition, 1.8 at 1.25 times

The figures are estimates until the power check of the final netlist replaces them.

Bumps
-----

VDD and VSS bumps alternate on a 50 um grid over the whole block, so each rail has one bump per
5,000 um\ :sup:`2`, about 50 per rail over the top. At 1.8 W/mm\ :sup:`2` a VDD bump feeds
9 mW. The ASAP7 notes in the sign-off documentation (closing) give 1.3% at 1.6 W/mm\ :sup:`2`
for a mesh up to M9 with each rail's bumps 50 um apart and each bump modelled as points on the
straps under its pad. The bumps of one rail are 71 um apart, which doubles the area that each
one feeds, and the density is 1.8 W/mm\ :sup:`2`, so a sparse mesh gives about 3% for the top
alone, above its 2.5% share. The M8 and M9 straps are therefore sized for the drop rather than
taken from the stock grid. Each bump is modelled as source points on the M9 straps under its
pad. A grid-only IR run of the top with the estimated currents comes before the floorplan is
frozen, and its figure goes in the run records.

Timing budgets
==============

Sign-off is at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. Uncertainty is 27 ps for
setup and 8 ps for hold. Cells with SLVT may make up at most 32% of the cells, and LVT is
unrestricted.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget
   * - ``clk_core`` register to register
     - 888.9 ps. After the uncertainty, the 5% derate and the register's clock-to-output and
       setup, about 700 ps remain for logic and wire.
   * - Interleaver read to rotate register
     - 240 ps of derated bank read, which leaves about 460 ps for the bank select, the
       20-position symbol rotate and the wire across the 200-bit word
   * - GMP fill level, sigma-delta accumulator
     - One-cycle recurrences
   * - Strobe register to repeater
     - One cycle over about 450 um in the top's east strip
   * - Top register beside a partition to switch register
     - One cycle over up to 375 um within a quad
   * - Shift, phase k to phase k + 1
     - Capture 1.25 ns after launch, and the lockup latch holds the old bit until 2.5 ns
   * - Into a two-flop synchronizer between ``clk_core`` (``clk_test`` in capture) and
       ``clk_ring``
     - One period of the faster clock, from the launching register to the first stage, with
       no hold relation
   * - Ring reset to the core side of the GID handshake
     - The ring budget of 5,000 ps to a partition's ``ring_rst_n`` and one core period from
       there to the synchronizer, bounded at the top as their sum from the ring reset
       synchronizer
   * - ``scan_en_int`` to the ring flops and ring-clock muxes in capture
     - Two test cycles from the falling edge that launches it, the time for which
       ``clk_ring`` is held low after a change (`Mode changes`_)
   * - Ports
     - As given in the interface description

The known hard paths are the interleaver read with the bank select and rotate, the GMP
recurrences, the strobe's first hop to the far partitions, and the lane bits that cross the
top's east strip. In shift, the four phases meet at lockup points on flops that must also
close functional hold.
