`timescale 1ns / 1ps

module fxm_xcheck_tb;

  localparam int PARTS = 8;
  localparam int TOP_NODE = 8;
  localparam int REPORT_LIMIT = 20;
  localparam real CORE_PERIOD = 0.8889;
  localparam real TEST_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;

  // Checking of a domain's outputs starts on this edge of its clock after the
  // first release of its reset, and goes on through every later reset.
  localparam int CHECK_START = 1;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_test = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic rst_test_n = 0;

  initial begin
    #0.137;
    forever begin
      clk_core = 1;
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #0.411;
    forever begin
      clk_test = 1;
      #(TEST_PERIOD / 2);
      clk_test = 0;
      #(TEST_PERIOD / 2);
    end
  end

  initial begin
    #3.217;
    forever begin
      clk_ring = 1;
      #(RING_PERIOD / 2);
      clk_ring = 0;
      #(RING_PERIOD / 2);
    end
  end

  // DESIGN
  logic [263:0] cli_data [PARTS];
  logic         cli_valid [PARTS];
  wire          cli_ready [PARTS];
  wire [199:0]  lane_data [PARTS];
  wire          lane_start [PARTS];
  wire [1:0]    lane_mode;

  logic         ring_req = 0;
  logic         ring_write = 0;
  logic [11:0]  ring_addr = '0;
  logic [31:0]  ring_wdata = '0;
  wire          ring_ready;
  wire          ring_resp;
  wire [31:0]   ring_rdata;
  wire          ring_err;

  logic [23:0]  scan_in = '0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  wire [23:0]   scan_out;

  fxm_top dut (
    .clk_core    (clk_core),
    .clk_test    (clk_test),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .rst_test_n  (rst_test_n),
    .cli0_data   (cli_data[0]),
    .cli1_data   (cli_data[1]),
    .cli2_data   (cli_data[2]),
    .cli3_data   (cli_data[3]),
    .cli4_data   (cli_data[4]),
    .cli5_data   (cli_data[5]),
    .cli6_data   (cli_data[6]),
    .cli7_data   (cli_data[7]),
    .cli0_valid  (cli_valid[0]),
    .cli1_valid  (cli_valid[1]),
    .cli2_valid  (cli_valid[2]),
    .cli3_valid  (cli_valid[3]),
    .cli4_valid  (cli_valid[4]),
    .cli5_valid  (cli_valid[5]),
    .cli6_valid  (cli_valid[6]),
    .cli7_valid  (cli_valid[7]),
    .cli0_ready  (cli_ready[0]),
    .cli1_ready  (cli_ready[1]),
    .cli2_ready  (cli_ready[2]),
    .cli3_ready  (cli_ready[3]),
    .cli4_ready  (cli_ready[4]),
    .cli5_ready  (cli_ready[5]),
    .cli6_ready  (cli_ready[6]),
    .cli7_ready  (cli_ready[7]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .lane4_data  (lane_data[4]),
    .lane5_data  (lane_data[5]),
    .lane6_data  (lane_data[6]),
    .lane7_data  (lane_data[7]),
    .lane0_start (lane_start[0]),
    .lane1_start (lane_start[1]),
    .lane2_start (lane_start[2]),
    .lane3_start (lane_start[3]),
    .lane4_start (lane_start[4]),
    .lane5_start (lane_start[5]),
    .lane6_start (lane_start[6]),
    .lane7_start (lane_start[7]),
    .lane_mode   (lane_mode),
    .ring_req    (ring_req),
    .ring_write  (ring_write),
    .ring_addr   (ring_addr),
    .ring_wdata  (ring_wdata),
    .ring_ready  (ring_ready),
    .ring_resp   (ring_resp),
    .ring_rdata  (ring_rdata),
    .ring_err    (ring_err),
    .scan_in     (scan_in),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_out    (scan_out)
  );

  // CLIENTS
  // Every client sends random words while its ready is high.
  initial begin
    for (int p = 0; p < PARTS; p++) begin
      cli_data[p] = '0;
      cli_valid[p] = 0;
    end
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < PARTS; p++) begin
      cli_valid[p] <= (cli_ready[p] === 1'b1) && ($urandom % 10 < 7);
      for (int w = 0; w < 9; w++) begin
        cli_data[p][32 * w +: 32] <= $urandom;
      end
    end
  end

  // CHECKS
  int unknowns = 0;
  int false_path_misses = 0;
  int core_edges = 0;
  int ring_edges = 0;
  bit core_released = 0;
  bit ring_released = 0;
  int responses = 0;
  int mode_cycles = 0;
  bit lane_started [PARTS];

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      lane_started[p] = 0;
    end
  end

  task automatic finish();
    $display("XCHECK: %0d core and %0d ring edges checked, %0d ring responses, lane_mode 2 for %0d cycles",
             core_edges, ring_edges, responses, mode_cycles);
    if (unknowns == 0 && false_path_misses == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs, %0d false-path conditions broken", unknowns, false_path_misses);
    end
    $finish;
  endtask

  task automatic report(string name, string value);
    unknowns++;
    $display("XCHECK: %s is %s at %0.3f ns", name, value, $realtime);
    if (unknowns == REPORT_LIMIT) begin
      finish();
    end
  endtask

  always @(posedge rst_core_n) begin
    core_released = 1;
  end

  always @(posedge rst_ring_n) begin
    ring_released = 1;
  end

  // FALSE PATHS OF THE TOP
  // The top's func SDC takes the paths to the partitions' scan_in pins and the
  // release of each partition's reset to its cli*_ready as false. The first
  // holds only while scan_en_int is low outside test mode, the second only
  // while a partition's ready register is low in the cycle in which its reset
  // releases.
  logic [PARTS-1:0] part_rst_q = '0;
  wire [PARTS-1:0] ready_registers = {
    dut.u_part7.u_client_rx.ready_q, dut.u_part6.u_client_rx.ready_q,
    dut.u_part5.u_client_rx.ready_q, dut.u_part4.u_client_rx.ready_q,
    dut.u_part3.u_client_rx.ready_q, dut.u_part2.u_client_rx.ready_q,
    dut.u_part1.u_client_rx.ready_q, dut.u_part0.u_client_rx.ready_q};

  always @(posedge clk_core) begin
    if (test_mode === 1'b0 && dut.scan_en_int !== 1'b0) begin
      false_path_misses++;
      $display("XCHECK: scan_en_int is %b outside test mode at %0.3f ns", dut.scan_en_int, $realtime);
    end
    for (int p = 0; p < PARTS; p++) begin
      if (dut.part_rst_n[p] === 1'b1 && part_rst_q[p] !== 1'b1 && ready_registers[p] !== 1'b0) begin
        false_path_misses++;
        $display("XCHECK: u_part%0d ready register high as its reset releases at %0.3f ns",
                 p, $realtime);
      end
    end
    part_rst_q <= dut.part_rst_n;
  end

  // Outputs are sampled as a register on the clock would take them, before
  // the edge updates the design.
  always @(posedge clk_core) begin
    if (core_released) begin
      core_edges++;
    end

    if (core_edges >= CHECK_START) begin
      for (int p = 0; p < PARTS; p++) begin
        if ($isunknown(cli_ready[p])) begin
          report($sformatf("cli%0d_ready", p), $sformatf("%h", cli_ready[p]));
        end
        if ($isunknown(lane_start[p])) begin
          report($sformatf("lane%0d_start", p), $sformatf("%h", lane_start[p]));
        end
        if (lane_start[p] === 1'b1) begin
          lane_started[p] = 1;
        end
        if (lane_started[p] && $isunknown(lane_data[p])) begin
          report($sformatf("lane%0d_data", p), $sformatf("%h", lane_data[p]));
        end
      end
      if (lane_mode === 2'd2) begin
        mode_cycles++;
      end
      if ($isunknown(lane_mode)) begin
        report("lane_mode", $sformatf("%h", lane_mode));
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", $sformatf("%h", scan_out));
      end
    end
  end

  always @(posedge clk_ring) begin
    if (ring_released) begin
      ring_edges++;
    end

    if (ring_edges >= CHECK_START) begin
      if (ring_resp === 1'b1) begin
        responses++;
      end
      if ($isunknown(ring_ready)) begin
        report("ring_ready", $sformatf("%h", ring_ready));
      end
      if ($isunknown(ring_resp)) begin
        report("ring_resp", $sformatf("%h", ring_resp));
      end
      if ($isunknown(ring_err)) begin
        report("ring_err", $sformatf("%h", ring_err));
      end
    end
  end

  // RING HOST
  // A request is held from mid-cycle until an edge takes it, and a reset of
  // the ring may drop it without a response.
  task automatic ring_access(bit write, int node, int address, logic [31:0] data);
    int waited;

    @(negedge clk_ring);
    ring_req = 1;
    ring_write = write;
    ring_addr = {node[3:0], address[7:0]};
    ring_wdata = data;
    do begin
      @(posedge clk_ring);
    end while (ring_ready !== 1'b1);
    @(negedge clk_ring);
    ring_req = 0;
    waited = 0;
    while (ring_resp !== 1'b1 && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
  endtask

  // SEQUENCE
  int lanes_seen;

  initial begin
    #3000;
    $display("XCHECK: watchdog expired, a ring access never ended");
    unknowns++;
    finish();
  end

  initial begin
    #20 rst_test_n = 1;
    #70 rst_ring_n = 1;
    #3 rst_core_n = 1;

    // Line mode, commit, client enables and an access to an unused node
    ring_access(1, TOP_NODE, 8'h00, 32'd2);
    ring_access(1, TOP_NODE, 8'h02, 32'd1);
    ring_access(1, 0, 8'h00, 32'd1);
    ring_access(1, 7, 8'h00, 32'd3);
    ring_access(1, 12, 8'h00, 32'd0);
    #100;

    // Core reset alone
    #3.3 rst_core_n = 0;
    #20 rst_core_n = 1;
    #200;

    // Ring reset alone, during an access
    fork
      ring_access(0, 7, 8'h02, 32'd0);
      begin
        #35 rst_ring_n = 0;
        #40 rst_ring_n = 1;
      end
    join
    ring_access(0, 3, 8'h00, 32'd0);

    // Test reset alone
    #7.7 rst_test_n = 0;
    #10 rst_test_n = 1;
    #50;

    lanes_seen = 0;
    for (int p = 0; p < PARTS; p++) begin
      lanes_seen += lane_started[p];
    end
    if (lanes_seen != PARTS) begin
      $display("XCHECK: only %0d of %0d lanes started", lanes_seen, PARTS);
      unknowns++;
    end
    finish();
  end

endmodule
