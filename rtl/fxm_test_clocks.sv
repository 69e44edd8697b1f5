// Shift phase generator, clock selection and reset synchronizers of the top.
module fxm_test_clocks (
  input  logic       clk_core,
  input  logic       clk_test,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       rst_test_n,
  input  logic       scan_en,
  input  logic       test_mode,

  output logic [3:0] pair_clk,
  output logic [3:0] pair_clk_ring,
  output logic       top_clk,
  output logic       top_clk_ring,
  output logic       scan_en_int,
  output logic       core_rst_n,
  output logic [7:0] part_rst_n,
  output logic       ring_rst_n
);

  // TEST RESET AND SHIFT ENABLE
  logic test_rst_n;
  logic shift_request;

  fxm_reset_sync u_test_reset_sync (
    .clk         (clk_test),
    .rst_async_n (rst_test_n),
    .test_mode   (test_mode),
    .rst_sync_n  (test_rst_n)
  );

  fxm_sync u_scan_en_sync (
    .clk   (clk_test),
    .rst_n (test_rst_n),
    .d     (scan_en),
    .q     (shift_request)
  );

  // A third retiming flop delays the generator's start by one test cycle, so
  // that the internal scan enable, which changes on a falling edge, has one
  // and a half test cycles before the first phase edge.
  logic start_request;

  always_ff @(posedge clk_test) begin
    if (!test_rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= shift_request;
    end
  end

  // PHASE GENERATOR
  // Phase k rises when the step reaches k and falls two steps later. Phase 0
  // rises only while a shift is requested, and phase k only after phase k-1,
  // so a burst ends with whole pulses and then parks with all phases low.
  // The generator leaves park one test cycle after the request is seen, and
  // leaving park sets the step to 3, so the first phase 0 edge comes two test
  // cycles after the edge at which the request is seen.
  logic       parked;
  logic       parked_next;
  logic [1:0] step;
  logic [1:0] step_next;
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic [3:0] phase_d;
  logic       shifting;

  assign step_next = step + 2'd1;

  always_comb begin
    phase_next = 4'd0;
    if (!parked) begin
      phase_next = phase;
      for (int k = 0; k < 4; k++) begin
        if (step_next == 2'(k)) begin
          phase_next[k] = (k == 0) ? shift_request : phase[(k + 3) % 4];
        end else if (step_next == 2'(k + 2)) begin
          phase_next[k] = 1'b0;
        end
      end
    end
  end

  assign parked_next = parked ? ~start_request : (phase_next == 4'd0);

  always_ff @(posedge clk_test) begin
    if (!test_rst_n) begin
      parked <= 1'b1;
      step <= 2'd3;
      shifting <= 1'b0;
    end else begin
      parked <= parked_next;
      step <= parked ? 2'd3 : step_next;
      shifting <= shift_request | ~parked_next;
    end
  end

  assign phase_d = test_rst_n ? phase_next : 4'd0;

  // The phases are kit flops so that the constraints can define clk_shift0
  // to clk_shift3 on their Q pins.
  DFFHQx4_ASAP7_75t_R u_shift_flop0 (.CLK(clk_test), .D(phase_d[0]), .Q(phase[0]));
  DFFHQx4_ASAP7_75t_R u_shift_flop1 (.CLK(clk_test), .D(phase_d[1]), .Q(phase[1]));
  DFFHQx4_ASAP7_75t_R u_shift_flop2 (.CLK(clk_test), .D(phase_d[2]), .Q(phase[2]));
  DFFHQx4_ASAP7_75t_R u_shift_flop3 (.CLK(clk_test), .D(phase_d[3]), .Q(phase[3]));

  // INTERNAL SCAN ENABLE AND CLOCK SELECTS
  // Both change only on a falling edge of clk_test, while clk_test and all
  // phases are low, and no output clock rises on the next rising edge, so
  // that every flop that they reach has one and a half test cycles from a
  // change to its next clock edge, and half a test cycle from its last one:
  // - capture to shift: scan_en_int and the selects rise on one falling
  //   edge; the muxes then pass the parked phases, and the first phase 0
  //   edge comes one and a half test cycles later;
  // - shift to capture: scan_en_int falls on the falling edge after the
  //   generator parks, the selects one test cycle later, and the first
  //   capture edge comes half a test cycle after the selects.
  // Both are kit flops on the falling edge, so that the constraints can name
  // them. scan_en_int is forced low outside test mode, because clk_test may
  // be idle in the application and leave the generator unreset.
  logic scan_en_q;
  logic shift_select;
  logic shift_select_d;
  logic ring_shift_select;

  assign shift_select_d = shifting | scan_en_q;

  DFFLQx4_ASAP7_75t_R u_scan_en_flop (.CLK(clk_test), .D(shifting), .Q(scan_en_q));
  DFFLQx4_ASAP7_75t_R u_shift_select (.CLK(clk_test), .D(shift_select_d), .Q(shift_select));

  assign scan_en_int = test_mode & scan_en_q;
  assign ring_shift_select = test_mode & shift_select;

  // PAIR CLOCKS
  logic [3:0] pair_test_clk;

  fxm_clock_mux u_pair0_test_mux (.clk0(clk_test), .clk1(phase[0]), .sel(shift_select), .clk_out(pair_test_clk[0]));
  fxm_clock_mux u_pair1_test_mux (.clk0(clk_test), .clk1(phase[1]), .sel(shift_select), .clk_out(pair_test_clk[1]));
  fxm_clock_mux u_pair2_test_mux (.clk0(clk_test), .clk1(phase[2]), .sel(shift_select), .clk_out(pair_test_clk[2]));
  fxm_clock_mux u_pair3_test_mux (.clk0(clk_test), .clk1(phase[3]), .sel(shift_select), .clk_out(pair_test_clk[3]));

  fxm_clock_mux u_pair0_clk_mux (.clk0(clk_core), .clk1(pair_test_clk[0]), .sel(test_mode), .clk_out(pair_clk[0]));
  fxm_clock_mux u_pair1_clk_mux (.clk0(clk_core), .clk1(pair_test_clk[1]), .sel(test_mode), .clk_out(pair_clk[1]));
  fxm_clock_mux u_pair2_clk_mux (.clk0(clk_core), .clk1(pair_test_clk[2]), .sel(test_mode), .clk_out(pair_clk[2]));
  fxm_clock_mux u_pair3_clk_mux (.clk0(clk_core), .clk1(pair_test_clk[3]), .sel(test_mode), .clk_out(pair_clk[3]));

  fxm_clock_mux u_pair0_ring_mux (.clk0(clk_ring), .clk1(phase[0]), .sel(ring_shift_select), .clk_out(pair_clk_ring[0]));
  fxm_clock_mux u_pair1_ring_mux (.clk0(clk_ring), .clk1(phase[1]), .sel(ring_shift_select), .clk_out(pair_clk_ring[1]));
  fxm_clock_mux u_pair2_ring_mux (.clk0(clk_ring), .clk1(phase[2]), .sel(ring_shift_select), .clk_out(pair_clk_ring[2]));
  fxm_clock_mux u_pair3_ring_mux (.clk0(clk_ring), .clk1(phase[3]), .sel(ring_shift_select), .clk_out(pair_clk_ring[3]));

  // TOP CLOCKS
  logic top_test_clk;

  fxm_clock_mux u_top_test_mux (.clk0(clk_test), .clk1(phase[0]), .sel(shift_select), .clk_out(top_test_clk));
  fxm_clock_mux u_top_clk_mux (.clk0(clk_core), .clk1(top_test_clk), .sel(test_mode), .clk_out(top_clk));
  fxm_clock_mux u_top_ring_mux (.clk0(clk_ring), .clk1(phase[0]), .sel(ring_shift_select), .clk_out(top_clk_ring));

  // FUNCTIONAL RESETS
  logic core_sync_n;

  fxm_reset_sync u_core_reset_sync (
    .clk         (top_clk),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  // PARTITION RESETS
  // The core reset leaves its synchronizer beside the clock ports at mid-height
  // and reaches partitions up to about 450 um away, too far for their input
  // budget. A third synchronizer stage therefore stands beside each partition's
  // rst_n pin, and one more here serves the top's own registers, so that the
  // whole core domain leaves reset on the same edge. Each stage is set
  // asynchronously by rst_core_n, so the reset still takes hold at once, and
  // released by the synchronizer. They are kit flops, so that synthesis cannot
  // merge the nine, and take the inverted reset because the flop has QN only.
  // In test mode the tester drives every core reset directly.
  logic       core_sync;
  logic       core_rst_q;
  logic [7:0] part_rst_q;

  assign core_sync = ~core_sync_n;

  DFFASRHQNx1_ASAP7_75t_R u_core_rst_rep  (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(core_rst_q));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep0 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[0]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep1 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[1]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep2 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[2]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep3 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[3]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep4 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[4]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep5 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[5]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep6 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[6]));
  DFFASRHQNx1_ASAP7_75t_R u_part_rst_rep7 (.CLK(top_clk), .D(core_sync), .RESETN(1'b1), .SETN(rst_core_n), .QN(part_rst_q[7]));

  assign core_rst_n = test_mode ? rst_core_n : core_rst_q;
  assign part_rst_n = test_mode ? {8{rst_core_n}} : part_rst_q;

  fxm_reset_sync u_ring_reset_sync (
    .clk         (top_clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_n)
  );

endmodule
