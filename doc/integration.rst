=====================================
Chachalaca-FXM chip integration notes
=====================================

``fxm_top`` sits between the eight client PCS blocks on its west edge and the eight FEC
encoders on its east edge. It is a hard block of 243.486 x 1,027.620 um (250,211
um\ :sup:`2`) with eight hardened ``fxm_partition`` instances in one column, ``u_part0`` at
the south, 14.256 um from the west edge at a pitch of 123.12 um (channels of 9.18 um), fed with
power from the chip's bump array. Its ports and registers are given in the interface description, and the
sections named below are those of the specification unless another document is named.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 54 16

   * - Port
     - Frequency
     - Source and use
     - Modes
   * - ``clk_core``
     - 1.125 GHz
     - The 144 GS/s sample clock divided by 128. It clocks the client ports, the lanes, the
       strobe and the partitions' data path.
     - func
   * - ``clk_ring``
     - 100 MHz
     - The host's register clock, for the ring host port, the ring and its registers
     - func, capture
   * - ``clk_test``
     - 800 MHz
     - From the tester, 50% duty. It captures in test mode, and the block divides it into the
       four 200 MHz shift phases. It is held low in functional operation.
     - shift, capture

The three clocks are asynchronous to each other, and every crossing between them inside the
block is synchronized (*Ring and registers*, *Lane switch*). The shift phases
``clk_shift0`` to ``clk_shift3`` are derived inside the block, phase k rising k test cycles
after phase 0. Sign-off allows 27 ps of setup and 8 ps of hold uncertainty on every clock,
with 5% on-chip variation (*Timing budgets*). The clients and the encoders must be synchronous
to ``clk_core`` at the ports, within the port budgets below.

The top has a timing view for each mode (*Hand-off views*). The functional view carries the
insertion delay of ``clk_core`` and ``clk_ring``, and the capture view that of ``clk_test`` and
``clk_ring``, from which the chip balances its own trees. The shift phases are generated inside
the block and have no port, so the shift view hangs their arcs on ``clk_test``, each counted
from the test clock edge on which its phase changes, and carries no insertion delay. The chip's
shift constraints must therefore define ``clk_shift0`` to ``clk_shift3`` on the block's
``clk_test`` pin, as clocks generated from ``clk_test`` with edges 1, 5 and 9 for phase 0 and
two test edges later for each further phase, and time each port against its own phase alone,
as given in the table of port budgets.

Resets
======

``rst_core_n``, ``rst_ring_n`` and ``rst_test_n`` are asynchronous and active low. Each is
taken into a synchronizer on its clock, which asserts at once and releases on the second edge.
The registers behind them reset synchronously, so each clock must run while its reset is
asserted. The shortest core reset that the bench exercises at ``rst_core_n`` is 20 cycles
(run B2). The CM crossing of one ring node is tested alone under partition resets of every
length from 1 to 40 ``clk`` edges (``make test-cm-node``).

At power-up:

#. Assert all three resets, with ``test_mode``, ``scan_en`` and ``scan_in`` at 0.
#. Run ``clk_core`` and ``clk_ring``. ``clk_test`` may stay low.
#. Release ``rst_ring_n`` and ``rst_core_n`` in either order. The core reset passes one more
   stage beside each partition, which releases the partitions 3 ``clk_core`` edges after
   ``rst_core_n`` rises. The first strobe follows within 8 cycles, and the lanes start with its
   period.
#. Configure the block over the ring host port (see below).

Each domain may be reset alone (*Reset of one clock domain*, and the interface description,
*Reset of one domain and the first access after it*):

- A core reset stops the lanes until the first period after the reset and keeps the ring
  registers, GID included. It restores the active switch set to the identity in 1.6T, so a
  host that uses another setting commits it again. A client whose CLIENT_EN is set starts
  again at the first ``prefill_req`` after its lane runs.
