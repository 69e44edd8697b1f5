========================
Chachalaca-FXM interface
========================

Chip integration instantiates ``fxm_top``, which holds eight copies of the hardened
``fxm_partition``. Both levels are described here at their ports and registers. A port is
synchronous to the clock given in its table, and its budget is the external delay at that
level's port in the modes given. At the top, port drivers are BUFx2_ASAP7_75t_R and loads are
10 fF. The partition budgets are the first split of the top's budgets and are held by the
partition's own constraints. Sections of the specification are named in italics.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 12 14 12 22

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     - east, mid-height
     -
     -
     - Core clock, 1.125 GHz
   * - ``clk_test``
     - in
     - 1
     - east, mid-height
     -
     -
     - Test clock, 800 MHz
   * - ``clk_ring``
     - in
     - 1
     - east, mid-height
     -
     -
     - Ring clock, 100 MHz
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_test_n``
     - in
     - 1 each
     - east, mid-height
     - asynchronous
     -
     - Reset of each domain, active low
   * - ``cli0_data`` to ``cli7_data``
     - in
     - 8 x 264
     - west, beside each partition
     - ``clk_core``
     - input 360 ps
     - Client data of partition n
   * - ``cli0_valid`` to ``cli7_valid``
     - in
     - 8 x 1
     - west
     - ``clk_core``
     - input 360 ps
     - Client data valid
   * - ``cli0_ready`` to ``cli7_ready``
     - out
     - 8 x 1
     - west
     - ``clk_core``
     - output 360 ps
     - Client running, registered
   * - ``lane0_data`` to ``lane7_data``
     - out
     - 8 x 200
     - east, beside each encoder's partition
     - ``clk_core``
     - output 400 ps
     - Lane word of encoder e
   * - ``lane0_start`` to ``lane7_start``
     - out
     - 8 x 1
     - east
     - ``clk_core``
     - output 400 ps
     - First word of an interleaver period
   * - ``lane_mode``
     - out
     - 2
     - east
     - ``clk_core``
     - output 400 ps
     - Active line mode
   * - ``ring_req``, ``ring_write``
     - in
     - 1 each
     - north
     - ``clk_ring``
     - input 5 ns
     - Host request and its direction (1 write)
   * - ``ring_addr``
     - in
     - 12
     - north
     - ``clk_ring``
     - input 5 ns
     - Node in bits 11:8, register word address in bits 7:0
   * - ``ring_wdata``
     - in
     - 32
     - north
     - ``clk_ring``
     - input 5 ns
     - Write data
   * - ``ring_ready``
     - out
     - 1
     - north
     - ``clk_ring``
     - output 5 ns
     - Request can be taken, low in ring reset
   * - ``ring_resp``, ``ring_err``
     - out
     - 1 each
     - north
     - ``clk_ring``
     - output 5 ns
     - Response pulse and its error flag
   * - ``ring_rdata``
     - out
     - 32
     - north
     - ``clk_ring``
     - output 5 ns
     - Read data, 0 for writes
   * - ``scan_in``
     - in
     - 24
     - south
     - ``clk_shift0``
     - input 2 ns
     - Scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk_shift0``
     - input 2 ns
     - Scan enable, retimed on ``clk_test``
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     -
     - Test mode
   * - ``scan_out``
     - out
     - 24
     - north
     - ``clk_shift3`` (15:0), ``clk_shift0`` (23:16)
     - output 2 ns
     - Scan chain outputs

