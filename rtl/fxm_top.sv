// Top level of the frame adapter with its eight partitions.
module fxm_top
  import fxm_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_test,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         rst_test_n,

  input  logic [263:0] cli0_data,
  input  logic [263:0] cli1_data,
  input  logic [263:0] cli2_data,
  input  logic [263:0] cli3_data,
  input  logic [263:0] cli4_data,
  input  logic [263:0] cli5_data,
  input  logic [263:0] cli6_data,
  input  logic [263:0] cli7_data,
  input  logic         cli0_valid,
  input  logic         cli1_valid,
  input  logic         cli2_valid,
  input  logic         cli3_valid,
  input  logic         cli4_valid,
  input  logic         cli5_valid,
  input  logic         cli6_valid,
  input  logic         cli7_valid,
  output logic         cli0_ready,
  output logic         cli1_ready,
  output logic         cli2_ready,
  output logic         cli3_ready,
  output logic         cli4_ready,
  output logic         cli5_ready,
  output logic         cli6_ready,
  output logic         cli7_ready,

  output logic [199:0] lane0_data,
  output logic [199:0] lane1_data,
  output logic [199:0] lane2_data,
  output logic [199:0] lane3_data,
  output logic [199:0] lane4_data,
  output logic [199:0] lane5_data,
  output logic [199:0] lane6_data,
  output logic [199:0] lane7_data,
  output logic         lane0_start,
  output logic         lane1_start,
  output logic         lane2_start,
  output logic         lane3_start,
  output logic         lane4_start,
  output logic         lane5_start,
  output logic         lane6_start,
  output logic         lane7_start,
  output logic [1:0]   lane_mode,

  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [11:0]  ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         ring_ready,
  output logic         ring_resp,
  output logic [31:0]  ring_rdata,
  output logic         ring_err,

  input  logic [23:0]  scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [23:0]  scan_out
);

  // CLOCKS AND RESETS
  logic [3:0] pair_clk;
  logic [3:0] pair_clk_ring;
  logic       top_clk;
  logic       top_clk_ring;
  logic       scan_en_int;
  logic       core_rst_n;
  logic [7:0] part_rst_n;
  logic       ring_rst_n;

  fxm_test_clocks u_test_clocks (
    .clk_core      (clk_core),
    .clk_test      (clk_test),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .rst_test_n    (rst_test_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .pair_clk      (pair_clk),
    .pair_clk_ring (pair_clk_ring),
    .top_clk       (top_clk),
    .top_clk_ring  (top_clk_ring),
    .scan_en_int   (scan_en_int),
    .core_rst_n    (core_rst_n),
    .part_rst_n    (part_rst_n),
    .ring_rst_n    (ring_rst_n)
  );

  // MULTIFRAME STROBE
  logic [PARTITIONS-1:0] mf_strobe;

  fxm_mf_counter u_mf_counter (
    .clk       (top_clk),
    .rst_n     (core_rst_n),
    .mf_strobe (mf_strobe)
  );

  // RING
  // Hop p feeds u_part p, and the last hop returns to the master.
  logic        hop_valid [PARTITIONS+1];
  logic        hop_write [PARTITIONS+1];
  logic        hop_done  [PARTITIONS+1];
  logic [3:0]  hop_node  [PARTITIONS+1];
  logic [7:0]  hop_addr  [PARTITIONS+1];
  logic [31:0] hop_data  [PARTITIONS+1];
  logic [1:0]  set_line_mode;
  logic [15:0] set_select;
  logic        commit_req;
  logic        commit_ack;

  fxm_ring_master u_ring_master (
    .clk           (top_clk_ring),
    .rst_n         (ring_rst_n),
    .ring_req      (ring_req),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_ready    (ring_ready),
    .ring_resp     (ring_resp),
    .ring_rdata    (ring_rdata),
    .ring_err      (ring_err),
    .send_valid    (hop_valid[0]),
    .send_write    (hop_write[0]),
    .send_done     (hop_done[0]),
    .send_node     (hop_node[0]),
    .send_addr     (hop_addr[0]),
    .send_data     (hop_data[0]),
    .return_valid  (hop_valid[PARTITIONS]),
    .return_done   (hop_done[PARTITIONS]),
    .return_data   (hop_data[PARTITIONS]),
    .line_mode     (set_line_mode),
    .select        (set_select),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack)
  );

  // LANE SWITCH
  logic [PARTITIONS-1:0][LANE_BITS-1:0] part_data;
  logic [PARTITIONS-1:0]                part_start;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] lane_data;
  logic [PARTITIONS-1:0]                lane_start;

  fxm_lane_switch u_lane_switch (
    .clk           (top_clk),
    .rst_n         (core_rst_n),
    .part_data     (part_data),
    .part_start    (part_start),
    .set_line_mode (set_line_mode),
    .set_select    (set_select),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .lane_data     (lane_data),
    .lane_start    (lane_start),
    .lane_mode     (lane_mode)
  );

  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];
  assign lane2_data = lane_data[2];
  assign lane3_data = lane_data[3];
  assign lane4_data = lane_data[4];
  assign lane5_data = lane_data[5];
  assign lane6_data = lane_data[6];
  assign lane7_data = lane_data[7];

  assign lane0_start = lane_start[0];
  assign lane1_start = lane_start[1];
  assign lane2_start = lane_start[2];
  assign lane3_start = lane_start[3];
  assign lane4_start = lane_start[4];
  assign lane5_start = lane_start[5];
  assign lane6_start = lane_start[6];
  assign lane7_start = lane_start[7];

  // SCAN THROUGH CHAINS
  // Chain j enters on top_clk and leaves on pair 3's clock, so that every
  // through-chain port has a launching or capturing register at the top.
  logic [15:0] chain [PARTITIONS+1];
  logic [15:0] scan_head;
  logic [15:0] scan_tail;

  always_ff @(posedge top_clk) begin
    scan_head <= scan_in[15:0];
  end

  // The head register leaves through a lockup latch, so that u_part0 sees
  // its scan input change half a shift cycle after the edge, as every other
  // partition does from the previous partition's end latch.
  for (genvar j = 0; j < 16; j++) begin : scan_lockup_head
    fxm_lockup u_latch (
      .clk (top_clk),
      .d   (scan_head[j]),
      .q   (chain[0][j])
    );
  end

  always_ff @(posedge pair_clk[3]) begin
    scan_tail <= chain[PARTITIONS];
  end

  // Chains 16 to 23 are stitched through the top's own registers by scan insertion.
  assign scan_out = {8'd0, scan_tail};

  // PARTITIONS
  fxm_partition u_part0 (
    .clk            (pair_clk[0]),
    .clk_ring       (pair_clk_ring[0]),
    .rst_n          (part_rst_n[0]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli0_data),
    .cli_valid      (cli0_valid),
    .cli_ready      (cli0_ready),
    .lane_data      (part_data[0]),
    .lane_start     (part_start[0]),
    .mf_strobe      (mf_strobe[0]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_write  (hop_write[0]),
    .ring_in_done   (hop_done[0]),
    .ring_in_node   (hop_node[0]),
    .ring_in_addr   (hop_addr[0]),
    .ring_in_data   (hop_data[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_write (hop_write[1]),
    .ring_out_done  (hop_done[1]),
    .ring_out_node  (hop_node[1]),
    .ring_out_addr  (hop_addr[1]),
    .ring_out_data  (hop_data[1]),
    .scan_in        (chain[0]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[1])
  );

  fxm_partition u_part1 (
    .clk            (pair_clk[0]),
    .clk_ring       (pair_clk_ring[0]),
    .rst_n          (part_rst_n[1]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli1_data),
    .cli_valid      (cli1_valid),
    .cli_ready      (cli1_ready),
    .lane_data      (part_data[1]),
    .lane_start     (part_start[1]),
    .mf_strobe      (mf_strobe[1]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_write  (hop_write[1]),
    .ring_in_done   (hop_done[1]),
    .ring_in_node   (hop_node[1]),
    .ring_in_addr   (hop_addr[1]),
    .ring_in_data   (hop_data[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_write (hop_write[2]),
    .ring_out_done  (hop_done[2]),
    .ring_out_node  (hop_node[2]),
    .ring_out_addr  (hop_addr[2]),
    .ring_out_data  (hop_data[2]),
    .scan_in        (chain[1]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[2])
  );

  fxm_partition u_part2 (
    .clk            (pair_clk[1]),
    .clk_ring       (pair_clk_ring[1]),
    .rst_n          (part_rst_n[2]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli2_data),
    .cli_valid      (cli2_valid),
    .cli_ready      (cli2_ready),
    .lane_data      (part_data[2]),
    .lane_start     (part_start[2]),
    .mf_strobe      (mf_strobe[2]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_write  (hop_write[2]),
    .ring_in_done   (hop_done[2]),
    .ring_in_node   (hop_node[2]),
    .ring_in_addr   (hop_addr[2]),
    .ring_in_data   (hop_data[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_write (hop_write[3]),
    .ring_out_done  (hop_done[3]),
    .ring_out_node  (hop_node[3]),
    .ring_out_addr  (hop_addr[3]),
    .ring_out_data  (hop_data[3]),
    .scan_in        (chain[2]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[3])
  );

  fxm_partition u_part3 (
    .clk            (pair_clk[1]),
    .clk_ring       (pair_clk_ring[1]),
    .rst_n          (part_rst_n[3]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli3_data),
    .cli_valid      (cli3_valid),
    .cli_ready      (cli3_ready),
    .lane_data      (part_data[3]),
    .lane_start     (part_start[3]),
    .mf_strobe      (mf_strobe[3]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_write  (hop_write[3]),
    .ring_in_done   (hop_done[3]),
    .ring_in_node   (hop_node[3]),
    .ring_in_addr   (hop_addr[3]),
    .ring_in_data   (hop_data[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_write (hop_write[4]),
    .ring_out_done  (hop_done[4]),
    .ring_out_node  (hop_node[4]),
    .ring_out_addr  (hop_addr[4]),
    .ring_out_data  (hop_data[4]),
    .scan_in        (chain[3]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[4])
  );

  fxm_partition u_part4 (
    .clk            (pair_clk[2]),
    .clk_ring       (pair_clk_ring[2]),
    .rst_n          (part_rst_n[4]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli4_data),
    .cli_valid      (cli4_valid),
    .cli_ready      (cli4_ready),
    .lane_data      (part_data[4]),
    .lane_start     (part_start[4]),
    .mf_strobe      (mf_strobe[4]),
    .ring_in_valid  (hop_valid[4]),
    .ring_in_write  (hop_write[4]),
    .ring_in_done   (hop_done[4]),
    .ring_in_node   (hop_node[4]),
    .ring_in_addr   (hop_addr[4]),
    .ring_in_data   (hop_data[4]),
    .ring_out_valid (hop_valid[5]),
    .ring_out_write (hop_write[5]),
    .ring_out_done  (hop_done[5]),
    .ring_out_node  (hop_node[5]),
    .ring_out_addr  (hop_addr[5]),
    .ring_out_data  (hop_data[5]),
    .scan_in        (chain[4]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[5])
  );

  fxm_partition u_part5 (
    .clk            (pair_clk[2]),
    .clk_ring       (pair_clk_ring[2]),
    .rst_n          (part_rst_n[5]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli5_data),
    .cli_valid      (cli5_valid),
    .cli_ready      (cli5_ready),
    .lane_data      (part_data[5]),
    .lane_start     (part_start[5]),
    .mf_strobe      (mf_strobe[5]),
    .ring_in_valid  (hop_valid[5]),
    .ring_in_write  (hop_write[5]),
    .ring_in_done   (hop_done[5]),
    .ring_in_node   (hop_node[5]),
    .ring_in_addr   (hop_addr[5]),
    .ring_in_data   (hop_data[5]),
    .ring_out_valid (hop_valid[6]),
    .ring_out_write (hop_write[6]),
    .ring_out_done  (hop_done[6]),
    .ring_out_node  (hop_node[6]),
    .ring_out_addr  (hop_addr[6]),
    .ring_out_data  (hop_data[6]),
    .scan_in        (chain[5]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[6])
  );

  fxm_partition u_part6 (
    .clk            (pair_clk[3]),
    .clk_ring       (pair_clk_ring[3]),
    .rst_n          (part_rst_n[6]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli6_data),
    .cli_valid      (cli6_valid),
    .cli_ready      (cli6_ready),
    .lane_data      (part_data[6]),
    .lane_start     (part_start[6]),
    .mf_strobe      (mf_strobe[6]),
    .ring_in_valid  (hop_valid[6]),
    .ring_in_write  (hop_write[6]),
    .ring_in_done   (hop_done[6]),
    .ring_in_node   (hop_node[6]),
    .ring_in_addr   (hop_addr[6]),
    .ring_in_data   (hop_data[6]),
    .ring_out_valid (hop_valid[7]),
    .ring_out_write (hop_write[7]),
    .ring_out_done  (hop_done[7]),
    .ring_out_node  (hop_node[7]),
    .ring_out_addr  (hop_addr[7]),
    .ring_out_data  (hop_data[7]),
    .scan_in        (chain[6]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[7])
  );

  fxm_partition u_part7 (
    .clk            (pair_clk[3]),
    .clk_ring       (pair_clk_ring[3]),
    .rst_n          (part_rst_n[7]),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli7_data),
    .cli_valid      (cli7_valid),
    .cli_ready      (cli7_ready),
    .lane_data      (part_data[7]),
    .lane_start     (part_start[7]),
    .mf_strobe      (mf_strobe[7]),
    .ring_in_valid  (hop_valid[7]),
    .ring_in_write  (hop_write[7]),
    .ring_in_done   (hop_done[7]),
    .ring_in_node   (hop_node[7]),
    .ring_in_addr   (hop_addr[7]),
    .ring_in_data   (hop_data[7]),
    .ring_out_valid (hop_valid[8]),
    .ring_out_write (hop_write[8]),
    .ring_out_done  (hop_done[8]),
    .ring_out_node  (hop_node[8]),
    .ring_out_addr  (hop_addr[8]),
    .ring_out_data  (hop_data[8]),
    .scan_in        (chain[7]),
    .scan_en        (scan_en_int),
    .test_mode      (test_mode),
    .scan_out       (chain[8])
  );

endmodule