- A ring reset clears CTRL, GID, the shadow switch set and the ring's state, so every client
  stops, and the host writes CTRL and GID again. The lanes and the active switch set are left
  as they are.
- A test reset has no effect in functional operation.

Before the first shift, ``rst_test_n`` is asserted with ``clk_test`` running, and after test
mode ``rst_core_n`` and ``rst_ring_n`` are asserted before functional use. The sequences are in
*Chachalaca-FXM scan test* (*Modes and mode changes*).

Port budgets
============

A budget is the external delay at the top's port, counted for setup from the mean arrival of
its clock at the top's registers. The hold budget of every input and output is 0. The budgets
assume a BUFx2_ASAP7_75t_R driver on every input and a 10 fF load on every output. The table
gives them by mode, from the top's constraints of each mode.

.. list-table::
   :header-rows: 1
   :widths: 30 6 20 20 24

   * - Ports
     - Dir
     - func
     - capture
     - shift
   * - ``cli0_data`` to ``cli7_data``, ``cli0_valid`` to ``cli7_valid``
     - in
     - 360 ps, ``clk_core``
     - 360 ps, ``clk_test``
     - held at 0
   * - ``cli0_ready`` to ``cli7_ready``
     - out
     - 360 ps, ``clk_core``
     - 360 ps, ``clk_test``
     - 2 ns, ``clk_shift`` k of the partition's pair
   * - ``lane0_data`` to ``lane7_data``, ``lane0_start`` to ``lane7_start``, ``lane_mode``
     - out
     - 400 ps, ``clk_core``
     - 400 ps, ``clk_test``
     - 2 ns, ``clk_shift0``
   * - ``ring_req``, ``ring_write``, ``ring_addr``, ``ring_wdata``
     - in
     - 5 ns, ``clk_ring``
     - 5 ns, ``clk_ring``
     - held at 0
   * - ``ring_ready``, ``ring_resp``, ``ring_rdata``, ``ring_err``
     - out
     - 5 ns, ``clk_ring``
     - 5 ns, ``clk_ring``
     - 2 ns, ``clk_shift0``
   * - ``scan_in[23:0]``
     - in
     - tied to 0
     - held at 0
     - 2 ns, ``clk_shift0``
   * - ``scan_out[15:0]``
     - out
     - not timed
     - not timed
     - 2 ns, ``clk_shift3``
   * - ``scan_out[23:16]``
     - out
     - not timed
     - not timed
     - 2 ns, ``clk_shift0``
   * - ``scan_en``
     - in
     - 0
     - 0, raised to start a burst
     - 1
   * - ``test_mode``
     - in
     - 0
     - 1
     - 1
   * - ``clk_core``, ``clk_ring``, ``clk_test``
     - in
     - ``clk_test`` low
     - ``clk_core`` low
     - ``clk_core`` and ``clk_ring`` low

``scan_en`` reaches only retiming flops on ``clk_test``, and its change points are counted in
``clk_test`` cycles (*Chachalaca-FXM scan test*, *Scan enable*). The resets are asynchronous and
have no budget. The partitions' own budgets are the first split of these and are given in the
interface description.

Pins
====

Every top pin is on the die edge, level with the partition pin or the logic that it meets. Pins
on the east and west edges are on M4 (0.192 x 0.024 um), and pins on the north and south edges
on M5 (0.024 x 0.192 um).

