// Partition that frames one 200G client into FlexO lane words.
module fxm_partition
  import fxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_ring,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,

  // CLIENT
  input  logic [CLI_BITS-1:0]  cli_data,
  input  logic                 cli_valid,
  output logic                 cli_ready,

  // LANE
  output logic [LANE_BITS-1:0] lane_data,
  output logic                 lane_start,
  input  logic                 mf_strobe,

  // RING
  input  logic                 ring_in_valid,
  input  logic                 ring_in_write,
  input  logic                 ring_in_done,
  input  logic [3:0]           ring_in_node,
  input  logic [7:0]           ring_in_addr,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_write,
  output logic                 ring_out_done,
  output logic [3:0]           ring_out_node,
  output logic [7:0]           ring_out_addr,
  output logic [31:0]          ring_out_data,

  // SCAN
  // Scan insertion connects scan_in and scan_out. test_mode has no load inside the partition.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  input  logic                 test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 scan_en,
  output logic [15:0]          scan_out
);

  // SETTINGS AND STATUS
  logic                 client_en;
  logic                 client_type;
  logic                 run_type;
  logic [31:0]          gid;
  logic                 bist_start;
  logic [11:0]          status;
  logic                 client_run;
  logic                 lane_run;
  logic                 overflow;
  logic                 underflow;

  // CLIENT PATH
  logic                 ready_next;
  logic [CLI_BITS-1:0]  rx_data;
  logic                 rx_valid;
  logic [UNIT_BITS-1:0] unit;
  logic                 unit_valid;

  // BUFFER AND MAPPER
  logic                 pair_req;
  logic                 unit_load;
  logic                 pair_missed;
  logic                 buffer_clear;
  logic                 flag_clear;
  logic [7:0]           fill;
  logic [UNIT_BITS-1:0] slot_unit_a;
  logic [UNIT_BITS-1:0] slot_unit_b;

  // FRAME BUILDER
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 framing;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 frame_req;
  logic                 prefill_req;
  logic                 slot_req;
  logic [CM_BITS-1:0]   frame_cm;
  logic                 frame_run;
  logic                 slot_ack;
  logic [LANE_BITS-1:0] word;
  logic                 word_valid;
  logic                 word_period_start;

  // INTERLEAVER
  logic [LANE_BITS-1:0] ilv_word;
  logic                 ilv_valid;
  logic                 ilv_start;

  // BIST
  logic                 bist_en;
  logic                 bist_ce;
  logic                 bist_we;
  logic [5:0]           bist_addr;
  logic [255:0]         bist_wdata;
  logic                 bist_bank;
  logic [255:0]         bist_rd_a;
  logic [255:0]         bist_rd_b;
  logic [LANE_BITS-1:0] bist_rd;
  logic                 bist_active;
  logic                 bist_clear;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_fail;
  logic                 bist_refused;
  logic [3:0]           bist_fail_banks;

  // CLIENT INGRESS
  fxm_client_rx u_client_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cli_data   (cli_data),
    .cli_valid  (cli_valid),
    .cli_ready  (cli_ready),
    .ready_next (ready_next),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid)
  );

  fxm_transcoder u_transcoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .client_type (run_type),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .unit        (unit),
    .unit_valid  (unit_valid)
  );

  // GMP
  fxm_gmp_buffer u_gmp_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .unit        (unit),
    .unit_valid  (unit_valid),
    .pair_req    (pair_req),
    .unit_load   (unit_load),
    .pair_missed (pair_missed),
    .unit_a      (slot_unit_a),
    .unit_b      (slot_unit_b),
    .clear       (buffer_clear),
    .flag_clear  (flag_clear),
    .fill        (fill),
    .overflow    (overflow),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rd_a   (bist_rd_a),
    .bist_rd_b   (bist_rd_b)
  );

  fxm_gmp_mapper u_gmp_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .client_en    (client_en),
    .client_type  (client_type),
    .lane_run     (lane_run),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .ready_next   (ready_next),
    .client_run   (client_run),
    .run_type     (run_type),
    .underflow    (underflow),
    .prefill_req  (prefill_req),
    .frame_req    (frame_req),
    .slot_req     (slot_req),
    .frame_cm     (frame_cm),
    .frame_run    (frame_run),
    .slot_ack     (slot_ack),
    .fill         (fill),
    .pair_missed  (pair_missed),
    .pair_req     (pair_req),
    .unit_load    (unit_load),
    .buffer_clear (buffer_clear),
    .flag_clear   (flag_clear)
  );

  // FRAMING AND LANE
  fxm_frame_builder u_frame_builder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mf_strobe         (mf_strobe),
    .client_type       (run_type),
    .gid               (gid),
    .framing           (framing),
    .frame_req         (frame_req),
    .prefill_req       (prefill_req),
    .slot_req          (slot_req),
    .frame_cm          (frame_cm),
    .frame_run         (frame_run),
    .slot_ack          (slot_ack),
    .slot_unit_a       (slot_unit_a),
    .slot_unit_b       (slot_unit_b),
    .word              (word),
    .word_valid        (word_valid),
    .word_period_start (word_period_start)
  );

  fxm_interleaver u_interleaver (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word              (word),
    .word_valid        (word_valid),
    .word_period_start (word_period_start),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_bank         (bist_bank),
    .bist_clear        (bist_clear),
    .bist_rd           (bist_rd),
    .ilv_word          (ilv_word),
    .ilv_valid         (ilv_valid),
    .ilv_start         (ilv_start)
  );

  fxm_lane_tx u_lane_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .ilv_word   (ilv_word),
    .ilv_valid  (ilv_valid),
    .ilv_start  (ilv_start),
    .lane_data  (lane_data),
    .lane_start (lane_start),
    .lane_run   (lane_run)
  );

  // RING AND BIST
  assign status = {bist_busy, bist_done, bist_fail, bist_refused, bist_fail_banks,
                   overflow, underflow, lane_run, client_run};

  fxm_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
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
    .status         (status),
    .cm_last        (frame_cm)
  );

  fxm_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_start      (bist_start),
    .client_en       (client_en),
    .client_run      (client_run),
    .bist_en         (bist_en),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_bank       (bist_bank),
    .bist_rd_a       (bist_rd_a),
    .bist_rd_b       (bist_rd_b),
    .bist_rd         (bist_rd),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_refused    (bist_refused),
    .bist_fail_banks (bist_fail_banks)
  );

  // SCAN
  assign scan_out = '0;

endmodule
