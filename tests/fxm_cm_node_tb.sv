`timescale 1ns / 1fs

// CM CROSSING OF ONE RING NODE ACROSS CORE RESETS
// One fxm_ring_node with clk at the core period and clk_ring at the ring period. Core resets of
// every length from 1 to MAX_LENGTH clk edges start at DELAYS points after a toggle of the CM
// request, DELAY_STEP apart, so that they fall on every phase of the handshake: before the ring
// side has sampled the toggle, while its synchronizer holds it, and while the acknowledgement
// crosses back. The phase of clk_ring against clk drifts through the run.
//
// The check does not ask which toggle a load answers: a clk_ring edge that loads cm_hold less
// than one clk period after cm_hold changed fails, since the path from cm_hold to the ring side
// is bounded by a max delay of one clk period only. Cm is cleared by the core reset, as the
// mapper's is, so each reset makes the held word change from a nonzero Cm to 0. After each
// reset CM must read the kept Cm or 0 until a new Cm is set, must reach 0, and must then carry
// the new Cm.
module fxm_cm_node_tb;

  localparam real CLK_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;
  localparam int  MAX_LENGTH = 40;
  localparam int  DELAYS = 72;
  localparam real DELAY_STEP = 0.5;          // resets start 0 to 35.5 ns after a request toggle
  localparam int  NEW_CM_CYCLES = 160;       // clk edges from the release to a new Cm
  localparam real SETTLE_TIMEOUT = 400.0;    // ns for the new Cm to reach CM
  localparam int  REPORT_LIMIT = 20;

  // DESIGN
  logic        clk = 0;
  logic        clk_ring = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic [11:0] cm_last = 12'd0;
  logic [11:0] cm_next = 12'd0;
  logic        cm_set = 0;

  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_done;
  wire  [3:0]  ring_out_node;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  wire         client_en;
  wire         client_type;
  wire  [31:0] gid;
  wire         bist_start;

  fxm_ring_node dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_done   (1'b0),
    .ring_in_node   (4'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .client_en      (client_en),
    .client_type    (client_type),
    .gid            (gid),
    .bist_start     (bist_start),
    .status         (12'd0),
    .cm_last        (cm_last)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // The mapper's Cm: cleared by the core reset, set again by the bench.
  always @(posedge clk) begin
    if (!rst_n) begin
      cm_last <= 12'd0;
    end else if (cm_set) begin
      cm_last <= cm_next;
    end
  end

  // RESULTS
  int     failures = 0;
  longint loads = 0;
  longint reset_loads = 0;          // loads within 100 ns after a release
  int     resets = 0;
  int     cut_resets = 0;           // resets that start with a toggle taken by the ring side and not yet answered
  realtime min_gap = 1.0e9;         // from a change of cm_hold to a load
  realtime min_reset_gap = 1.0e9;   // the same, for loads within 100 ns after a release
  realtime worst_zero = 0.0;        // from a release to CM reading 0
  realtime released = -1.0e9;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("CM_NODE FAIL at %.3f ns: %s", $realtime, text);
    end
  endtask

  // CHECKER
  realtime     hold_changed = -1.0e9;
  realtime     last_load = -1.0;
  logic [11:0] hold_seen;

  always @(dut.cm_hold) begin
    if (dut.cm_hold !== hold_seen) begin
      hold_changed = $realtime;
      if (last_load == $realtime) begin
        fail("cm_hold changes on the clk_ring edge that loads it");
      end
    end
    hold_seen = dut.cm_hold;
  end

  always @(posedge clk_ring) begin
    if (ring_rst_n === 1'b1 && (dut.cm_request_ring ^ dut.cm_ack) === 1'b1) begin
      loads++;
      last_load = $realtime;
      if ($realtime - hold_changed < min_gap) begin
        min_gap = $realtime - hold_changed;
      end
      if ($realtime - released < 100.0) begin
        reset_loads++;
        if ($realtime - hold_changed < min_reset_gap) begin
          min_reset_gap = $realtime - hold_changed;
        end
      end
      if ($realtime - hold_changed < CLK_PERIOD) begin
        fail($sformatf("the clk_ring edge loads cm_hold %0d ps after it changed from the word before (%.3f ns after the last release)",
                       longint'(1000.0 * ($realtime - hold_changed)), $realtime - released));
      end
    end
  end

  // STIMULUS
  task automatic wait_toggle();
    logic seen;
    seen = dut.cm_request;
    while (dut.cm_request === seen) begin
      @(posedge clk);
      #0.01;
    end
  endtask

  task automatic set_cm(input logic [11:0] value);
    @(negedge clk);
    cm_next = value;
    cm_set = 1;
    @(negedge clk);
    cm_set = 0;
  endtask

  task automatic wait_cm(input logic [11:0] value, input string what);
    realtime start;
    start = $realtime;
    while (dut.cm_ring !== value) begin
      if ($realtime - start > SETTLE_TIMEOUT) begin
        fail($sformatf("%s: CM reads 0x%03x, not 0x%03x, %.1f ns later", what, dut.cm_ring, value, SETTLE_TIMEOUT));
        return;
      end
      @(posedge clk_ring);
      #0.01;
    end
  endtask

  // One reset of `length` clk edges, `delay` ns after a request toggle, released `frac` of a clk
  // period after its last edge. CM must read kept or 0 until the new Cm is set, and reach 0.
  task automatic core_reset(input int length, input real delay, input real frac, input logic [11:0] kept,
                            input logic [11:0] value);
    realtime zero_at;
    wait_toggle();
    #(delay);
    resets++;
    if (dut.cm_request_ring === dut.cm_request && dut.cm_ack !== dut.cm_request) begin
      cut_resets++;
    end
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(frac * CLK_PERIOD);
    rst_n = 1;
    released = $realtime;
    zero_at = -1.0;
    repeat (NEW_CM_CYCLES) begin
      @(posedge clk);
      #0.01;
      if (dut.cm_ring !== kept && dut.cm_ring !== 12'd0) begin
        fail($sformatf("CM reads 0x%03x after a core reset of %0d edges, neither the kept 0x%03x nor 0",
                       dut.cm_ring, length, kept));
      end
      if (zero_at < 0.0 && dut.cm_ring === 12'd0) begin
        zero_at = $realtime;
      end
    end
    if (zero_at < 0.0) begin
      fail($sformatf("CM still reads 0x%03x %0d clk edges after a core reset of %0d edges",
                     dut.cm_ring, NEW_CM_CYCLES, length));
    end else if (zero_at - released > worst_zero) begin
      worst_zero = zero_at - released;
    end
    set_cm(value);
    wait_cm(value, "the new Cm after a core reset");
  endtask

  initial begin
    logic [11:0] kept;
    logic [11:0] value;
    int          trial;

    // power on: both resets for three clk_ring cycles
    repeat (3) @(posedge clk_ring);
    #1.0;
    ring_rst_n = 1;
    rst_n = 1;
    set_cm(12'hABC);
    kept = 12'hABC;
    wait_cm(kept, "the first Cm");

    trial = 0;
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      for (int d = 0; d < DELAYS; d++) begin
        value = 12'(12'h5A3 + 37 * trial) | 12'h001;
        core_reset(length, d * DELAY_STEP, (trial % 7) / 7.0, kept, value);
        kept = value;
        trial++;
      end
    end

    $display("CM_NODE: %0d core resets of 1 to %0d clk edges, %0d of them started with a toggle taken by the ring side and not yet answered",
             resets, MAX_LENGTH, cut_resets);
    $display("CM_NODE: %0d ring-side loads, %0d within 100 ns after a release; closest to a change of cm_hold %0d ps (after a release %0d ps)",
             loads, reset_loads, longint'(1000.0 * min_gap), longint'(1000.0 * min_reset_gap));
    $display("CM_NODE: CM read 0 at most %.1f ns after a release", worst_zero);
    if (cut_resets == 0) begin
      fail("no reset started while the ring side held a toggle that it had not answered");
    end
    if (reset_loads == 0) begin
      fail("no ring-side load came within 100 ns after a release");
    end
    if (failures == 0) begin
      $display("CM_NODE PASS");
    end else begin
      $display("CM_NODE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