Client, lane and ring budgets apply in func and capture, and scan budgets in shift. The hold
budget of every input is 0.

Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 10 14 24

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - east, mid-height
     -
     -
     - ``clk_core``, ``clk_test`` or the pair's ``clk_shift`` by mode
   * - ``clk_ring``
     - in
     - 1
     - east, mid-height
     -
     -
     - ``clk_ring``, or the same shift phase as ``clk`` in shift
   * - ``rst_n``
     - in
     - 1
     - east, mid-height
     - ``clk``
     -
     - Core reset, synchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - east, mid-height
     - ``clk_ring``
     -
     - Ring reset, synchronous, active low
   * - ``cli_data``
     - in
     - 264
     - west
     - ``clk``
     - input 400 ps
     - Client data
   * - ``cli_valid``
     - in
     - 1
     - west
     - ``clk``
     - input 460 ps
     - Client data valid
   * - ``cli_ready``
     - out
     - 1
     - west
     - ``clk``
     - output 400 ps
     - Client running, registered
   * - ``lane_data``
     - out
     - 200
     - east
     - ``clk``
     - output 400 ps
     - Lane word
   * - ``lane_start``
     - out
     - 1
     - east
     - ``clk``
     - output 400 ps
     - First word of an interleaver period
   * - ``mf_strobe``
     - in
     - 1
     - east
     - ``clk``
     - input 200 ps
     - Strobe from the top's repeater register
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``
     - in
     - 1 each
     - south
     - ``clk_ring``
     - input 5 ns
     - Ring message from the previous node
   * - ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 4, 8, 32
     - south
     - ``clk_ring``
     - input 5 ns
     - Hop count, register word address, data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``, ``ring_out_node``,
       ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 1, 4, 8, 32
     - north
     - ``clk_ring``
     - output 5 ns
     - Ring message to the next node, registered
   * - ``scan_in``
     - in
     - 16
     - south
     - ``clk_shift``
     - input 2 ns
     - Scan chain inputs; ``scan_in[8]``, which heads the chain of the ring flops, counts
       from ``clk_shift_ring``
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk_shift``
     - input 3.825 ns (shift); 700 ps after the falling edge (capture). Both leave 1,175 ps
       from the pin to the flops.
     - The top's ``scan_en_int``
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     -
     - Test mode, kept for the scan flow
   * - ``scan_out``
     - out
     - 16
     - north
     - ``clk_shift``
     - output 2 ns
     - Scan chain outputs

In the RTL, ``scan_in`` and ``test_mode`` of the partition are not used and ``scan_out`` is 0.
The chains exist in the netlist after scan insertion. At the top, ``scan_out`` bits that no RTL
register drives are 0 in the RTL.

Port behaviour
==============

Client port
-----------

A unit is transferred on a ``clk_core`` edge at which ``cliN_valid`` and ``cliN_ready`` are
both high. ``cliN_ready`` is a register, gated by the partition's reset, that is high only while the
client is running (specification, *Client running state*). The gate makes it fall as soon as
the reset reaches the partition, so no edge in reset can take a unit. It is not a per-cycle back pressure, and the client
must keep to the burst bound (specification, *GMP buffer and client bursts*). The bit layout of
``cliN_data`` for each client type is given in the specification, *Client transcoding*.

Lane port
---------

``laneE_data`` carries the lane word of the partition that encoder E's active select names,
four cycles after that partition's lane register. Symbol position p is in bits 10p + 9 to
10p. The symbol and gap at each position are given by the lane-output map of the
specification (*Lane word and interleaver*). ``laneE_start`` marks output word 0 of each
interleaver period, and all running lanes mark the same cycle. A lane that is not running
carries zero words with ``laneE_start`` low. ``lane_mode`` gives the active line mode (0 for
1.6T, 1 for two 800G, 2 for four 400G) and changes together with the first word that leaves
through a newly loaded switch set.

Ring host port
--------------

#. A request is taken on a ``clk_ring`` edge at which ``ring_req`` and ``ring_ready`` are
   high. ``ring_write``, ``ring_addr`` and ``ring_wdata`` are sampled on that edge, and
   ``ring_wdata`` is ignored for reads.
#. ``ring_ready`` is low from the next cycle until the response.
#. ``ring_resp`` is high for one cycle, with ``ring_rdata`` and ``ring_err`` valid in that
   cycle. ``ring_rdata`` is the read data, or 0 for a write or an error.
#. ``ring_ready`` rises on the edge after ``ring_resp``, so the next request can be taken one
   cycle after the response.

``ring_err`` is 1 for nodes 9 to 15 and for a write that the top refuses while a commit is
pending. An undefined register address of a partition or of the top reads 0, ignores writes
and gives no error. The ring protocol itself is given in the specification, *Ring and
registers*.

Partition ring ports
--------------------

A partition registers the ring on ``clk_ring`` and forwards each message one cycle later on
its ``ring_out`` ports, acting on it when its node field is 0. ``ring_out_valid`` is 0 while
``ring_rst_n`` is asserted.

Scan ports
----------

``scan_in`` is timed against ``clk_shift0`` at the top. ``scan_en`` is sampled by two
retiming flops on ``clk_test``, so the tester places its changes in ``clk_test`` cycles: with
S the first rising edge of ``clk_test`` that samples a new level, the last capture edge is
S + 2 and the first phase 0 edge S + 4 after a rise, and a burst of exactly N shifts needs
``scan_en`` sampled high up to S + 4N - 2 and low at S + 4N + 2, after which the first
capture edge is S + 4N + 7 (specification, *Test protocol*). ``scan_out[15:0]`` leave the top
registers on ``clk_shift3`` and ``scan_out[23:16]`` the top's own chains on ``clk_shift0``.
``test_mode`` changes only as the test protocol of the specification allows (*Test protocol*,
*Mode changes*), and ``clk_ring`` is held low from one test cycle before to two test cycles
after every change of the internal scan enable and of the clock selects.