.. list-table::
   :header-rows: 1
   :widths: 42 10 8 40

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``cliN_data``, ``cliN_valid``, ``cliN_ready``
     - west
     - M4
     - level with the client pins of ``u_partN``
   * - ``laneN_data``, ``laneN_start``
     - east
     - M4
     - level with the lane pins of ``u_partN``, which feeds encoder N under the identity select
   * - ``clk_core``, ``clk_test``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``rst_test_n``, ``lane_mode``
     - east
     - M4
     - in the channel at mid-height, between ``u_part3`` and ``u_part4``
   * - ``ring_req``, ``ring_write``, ``ring_addr``, ``ring_wdata``, ``ring_ready``,
       ``ring_resp``, ``ring_rdata``, ``ring_err``
     - north
     - M5
     - above ``u_part7``, west of ``scan_out[15:0]``
   * - ``scan_in[15:0]``
     - south
     - M5
     - below the scan inputs of ``u_part0``
   * - ``scan_out[15:0]``
     - north
     - M5
     - above the scan outputs of ``u_part7``
   * - ``scan_in[23:16]``, ``scan_en``, ``test_mode``
     - south
     - M5
     - over the east strip
   * - ``scan_out[23:16]``
     - north
     - M5
     - over the east strip

The top routes signals on M1 to M7, with M7 crossing the partitions, and uses M8 and M9 for its
supply mesh. The partitions route on M1 to M6, with signal pins on M4 (east and west) and M5
(north and south) and supply pins on M6.

Power, bumps and grid
=====================

The block assumes a bump array over its whole area on a 50 um grid, with VDD and VSS bumps
alternating, so that each rail has one bump per 5,000 um\ :sup:`2`. Over the die this is an
array of 5 x 21 bumps with 16 um pads (run T1). The grid from the bumps down is:

- M8 and M9 straps of 2.0 um at a 10 um pitch, each bump landing as pins on the M9 straps of its
  own net under its pad. The width was chosen by the grid-only drop run T1, in which 0.5 um
  straps missed the top's share on VSS.
- M7 straps of 0.544 um at a 10.8 um pitch over the whole die, which land on the partitions' M6
  supply pins.
- In the partitions, M1 and M2 rails, M5 straps joined to the SRAMs' M4 supply pins, M6 straps
  with the pins, and straps at every rail end beside the banks (run P11).

The limit is a static drop of 3% per rail at 1.25 times each mode's power, measured from the
bumps down. The drop in the package and in the chip's supply above the bumps is not included.
The two levels' drops add, and each has its share (*Power and IR drop*):

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 24 22

   * - Level
     - Share at 1.25 times power
     - Limit at the workload's power
     - Measured
     - After the changes after the freeze
   * - partition (M6 pins to cells)
     - 0.5%
     - 0.4%
     - 0.20% VDD, 0.34% VSS in func (run P13, equal in M3)
     - 0.20% VDD, 0.24% VSS in func, 0.20% and 0.21% with BIST running, 0.04% and 0.05% in shift (run P15)
   * - top (bumps to partition pins and top cells)
     - 2.5%
     - 2.0%
     - 0.87% VDD, 1.06% VSS in func (run M3)
     - 0.84% VDD, 1.09% VSS in func, 0.19% and 0.22% in shift (run M9)
   * - block, both levels at 1.25 times power
     - 3.0%
     -
     - func 1.34% VDD, 1.74% VSS, shift 0.37% VDD, 0.50% VSS (run M3)
     - func 1.29% VDD, 1.68% VSS, shift 0.29% VDD, 0.33% VSS (run M9)

Each partition draws 34.74 mW in func with ODU clients, 30.55 mW in BIST and 8.43 mW in
shift, and the top's own logic 49.14 mW in func and 9.97 mW in shift (run M9, at SS). The block thus draws
about 327 mW in func, computed from these figures. The SRAMs have a typical-only power view, so
every figure rests on an estimate of their power.

Ring host port
==============

The host port is a request and response handshake on ``clk_ring`` with one request outstanding
(interface description, *Ring host port*). The address carries the node in bits 11:8 (0 to 7
for ``u_part0`` to ``u_part7``, 8 for the top) and the register in bits 7:0. The register map
with its bits, reset values and access rules is in the interface description (*Registers*). A
typical bring-up is:

#. Write LINE_MODE and SELECT of node 8 if the identity in 1.6T is not wanted, write 1 to
   COMMIT, and poll COMMIT until PENDING reads 0.
