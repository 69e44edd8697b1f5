`timescale 1ns / 1ps

module fxm_bist_netlist_tb;

  import fxm_fault_pkg::*;

  localparam int PARTS = 8;
  localparam int BANKS = 4;
  localparam int FAULT_PART = 7;           // partition that takes the stuck cells

  // ring registers
  localparam int REG_CTRL = 8'h00;
  localparam int REG_BIST = 8'h01;
  localparam int REG_STATUS = 8'h02;

  // status bits
  localparam int BIST_BUSY = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_FAIL = 2;
  localparam int FAIL_BANKS = 8;
  localparam logic [11:0] BIST_FIELDS = 12'hF0F;     // BIST bits, without the client and lane bits
  localparam logic [11:0] CLEAN_STATUS = 12'h002;

  localparam int LANE_OUTPUT_CYCLES = 4;   // partition lane register to lane port
  localparam int DELAYS = 12;              // candidate lane delays, 0 to 11 cycles
  localparam int LANE_WORDS_NEEDED = 500;  // nonzero partition words per lane before the delay counts
  localparam int CLIENT_TIMEOUT = 9000;    // clk_core cycles from the enable to cli_ready high
  localparam int TRAFFIC_CYCLES = 1500;    // clk_core cycles of traffic once every client runs
  localparam int RING_TIMEOUT = 400;       // clk_ring cycles for one access
  localparam int BIST_TIMEOUT = 1000;      // clk_ring cycles from the first start to the last BIST_DONE
  localparam real WATCHDOG_NS = 40000.0;

  // CLOCKS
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
      #0.44445;
      clk_core = 0;
      #0.44445;
    end
  end

  initial begin
    #0.411;
    forever begin
      clk_test = 1;
      #0.625;
      clk_test = 0;
      #0.625;
    end
  end

  initial begin
    #3.217;
    forever begin
      clk_ring = 1;
      #5.0;
      clk_ring = 0;
      #5.0;
    end
  end

  // DESIGN
  logic [263:0] cli_data [PARTS];
  logic cli_valid [PARTS];
  wire cli_ready [PARTS];
  wire [199:0] lane_data [PARTS];
  wire lane_start [PARTS];
  wire [1:0] lane_mode;

  logic ring_req = 0;
  logic ring_write = 0;
  logic [11:0] ring_addr = '0;
  logic [31:0] ring_wdata = '0;
  wire ring_ready;
  wire ring_resp;
  wire [31:0] ring_rdata;
  wire ring_err;

  logic [23:0] scan_in = '0;
  logic scan_en = 0;
  logic test_mode = 0;
  wire [23:0] scan_out;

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

  // RUN STATE
  int misses = 0;
  int printed = 0;
  longint ring_edges = 0;

  function void miss(string text);
    misses++;
    if (printed < 40) begin
      $display("BIST FAIL %s", text);
      printed++;
    end
  endfunction

  always @(posedge clk_ring) begin
    ring_edges++;
  end

  // CLIENTS
  // Ethernet data blocks with random payload, valid in 25 of every 36 cycles,
  // the nominal rate. They give the lanes payload for the delay measurement.
  bit clients_on = 0;
  int client_phase = 0;
  int seed = 1;

  always @(posedge clk_core) begin
    client_phase = (client_phase + 1) % 36;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < 4; b++) begin
        cli_data[p][66 * b +: 66] <= {$random(seed), $random(seed), 2'b01};
      end
      cli_valid[p] <= clients_on && client_phase < 25;
    end
  end

  // LANE REGISTER PROBES
  // The partition's lane_data and lane_start pins come straight from its lane
  // register, and the instances keep their names in the top netlist.
  wire [200:0] part_word [PARTS];

  assign part_word[0] = {dut.u_part0.lane_start, dut.u_part0.lane_data};
  assign part_word[1] = {dut.u_part1.lane_start, dut.u_part1.lane_data};
  assign part_word[2] = {dut.u_part2.lane_start, dut.u_part2.lane_data};
  assign part_word[3] = {dut.u_part3.lane_start, dut.u_part3.lane_data};
  assign part_word[4] = {dut.u_part4.lane_start, dut.u_part4.lane_data};
  assign part_word[5] = {dut.u_part5.lane_start, dut.u_part5.lane_data};
  assign part_word[6] = {dut.u_part6.lane_start, dut.u_part6.lane_data};
  assign part_word[7] = {dut.u_part7.lane_start, dut.u_part7.lane_data};

  // LANE DELAY
  // Each lane port is compared on every clk_core edge with its partition's
  // lane register as sampled 0 to 11 edges before. The delay is the one
  // candidate that never mismatches from the core reset release to the first
  // BIST start, while the switch holds its identity set.
  logic [200:0] part_history [PARTS][DELAYS];
  int delay_misses [PARTS][DELAYS];
  int lane_words [PARTS];
  bit lane_timing = 0;

  always @(posedge clk_core) begin
    for (int p = 0; p < PARTS; p++) begin
      for (int d = DELAYS - 1; d > 0; d--) begin
        part_history[p][d] = part_history[p][d - 1];
      end
      part_history[p][0] = part_word[p];
      if (lane_timing) begin
        for (int d = 0; d < DELAYS; d++) begin
          if (part_history[p][d] !== {lane_start[p], lane_data[p]}) begin
            delay_misses[p][d]++;
          end
        end
        if (part_word[p] != '0) begin
          lane_words[p]++;
        end
      end
    end
  end

  function automatic int lane_delay(int p);
    int found;

    found = -1;
    for (int d = 0; d < DELAYS; d++) begin
      if (delay_misses[p][d] == 0) begin
        if (found >= 0) begin
          return -2;
        end
        found = d;
      end
    end
    return found;
  endfunction

  // RING HOST
  // Requests change at the falling clk_ring edge and responses are read there,
  // so that no bench assignment meets a clk_ring edge of the netlist.
  task automatic ring_access(input bit write, input int node, input int offset, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error);
    int waited;

    @(negedge clk_ring);
    ring_req = 1;
    ring_write = write;
    ring_addr = {node[3:0], offset[7:0]};
    ring_wdata = data;
    waited = 0;
    while (ring_ready !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    @(posedge clk_ring);
    #1;
    ring_req = 0;
    while (ring_resp !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    read_data = ring_rdata;
    error = ring_err;
    if (waited >= RING_TIMEOUT) begin
      miss($sformatf("ring access to node %0d offset %02h not answered in %0d clk_ring cycles",
                     node, offset, RING_TIMEOUT));
      error = 1;
    end
  endtask

  task automatic ring_write_checked(int node, int offset, logic [31:0] data);
    logic [31:0] read_data;
    bit error;

    ring_access(1, node, offset, data, read_data, error);
    if (error !== 1'b0 || read_data !== '0) begin
      miss($sformatf("write to node %0d offset %02h: ring_err %b, ring_rdata %08h", node, offset, error, read_data));
    end
  endtask

  task automatic ring_read_checked(int node, int offset, output logic [31:0] read_data);
    bit error;

    ring_access(0, node, offset, '0, read_data, error);
    if (error !== 1'b0) begin
      miss($sformatf("read of node %0d offset %02h: ring_err %b", node, offset, error));
    end
  endtask

  // RESETS
  task automatic power_on();
    repeat (4) @(posedge clk_core);
    repeat (3) @(posedge clk_ring);
    #1.3;
    rst_ring_n = 1;
    rst_test_n = 1;
    repeat (6) @(posedge clk_core);
    #0.3;
    rst_core_n = 1;
  endtask

  // FAULTS
  // The stuck cells of the RTL bench, one for each bank: bit 37 of u_gmp_bank0
  // at 0, bit 237 of u_gmp_bank1 at 1, bit 199 of u_ilv_bank0 at 0 and bit 138
  // of u_ilv_bank1 at 1.
  function automatic string bank_name(int number);
    case (number)
      0: return "u_gmp_bank0";
      1: return "u_gmp_bank1";
      2: return "u_ilv_bank0";
      default: return "u_ilv_bank1";
    endcase
  endfunction

  function automatic string plant_fault(int part, int faulty_bank);
    address[part] = 7 + 13 * faulty_bank;
    bit_index[part] = faulty_bank >= 2 ? 199 - 61 * (faulty_bank - 2) : 37 + 200 * faulty_bank;
    value[part] = faulty_bank[0];
    bridge[part] = 0;
    bank[part] = faulty_bank;
    return $sformatf("u_part%0d %s bit %0d stuck at %0d at address %0d", part, bank_name(faulty_bank),
                     bit_index[part], value[part], address[part]);
  endfunction

  // BIST IN ALL EIGHT PARTITIONS
  // A start write to each partition in turn, then STATUS of each polled until
  // BIST_DONE. fault_bank -1 is the clean pass.
  task automatic bist_pass(int number, int fault_part, int fault_bank);
    logic [31:0] status [PARTS];
    logic [11:0] expected [PARTS];
    longint first_start;
    longint last_done;
    string fault;
    string line;

    fault = "no fault";
    for (int p = 0; p < PARTS; p++) begin
      expected[p] = CLEAN_STATUS;
    end
    if (fault_bank >= 0) begin
      fault = plant_fault(fault_part, fault_bank);
      expected[fault_part] = CLEAN_STATUS | (12'd1 << BIST_FAIL) | (12'd1 << (FAIL_BANKS + fault_bank));
    end

    first_start = ring_edges;
    for (int p = 0; p < PARTS; p++) begin
      ring_write_checked(p, REG_BIST, 32'd1);
    end

    for (int p = 0; p < PARTS; p++) begin
      do begin
        ring_read_checked(p, REG_STATUS, status[p]);
        if (!status[p][BIST_DONE] && !status[p][BIST_BUSY]) begin
          miss($sformatf("pass %0d: u_part%0d neither busy nor done, STATUS %03h", number, p, status[p][11:0]));
        end
      end while (!status[p][BIST_DONE] && ring_edges - first_start < BIST_TIMEOUT);
      if (!status[p][BIST_DONE]) begin
        miss($sformatf("pass %0d: u_part%0d not done %0d clk_ring cycles after the first start",
                       number, p, BIST_TIMEOUT));
      end
    end
    last_done = ring_edges;
    bank[fault_part] = -1;

    line = "";
    for (int p = 0; p < PARTS; p++) begin
      line = {line, $sformatf(" %03h", status[p][11:0] & BIST_FIELDS)};
      if ((status[p][11:0] & BIST_FIELDS) !== expected[p]) begin
        miss($sformatf("pass %0d (%s): u_part%0d STATUS %03h, expected %03h under mask %03h",
                       number, fault, p, status[p][11:0], expected[p], BIST_FIELDS));
      end
    end
    $display("BIST pass %0d, %s: STATUS of u_part0 to u_part7%s, %0d clk_ring cycles from the first start",
             number, fault, line, last_done - first_start);

    // The planted fault must break the clean expectation, or it was never planted.
    if (fault_bank >= 0) begin
      if ((status[fault_part][11:0] & BIST_FIELDS) === CLEAN_STATUS) begin
        miss($sformatf("pass %0d: %s passed as clean", number, fault));
      end else begin
        $display("BIST pass %0d: the fault failed the clean expectation (%03h against %03h)",
                 number, status[fault_part][11:0] & BIST_FIELDS, CLEAN_STATUS);
      end
    end
  endtask

  // LANE REPORT
  task automatic report_lanes();
    int delay;
    int worst;
    int first;
    int fewest;
    string line;

    worst = -1;
    first = -1;
    fewest = lane_words[0];
    line = "";
    for (int p = 0; p < PARTS; p++) begin
      delay = lane_delay(p);
      fewest = lane_words[p] < fewest ? lane_words[p] : fewest;
      line = {line, $sformatf(" %0d", delay)};
      if (lane_words[p] < LANE_WORDS_NEEDED) begin
        miss($sformatf("lane%0d: %0d nonzero words of u_part%0d compared, too few for its delay", p, lane_words[p], p));
      end else if (delay == -2) begin
        miss($sformatf("lane%0d: more than one delay matches u_part%0d's lane register", p, p));
      end else if (delay < 0) begin
        miss($sformatf("lane%0d: no delay of 0 to %0d cycles matches u_part%0d's lane register", p, DELAYS - 1, p));
      end else begin
        worst = delay > worst ? delay : worst;
        first = first < 0 ? delay : first;
        if (delay != first) begin
          miss($sformatf("lane%0d: %0d cycles from u_part%0d's lane register, lane0 %0d", p, delay, p, first));
        end
      end
    end
    $display("BIST lane delays of lane0 to lane7:%s cycles, at least %0d nonzero partition words each",
             line, fewest);
    if (worst >= 0) begin
      $display("FIGURE lane_to_output_cycles=%0d", worst);
      if (worst != LANE_OUTPUT_CYCLES) begin
        miss($sformatf("partition lane register to lane port %0d cycles, specified %0d", worst, LANE_OUTPUT_CYCLES));
      end
    end
    $display("BIST figures: lane_to_output_cycles measured, strobe cycles not measured (the RTL bench has no figure %s",
             "for them), read_to_lane_cycles not measured (the RTL bench takes it from its model under client traffic)");
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("BIST FAIL watchdog at %.0f ns", $realtime);
    $finish;
  end

  // MAIN
  initial begin
    logic [31:0] read_data;

    for (int p = 0; p < PARTS; p++) begin
      lane_words[p] = 0;
      for (int d = 0; d < DELAYS; d++) begin
        delay_misses[p][d] = 0;
        part_history[p][d] = '0;
      end
    end

    power_on();
    lane_timing = 1;

    // traffic on every client
    clients_on = 1;
    for (int p = 0; p < PARTS; p++) begin
      ring_write_checked(p, REG_CTRL, 32'd1);
    end
    for (int p = 0; p < PARTS; p++) begin
      for (int waited = 0; cli_ready[p] !== 1'b1 && waited < CLIENT_TIMEOUT; waited++) begin
        @(posedge clk_core);
      end
      if (cli_ready[p] !== 1'b1) begin
        miss($sformatf("client %0d not started %0d clk_core cycles after its enable", p, CLIENT_TIMEOUT));
      end
    end
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);

    // Clients stopped, the first step of the procedure, while the lanes still
    // carry the buffered units
    for (int p = 0; p < PARTS; p++) begin
      ring_write_checked(p, REG_CTRL, 32'd0);
    end
    clients_on = 0;
    for (int p = 0; p < PARTS; p++) begin
      ring_read_checked(p, REG_STATUS, read_data);
      if ((read_data[11:0] & BIST_FIELDS) !== '0) begin
        miss($sformatf("u_part%0d STATUS %03h before BIST", p, read_data[11:0]));
      end
    end
    lane_timing = 0;
    report_lanes();

    bist_pass(0, FAULT_PART, -1);
    for (int b = 0; b < BANKS; b++) begin
      bist_pass(b + 1, FAULT_PART, b);
    end

    $display("BIST %0d misses at %.0f ns", misses, $realtime);
    if (misses == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL %0d misses", misses);
    end
    $finish;
  end

endmodule