Registers
=========

All registers are 32 bits wide. Bits that the tables do not name read 0 and ignore writes.
Writable fields are reset by ``ring_rst_n`` as the tables give. Read-only fields show the
core's state through the ring node's crossing.

Partition registers (nodes 0 to 7)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 18 8 8 36

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0x00
     - CTRL
     - 0
     - CLIENT_EN
     - rw
     - 0
     - The client may run. Acted on at the next ``prefill_req`` (rise) or at once (fall).
   * -
     -
     - 1
     - CLIENT_TYPE
     - rw
     - 0
     - 0 for Ethernet, 1 for ODU. Changed only while CLIENT_EN and CLIENT_RUN are 0, or in
       the write that clears CLIENT_EN.
   * - 0x01
     - BIST
     - 0
     - START
     - w
     - 0
     - Writing 1 starts BIST. Reads 0.
   * - 0x02
     - STATUS
     - 0
     - BIST_BUSY
     - r
     - 0
     - From an accepted start until one cycle after BIST_DONE is set
   * -
     -
     - 1
     - BIST_DONE
     - r
     - 0
     - Set at the end of a BIST. Cleared by an accepted start.
   * -
     -
     - 2
     - BIST_FAIL
     - r
     - 0
     - A compare failed in the latest BIST. Cleared by an accepted start.
   * -
     -
     - 3
     - BIST_REFUSED
     - r
     - 0
     - Set by a refused start. Cleared by an accepted start.
   * -
     -
     - 4
     - OVERFLOW
     - r
     - 0
     - A unit was dropped at a fill of 128. Cleared when the client starts running.
   * -
     -
     - 5
     - UNDERFLOW
     - r
     - 0
     - A data slot found fewer than two units while the client was running. Cleared when the
       client starts running.
   * -
     -
     - 6
     - LANE_RUN
     - r
     - 0
     - The lane carries framed words, from the ``lane_start`` of its first period after a
       core reset or after BIST
   * -
     -
     - 7
     - CLIENT_RUN
     - r
     - 0
     - The client is running (``cli_ready`` high)
   * -
     -
     - 11:8
     - BIST_FAIL_BANKS
     - r
     - 0
     - Failing banks, bit 8 for ``u_gmp_bank0``, 9 for ``u_gmp_bank1``, 10 for
       ``u_ilv_bank0`` and 11 for ``u_ilv_bank1``. Cleared by an accepted start.
   * - 0x03
     - GID
     - 31:0
     - GID
     - rw
     - 0
     - Carried in the overhead multiframe. Changed only while CLIENT_EN and CLIENT_RUN are 0.
   * - 0x04
     - CM
     - 11:0
     - CM
     - r
     - 0
     - Cm of the latest frame, as last crossed from the core. Kept through a core reset.

A core reset clears all STATUS fields. CM keeps the last Cm that crossed before a core reset
until the first crossing after the release loads 0 (see *Reset of one domain and the first
access after it*). The STATUS bits cross to ``clk_ring`` one by one, and CM as one word.
BIST_DONE is set 64 core cycles after the last compare, so a read that sees BIST_DONE at 1
also sees the final BIST_FAIL and BIST_FAIL_BANKS.

Top registers (node 8)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 18 8 10 34

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0x00
     - LINE_MODE
     - 1:0
     - LINE_MODE
     - rw
     - 0
     - 0 for 1.6T, 1 for two 800G, 2 for four 400G. Value 3 is reserved, reads back as
       written and is loaded as 0.
   * - 0x01
     - SELECT
     - 15:0
     - SELECT
     - rw
     - 0xE4E4
     - Bits 2e + 1 to 2e select the partition of encoder e within its quad (partition
       4 floor(e/4) + select). The reset value is the identity.
   * - 0x02
     - COMMIT
     - 0
     - COMMIT (write), PENDING (read)
     - rw
     - 0
     - Writing 1 commits LINE_MODE and SELECT to the lane switch. Reads 1 while the commit is
       pending.

LINE_MODE and SELECT are the shadow set. The active set is loaded from them by the commit
handshake of the specification (*Lane switch*).