#. For each partition, write GID, write CTRL with CLIENT_TYPE and CLIENT_EN 0, then write CTRL
   again with CLIENT_EN 1.
#. Poll STATUS until CLIENT_RUN is 1. ``cliN_ready`` is then high.

A commit takes effect on the first word of an interleaver period, so PENDING can stay high for
up to one period (31 us). Writes to node 8 are refused with ``ring_err`` while PENDING is 1.

Clients
=======

Each client sends while ``cliN_ready`` is high, at its nominal rate and within the burst bound
(*GMP buffer and client bursts*). ``cliN_ready`` is not a per-cycle back pressure. It rises
when the client starts running and falls only when the client is disabled (a ring reset
disables it too) or in a core reset. Ethernet clients deliver four 66-bit blocks
per transfer and ODU clients a 256-bit word (*Client transcoding*).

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

Scan and BIST
=============

In functional operation ``test_mode``, ``scan_en`` and ``scan_in[23:0]`` are held at 0 and
``clk_test`` is held low, as the functional constraints assume. ``rst_test_n`` reaches only the
stopped test domain then and may stay asserted. ``scan_out[23:0]`` carry no data.

For test, the chip brings ``clk_test``, ``test_mode``, ``scan_en``, ``rst_test_n``, the 24 scan
inputs and outputs, and the functional clocks and resets under the tester's control. The block
shifts 24 chains at the top, of which chains 0 to 15 run through all eight partitions in order
and chains 16 to 23 hold the top's own registers. The shift runs at 200 MHz on four phases a
quarter period apart, and modes change only with the clocks stopped low and the phase
generator parked, because the block's clock muxes are not glitch-free. The protocol, the chains
and a cycle-by-cycle example are in *Chachalaca-FXM scan test*.

The SRAMs are tested by a march BIST in each partition, run from the ring host port in
functional operation while the clients are stopped. There is no broadcast, so the host starts
each partition with a ring write of its own and polls its STATUS. All eight take about 5 us,
computed from the RTL, and each lane rejoins at the next interleaver period start. The march,
the registers and the run time are in *Chachalaca-FXM memory BIST*.

Cells added at the top
======================

Synthesis gives the top's own logic 18,940 cells (run T1). The flow adds the cells below, each
for its cause. The last column gives the latest record of each count.

.. list-table::
   :header-rows: 1
   :widths: 30 16 20 34

   * - Cause
     - Stage
     - Release run M6
     - Before the changes after the freeze
   * - Port buffers, one on every signal port except ``clk_core`` and ``clk_ring``
     - placement
     - 2,168 input and 1,669 output buffers, 27 on the ports that buffer_ports passes over
     - 2,168 and 1,669 (run T2)
   * - Scan-enable tree
     - placement
     - 288
     - 276 BUFx4 under 12 BUFx12 (run T3)
   * - Electrical repair
     - clock tree, global route, ECO
     - 4,960
     - 4,966 at the tree, 235 at global route (run T11)
   * - Hold buffers, func
     - clock tree, ECO
     - at least 10,795 inserted, 6,401 of them at the tree
     - 1,888 at the tree (run T11), 3,105 in the ECO (run T13)
   * - Hold buffers, shift
     - mode hold, ECO
     - at least 357
     - 280 (run T11), 54 in the ECO (run T13)
   * - Hold buffers, capture
     - mode hold, ECO
     - at least 824
     - 1,214 (run T11), 3,294 in the ECO (run T13)
   * - Hold buffers left in the layout, all modes
     - final
     - 12,029
     - 3,501 (run T16)
   * - ECO fixes: port-register clock buffers, the test-clock buffer, tie cells beside far
       constant pins
     - ECO
     - 61, 1 and 8
     - 49, 1 and 8 (run T13)
   * - Clock trunks, taps and roots, and the tree tool's buffers below the taps
     - clock tree
     - 265 and 709
     -
   * - All cells added by the flow (taps, end caps and fill apart)
     - final
     - 22,178 beside 22,228 synthesized leaf cells
     - 39,896 cells in all (run M3)

