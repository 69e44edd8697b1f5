`timescale 1ns / 1ps

module fxm_scan_top_tb;

  `include "fxm_scan_top_sizes.svh"

  localparam real TEST_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_SHIFTS = LONGEST + EXTRA_SHIFTS;
  localparam int REPORT_LIMIT = 4;

  // DESIGN
  logic          clk_core = 0;
  logic          clk_test = 0;
  logic          clk_ring = 0;
  logic          rst_core_n = 0;
  logic          rst_ring_n = 0;
  logic          rst_test_n = 0;
  logic [263:0]  cli0_data;
  logic [263:0]  cli1_data;
  logic [263:0]  cli2_data;
  logic [263:0]  cli3_data;
  logic [263:0]  cli4_data;
  logic [263:0]  cli5_data;
  logic [263:0]  cli6_data;
  logic [263:0]  cli7_data;
  logic          cli0_valid;
  logic          cli1_valid;
  logic          cli2_valid;
  logic          cli3_valid;
  logic          cli4_valid;
  logic          cli5_valid;
  logic          cli6_valid;
  logic          cli7_valid;
  wire           cli0_ready;
  wire           cli1_ready;
  wire           cli2_ready;
  wire           cli3_ready;
  wire           cli4_ready;
  wire           cli5_ready;
  wire           cli6_ready;
  wire           cli7_ready;
  wire  [199:0]  lane0_data;
  wire  [199:0]  lane1_data;
  wire  [199:0]  lane2_data;
  wire  [199:0]  lane3_data;
  wire  [199:0]  lane4_data;
  wire  [199:0]  lane5_data;
  wire  [199:0]  lane6_data;
  wire  [199:0]  lane7_data;
  wire           lane0_start;
  wire           lane1_start;
  wire           lane2_start;
  wire           lane3_start;
  wire           lane4_start;
  wire           lane5_start;
  wire           lane6_start;
  wire           lane7_start;
  wire  [1:0]    lane_mode;
  logic          ring_req;
  logic          ring_write;
  logic [11:0]   ring_addr;
  logic [31:0]   ring_wdata;
  wire           ring_ready;
  wire           ring_resp;
  wire  [31:0]   ring_rdata;
  wire           ring_err;
  logic [23:0]   scan_in = '0;
  logic          scan_en = 0;
  logic          test_mode = 0;
  wire  [23:0]   scan_out /* verilator public_flat_rd */;

  // scan_out is public, because Verilator folded its bits 15 to 1 to a
  // constant in the strobe loop while the flops behind them toggled (on a
  // netlist with scan_out[23:16] undriven).
  fxm_top dut (.*);

  // CHAIN TABLE
  // Lengths, polarities, phases and the order of the elements come from the
  // scan description, through the table generated from it.
  logic                  chain_traced [CHAINS];
  int                    chain_length [CHAINS];
  logic                  chain_inverted [CHAINS];
  int                    chain_phase [CHAINS];
  int                    segment_count [CHAINS];
  int                    segment_start [CHAINS][SEGMENTS];
  string                 segment_name [CHAINS][SEGMENTS];
  int                    flop_probe [CHAINS][LONGEST];
  int                    flop_bit [CHAINS][LONGEST];
  logic                  flop_parity [CHAINS][LONGEST];
  int                    flop_phase [CHAINS][LONGEST];
  int                    latch_count [CHAINS];
  int                    latch_after [CHAINS][LATCHES];
  int                    latch_probe [CHAINS][LATCHES];
  int                    latch_bit [CHAINS][LATCHES];
  logic                  latch_parity [CHAINS][LATCHES];
  string                 latch_name [CHAINS][LATCHES];

  // Flop contents, each referred to the polarity of its chain's scan_in
  logic [LONGEST-1:0]    state [CHAINS];
  logic [LONGEST-1:0]    parked_state [CHAINS];
  logic [LONGEST-1:0]    expected_state [CHAINS];
  logic [LONGEST-1:0]    entry_state [CHAINS];
  logic [MAX_SHIFTS-1:0] pattern [CHAINS];
  logic [MAX_SHIFTS-1:0] sampled [CHAINS];
  logic [MAX_SHIFTS-1:0] expected_stream [CHAINS];

  int seed = 1;
  int failures = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $random(seed);
    end
    return word;
  endfunction

  // Each element is a bit of the probe bound into its partition or the top.
  // +chain_table= reads another table for the same probes.
  task automatic load_chain_table();
    int probe_of [string];
    int file;
    int c;
    int p;
    int value;
    int phase;
    int bit_index;
    string line;
    string kind;
    string name;
    string latch;
    string path;

    for (int i = 0; i < fxm_scan_probe::count; i++) begin
      probe_of[fxm_scan_probe::name[i]] = i;
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_traced[k] = 0;
      chain_length[k] = 0;
      chain_phase[k] = 0;
      segment_count[k] = 0;
      latch_count[k] = 0;
    end
    if (!$value$plusargs("chain_table=%s", path)) begin
      path = TABLE;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      void'($sscanf(line, "%s", kind));
      if (kind == "chain") begin
        void'($sscanf(line, "%s %d %d %d %d", kind, c, p, value, phase));
        chain_traced[c] = 1;
        chain_length[c] = p;
        chain_inverted[c] = value[0];
        chain_phase[c] = phase;
      end else if (kind == "segment") begin
        void'($sscanf(line, "%s %d %d %s", kind, c, p, name));
        segment_start[c][segment_count[c]] = p;
        segment_name[c][segment_count[c]] = name;
        segment_count[c]++;
      end else if (kind == "flop") begin
        void'($sscanf(line, "%s %d %d %d %s %d %d", kind, c, p, value, name, bit_index, phase));
        if (!probe_of.exists(name)) begin
          $display("SCAN ERROR no probe %s", name);
          $finish;
        end
        flop_probe[c][p] = probe_of[name];
        flop_bit[c][p] = bit_index;
        flop_parity[c][p] = value[0];
        flop_phase[c][p] = phase;
      end else if (kind == "latch") begin
        void'($sscanf(line, "%s %d %d %d %s %d %s", kind, c, p, value, name, bit_index, latch));
        if (!probe_of.exists(name)) begin
          $display("SCAN ERROR no probe %s", name);
          $finish;
        end
        latch_after[c][latch_count[c]] = p;
        latch_probe[c][latch_count[c]] = probe_of[name];
        latch_bit[c][latch_count[c]] = bit_index;
        latch_parity[c][latch_count[c]] = value[0];
        latch_name[c][latch_count[c]] = latch;
        latch_count[c]++;
      end
    end
    $fclose(file);
  endtask

  task automatic read_state();
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < chain_length[c]; p++) begin
        state[c][p] = fxm_scan_probe::bits[flop_probe[c][p]][flop_bit[c][p]] ^ flop_parity[c][p];
      end
    end
  endtask

  function automatic string segment_of(int c, int position);
    string name;
    name = "?";
    for (int s = 0; s < segment_count[c]; s++) begin
      if (position >= segment_start[c][s]) begin
        name = segment_name[c][s];
      end
    end
    return name;
  endfunction

  // BURST SCHEDULE
  // A burst whose scan_en is first sampled high on test edge s shifts on the
  // rises of phase k at edges s + 4 + 4m + k (m = 0 to N - 1). Edge s + 2 is
  // the last capture edge before it, the generator parks on edge
  // p = s + 4N + 5, and edge p + 2 is the first capture edge after it.
  int test_edge = 0;
  int bursts = 0;
  int burst_start = -100;
  int burst_shifts = 0;
  int park_edge = -1;
  int park_shifts = 0;
  int last_park_edge = -1;
  int checked_bursts = 0;

  task automatic drive_scan_in(int edge_number);
    int offset;

    offset = edge_number - burst_start - 4;
    if (offset >= 0 && offset % 4 == 0 && offset / 4 < burst_shifts) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][offset / 4];
      end
    end
  endtask

  // scan_out is strobed before each rise of the phase of the chain's last flop.
  task automatic strobe_scan_out(int edge_number);
    int offset;

    for (int c = 0; c < CHAINS; c++) begin
      offset = edge_number - burst_start - 4 - chain_phase[c];
      if (chain_traced[c] && offset >= 0 && offset % 4 == 0 && offset / 4 < burst_shifts) begin
        sampled[c][offset / 4] = scan_out[c];
      end
    end
  endtask

  // BEFORE A BURST
  // After the last capture edge, the expected load and unload follow from the
  // flops' contents and the new pattern.
  task automatic before_burst(int edge_number);
    int changed;
    int flops;

    read_state();
    changed = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_traced[c]) begin
        continue;
      end
      entry_state[c] = state[c];
      for (int p = 0; p < chain_length[c]; p++) begin
        flops++;
        changed += (last_park_edge >= 0 && state[c][p] !== parked_state[c][p]);
        expected_state[c][p] = (p < burst_shifts) ? pattern[c][burst_shifts - 1 - p] : state[c][p - burst_shifts];
      end
      for (int m = 0; m < burst_shifts; m++) begin
        expected_stream[c][m] = ((m < chain_length[c]) ? state[c][chain_length[c] - 1 - m] :
                                 pattern[c][m - chain_length[c]]) ^ chain_inverted[c];
      end
    end
    if (last_park_edge >= 0) begin
      $display("SCAN capture before burst %0d: %0d test edges, %0d of %0d flops changed", bursts - 1,
               edge_number - last_park_edge, changed, flops);
      if (changed == 0) begin
        $display("SCAN FAIL the capture before burst %0d changed no flop", bursts - 1);
        failures++;
      end
    end
    park_edge = burst_start + 4 * burst_shifts + 5;
    park_shifts = burst_shifts;
  endtask

  // PHASES
  // In the first shift of a burst, phase k rises on edge s + 4 + k. The flops
  // on phases 0 to k have then taken the bit of the element before them, and
  // the others still hold what the capture left.
  int phase_bits = 0;

  task automatic check_phases(int k);
    int errors;
    int reported;
    logic expected;

    read_state();
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_traced[c]) begin
        continue;
      end
      errors = 0;
      reported = 0;
      for (int p = 0; p < chain_length[c]; p++) begin
        phase_bits++;
        if (flop_phase[c][p] <= k) begin
          expected = (p == 0) ? pattern[c][0] : entry_state[c][p - 1];
        end else begin
          expected = entry_state[c][p];
        end
        if (state[c][p] !== expected) begin
          if (reported < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: flop %0d (%s) on phase %0d holds %b after phase %0d rose in burst %0d, expected %b",
                     c, p, segment_of(c, p), flop_phase[c][p], state[c][p], k, checked_bursts, expected);
            reported++;
          end
          errors++;
        end
      end
      if (errors > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d flops off their described phase as phase %0d rose in burst %0d", c,
                 errors, chain_length[c], k, checked_bursts);
        failures++;
      end
    end
  endtask

  // AFTER A BURST
  // With every phase low, each lockup latch is transparent and shows the
  // flop before it.
  task automatic after_burst(int edge_number);
    int load_errors;
    int unload_errors;
    int latch_errors;
    int load_bits;
    int unload_bits;
    int latch_bits;
    int reported;
    logic shown;
    logic expected;

    read_state();
    load_bits = 0;
    unload_bits = 0;
    latch_bits = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_traced[c]) begin
        continue;
      end
      parked_state[c] = state[c];
      load_errors = 0;
      unload_errors = 0;
      latch_errors = 0;
      reported = 0;
      for (int p = 0; p < chain_length[c]; p++) begin
        load_bits++;
        if (state[c][p] !== expected_state[c][p]) begin
          if (reported < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: flop %0d (%s) holds %b after burst %0d, expected %b", c, p,
                     segment_of(c, p), state[c][p], checked_bursts, expected_state[c][p]);
            reported++;
          end
          load_errors++;
        end
      end
      for (int m = 0; m < park_shifts; m++) begin
        unload_bits++;
        if (sampled[c][m] !== expected_stream[c][m]) begin
          if (reported < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: scan_out before shift %0d of burst %0d is %b, expected %b", c, m,
                     checked_bursts, sampled[c][m], expected_stream[c][m]);
            reported++;
          end
          unload_errors++;
        end
      end
      for (int l = 0; l < latch_count[c]; l++) begin
        latch_bits++;
        shown = fxm_scan_probe::bits[latch_probe[c][l]][latch_bit[c][l]] ^ latch_parity[c][l];
        expected = (latch_after[c][l] >= 0) ? state[c][latch_after[c][l]] : scan_in[c];
        if (shown !== expected) begin
          if (reported < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: lockup latch %s after flop %0d (%s) shows %b after burst %0d, expected %b",
                     c, latch_name[c][l], latch_after[c][l], segment_of(c, latch_after[c][l]), shown, checked_bursts,
                     expected);
            reported++;
          end
          latch_errors++;
        end
      end
      if (load_errors > 0 || unload_errors > 0 || latch_errors > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d flops loaded wrong, %0d of %0d unloaded bits wrong, %0d of %0d lockup latches wrong in burst %0d",
                 c, load_errors, chain_length[c], unload_errors, park_shifts, latch_errors, latch_count[c],
                 checked_bursts);
        failures++;
      end
    end
    $display("SCAN burst %0d: %0d shifts, %0d flop contents, %0d unloaded bits and %0d lockup latches compared, and %0d flop contents as the phases rose",
             checked_bursts, park_shifts, load_bits, unload_bits, latch_bits, phase_bits);
    phase_bits = 0;
    last_park_edge = edge_number;
    checked_bursts++;
  endtask

  // TESTER
  // Inputs change a quarter cycle after the falling edge of clk_test, and
  // scan_out is strobed an eighth of a cycle before the rising edge.
  task automatic tick(bit enable);
    int edge_number;

    edge_number = test_edge + 1;
    #(TEST_PERIOD / 4);
    scan_en = enable;
    drive_scan_in(edge_number);
    #(TEST_PERIOD / 8);
    strobe_scan_out(edge_number);
    #(TEST_PERIOD / 8);
    test_edge = edge_number;
    clk_test = 1;
    #(TEST_PERIOD / 4);
    if (edge_number == burst_start + 2) begin
      before_burst(edge_number);
    end
    if (edge_number >= burst_start + 4 && edge_number <= burst_start + 7) begin
      check_phases(edge_number - burst_start - 4);
    end
    if (edge_number == park_edge) begin
      after_burst(edge_number);
    end
    #(TEST_PERIOD / 4);
    clk_test = 0;
  endtask

  // scan_en is sampled high on 4N - 1 + extra test edges, which gives N shifts
  // for extra = 0 to 3. extra = 0 lowers it at the earliest edge.
  task automatic shift_burst(int shifts, int extra);
    burst_start = test_edge + 1;
    burst_shifts = shifts;
    bursts++;
    for (int c = 0; c < CHAINS; c++) begin
      for (int m = 0; m < shifts; m++) begin
        pattern[c][m] = $random(seed);
      end
    end
    for (int i = 0; i < 4 * shifts - 1 + extra; i++) begin
      tick(1'b1);
    end
  endtask

  task automatic idle(int edges);
    for (int i = 0; i < edges; i++) begin
      tick(1'b0);
    end
  endtask

  // The window after a burst captures on edges p + 2 to s + 2 of the next
  // burst, so scan_en is sampled high again on p + edges - 1, the earliest
  // edge that gives that many capture edges. A single capture edge raises it
  // before the generator has parked. With ring set, one clk_ring pulse rises
  // on the window's second capture edge and falls before the selects change
  // again, which needs six capture edges or more.
  int ring_edge = -1;

  always @(posedge clk_test) begin
    if (test_edge == ring_edge) begin
      #(3 * TEST_PERIOD / 8);
      clk_ring = 1;
      #(RING_PERIOD / 2);
      clk_ring = 0;
    end
  end

  task automatic capture(int edges, bit ring);
    int low_edges;

    low_edges = park_edge + edges - 2 - test_edge;
    if (low_edges < 1 || (ring && edges < 6)) begin
      $display("SCAN FAIL a window of %0d capture edges cannot follow burst %0d", edges, bursts - 1);
      failures++;
    end
    if (ring) begin
      ring_edge = park_edge + 3;
    end
    idle(low_edges);
  endtask

  // SEQUENCE
  initial begin
    int traced;
    int shifts;

    #(TEST_PERIOD / 8);
    load_chain_table();
    traced = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_traced[c]) begin
        chain_length[c] = 0;
        chain_phase[c] = 0;
        $display("SCAN chain %0d is not in the netlist and is not simulated", c);
      end else begin
        traced++;
      end
    end
    shifts = LONGEST + EXTRA_SHIFTS;
    $display("SCAN %0d of %0d chains traced, longest %0d flops, %0d shifts a long burst", traced, CHAINS, LONGEST,
             shifts);
    if (traced == 0) begin
      $display("SCAN FAIL no chain to simulate");
      $finish;
    end

    // Functional inputs are held at random values throughout.
    cli0_data = {random_word(), random_word()};
    cli1_data = {random_word(), random_word()};
    cli2_data = {random_word(), random_word()};
    cli3_data = {random_word(), random_word()};
    cli4_data = {random_word(), random_word()};
    cli5_data = {random_word(), random_word()};
    cli6_data = {random_word(), random_word()};
    cli7_data = {random_word(), random_word()};
    {cli7_valid, cli6_valid, cli5_valid, cli4_valid, cli3_valid, cli2_valid, cli1_valid, cli0_valid} = 8'($random(seed));
    ring_req = 0;
    ring_write = 0;
    ring_addr = 12'($random(seed));
    ring_wdata = $random(seed);

    // Test reset with clk_test running, then test mode with every clock low
    repeat (8) begin
      #(TEST_PERIOD / 2) clk_test = 1;
      #(TEST_PERIOD / 2) clk_test = 0;
    end
    rst_test_n = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    #(TEST_PERIOD);
    test_mode = 1;
    #(TEST_PERIOD);
    idle(3);

    // Load, capture on clk_test, unload and load
    shift_burst(shifts, 0);
    capture(1, 1'b0);
    shift_burst(shifts, 0);

    // Capture on clk_test and clk_ring, unload and load
    capture(10, 1'b1);
    shift_burst(shifts, 0);

    // Short bursts at every length of scan_en, one capture edge after each
    capture(1, 1'b0);
    for (int extra = 0; extra < 4; extra++) begin
      shift_burst(1, extra);
      capture(1, 1'b0);
    end
    shift_burst(5, 3);
    capture(1, 1'b0);
    shift_burst(2, 1);
    capture(1, 1'b0);
    shift_burst(3, 2);
    capture(1, 1'b0);

    // Final unload
    shift_burst(shifts, 3);
    capture(6, 1'b0);

    if (checked_bursts != bursts) begin
      $display("SCAN FAIL %0d of %0d bursts were checked", checked_bursts, bursts);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