Requests on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Resource
     - Requests
     - Outcome
   * - Buffer bank
     - Client write and pair read in the same cycle
     - The read goes first. The write waits in the skid and is written in the next cycle,
       together with the next unit into the other bank. A unit in the skid counts in the fill,
       and because pair reads are at least two cycles apart it is written before the next
       pair read.
   * - Buffer
     - Unit accepted at a fill of 128
     - The unit is dropped and OVERFLOW is set.
   * - Buffer
     - Data slot with fewer than two units in the buffer
     - Both instances send a zero unit and no unit is consumed. UNDERFLOW is set if the client
       is running.
   * - Interleaver bank
     - Block write and block read
     - They are always in different banks, so they never meet.
   * - Banks
     - BIST start and client traffic
     - A start is accepted only while CLIENT_EN is 0 and CLIENT_RUN is 0, and is refused with
       BIST_REFUSED otherwise. While BIST runs it owns the four banks, ``cli_ready`` is low
       and the lane sends zero words.
   * - BIST
     - Start while BIST_BUSY is 1
     - Refused with BIST_REFUSED. The running BIST completes.
   * - Client
     - CLIENT_EN set during BIST or before the lane rejoins
     - Kept. The client starts at the first ``prefill_req`` after the lane has rejoined.
   * - Client
     - CLIENT_EN set against the GMP period
     - A rise that the core sees at or before a ``prefill_req`` edge starts the client there.
       A later rise waits for the next frame's ``prefill_req``. After a stop, the client
       starts again only after a ``frame_req`` at which it was not running.
   * - Client
     - CLIENT_EN written to 0 and a BIST start written next
     - The writes reach the core in order, because a ring write takes longer than a
       synchronizer, so the start is accepted.
   * - Lane switch
     - Write to LINE_MODE, SELECT or COMMIT while PENDING is 1
     - Refused, with ``ring_err`` 1 and nothing changed. Reads are served and return the
       shadow set.
   * - Lane switch
     - Commit reaching the core near a ``lane_start``
     - The whole set is loaded on the first ``lane_start`` edge at which the synchronized
       request is high, which is this period or the next. A mixture of sets is never loaded.
   * - Frame counters
     - Strobe and count in the same cycle
     - The reload wins. While the partitions agree, the reloaded value equals the counted one.
   * - Host port
     - Request while a request is outstanding
     - Not taken, because ``ring_ready`` is low.
   * - STATUS, CM
     - Read while the core changes the value
     - Order free. Each STATUS bit returns its value before or after the change, and CM
       returns the whole Cm from before or after it.
   * - GID, CLIENT_TYPE
     - Write while the client runs (not allowed)
     - The new value applies from a frame that is not specified, and the overhead
       multiframe in progress may carry bytes of both values.
   * - BIST
     - Start written while the core domain is in reset
     - Either carried out after the reset or dropped, and BIST_BUSY and BIST_DONE show which.
       A core reset does not start BIST by itself.
   * - BIST
     - Start written as a ring reset starts
     - Either carried out or dropped, and BIST_BUSY and BIST_DONE show which.

Reset of one domain and the first access after it
=================================================

What each reset clears is given in the specification (*Reset of one clock domain*). At the
ports:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Ports during the reset
     - First access after it ends
   * - ``rst_core_n``
     - ``cliN_ready`` low, ``laneN_start`` low and ``lane_mode`` 0. ``laneN_data`` is zero
       after the fifth ``clk_core`` edge of the reset, because the partition's lane register
       clears and the top's four lane registers are not reset. The host port works normally.
       STATUS reads 0 and CM the last Cm that crossed before the reset.
     - ``cliN_valid`` from the first cycle after ``rst_core_n`` rises is not taken.
       ``cliN_ready`` rises one edge after the first ``prefill_req`` at which the client can
       start, which comes after the lane runs. The first strobe comes at most 8 cycles after
       the synchronized reset is released, and the lanes start with its period. CM reads
       the kept Cm or 0 until 4 ``clk_ring`` cycles after ``rst_core_n`` rises (7 after a reset
       shorter than 4 ``clk_ring`` cycles), and 0 from
       then until the Cm of the first frame that finds the client running has crossed.
   * - ``rst_ring_n``
     - ``ring_ready`` low from the assertion, and ``ring_resp`` low from the first
       ``clk_ring`` edge of the reset. A request in flight gets no response. All clients stop,
       because CTRL is cleared. The lanes keep running.
     - ``ring_ready`` rises on the fifth ``clk_ring`` edge after ``rst_ring_n`` rises, or the
       fourth after the edge that the rise meets. A request held from the first cycle after
       the rise is taken on the next edge and served normally.
   * - ``rst_test_n``
     - No effect at the functional ports. In shift the burst ends.
     - ``scan_en`` high from the first cycle after the reset starts a burst on phase 0 after
       the retiming delay.