The hold counts by mode come from the repair logs, which restart their count when a buffer is
taken out again, so they are lower bounds (``runs/top_added_cells.rst``, written by
``make top-added-cells``). The top's hold margins were raised to 20 ps at the tree and 18 ps in
the ECO for the paths between partitions, which flat timing reads worse than the top does on
the partitions' views (2.5 ps of hold short in T16), and that nearly quadrupled the hold buffers.

The ECO's threshold swaps, resizing and the swap stage's SLVT buffers change cells without
adding any.

Open items
==========

Every known miss stands as a row of the sign-off's list of open items, with its figure. Run M12
(commit 732d597) built both levels from the RTL of *Changes after the freeze*, and its
``make signoff`` ran to its end with all 19 own checks passing and exit status 0: the partition
is SIGNOFF PASS and the top SIGNOFF OPEN on its 'tool:' row alone. The rows that stay open:

.. list-table::
   :header-rows: 1
   :widths: 18 44 30 8

   * - Row
     - Open item
     - Figure
     - Run
   * - ``fxm_top:drc:rule/M4.W.3``
     - A 'tool:' row. The sign-off DRC of the top counts M4.W.3 markers on the SRAMs' own M4
       pins nested in the partition, and ``make check-drc-sram-pins`` stands in for it.
     - 9,422 markers, every one on an SRAM M4 pin
     - M12
   * - ``scan_en_window``
     - The tester must change ``scan_en`` within 600 ps after a rising edge of ``clk_test``,
       and the path from the port into its synchronizer is not timed by sign-off.
     - 381.2 ps at SS on the final layout (``make scan-en-path``; 470 ps on T16's placement)
     - M12
   * - ``mutant_survivors``
     - Seven survivors of the two draws have no test, with the reasons in the bench record.
     - partition 28 of 30, top 29 of 30
     - M12

Hand-off views
==============

For each of ``fxm_partition`` and ``fxm_top`` the Makefile builds, from one clean run:

* GDS and LEF abstract
* Liberty timing models at SS, TT and FF, for the partition one that serves all three modes,
  for the top one for each mode (``fxm_top_MODE_CORNER.lib``)
* gate-level netlist and SPEF
* SDC for each mode (func, shift, capture)
* for the top, the chain map of its own chains

The partition's model leaves its ``scan_en`` free, so one view times the partition in every
mode. The top's modes put different clocks on its registers through the clock muxes, so each
of its views is written from the top's constraints of its mode, on the final layout and its
SPEF, with ideal drivers on the inputs:

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - View
     - Clocks on its pins
     - Insertion delay
     - Inputs without arcs, held or stopped in the mode
   * - ``fxm_top_func_CORNER.lib``
     - ``clk_core``, ``clk_ring``
     - both clocks
     - ``clk_test``, ``test_mode``, ``scan_en``, ``scan_in``, ``rst_test_n``
   * - ``fxm_top_capture_CORNER.lib``
     - ``clk_test``, ``clk_ring``
     - both clocks
     - ``clk_core``, ``test_mode``, ``scan_en``, ``scan_in``
   * - ``fxm_top_shift_CORNER.lib``
     - ``clk_test``, carrying ``clk_test`` and the four phases
     - none
     - ``clk_core``, ``clk_ring``, ``test_mode``, ``scan_en``, the client and ring inputs

``scan_out`` has arcs in every view but is timed only in shift. ``make check-top-views`` reads
each view in a wrapper under the top's hand-off SDC of its mode and fails when a port with a
budget in that mode ends no path in the view, unless its only constraint is a false path or
the mode holds it by case analysis.

With them come the scan description (``runs/scan_description.json``), the two test documents
named above, and the IR figures of each mode at both levels. The SRAM macros have a
typical-only timing view, so timing figures that rest on it are estimates.
