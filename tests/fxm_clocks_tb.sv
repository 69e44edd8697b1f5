`timescale 1ns / 1fs

module fxm_clocks_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real TEST_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real SETTLE_TIME = 1.5 * TEST_PERIOD;
  localparam real TOLERANCE = 0.002;
  localparam real SETTLE_STEP = 1.0e-6;
  localparam int REPORT_LIMIT = 30;
  localparam int MAX_BURSTS = 32;

  // Output clocks in checking order: pair clocks, pair ring clocks, top clocks
  localparam int OUTPUTS = 10;

  // DESIGN
  logic       clk_core = 0;
  logic       clk_test = 0;
  logic       clk_ring = 0;
  logic       rst_core_n = 0;
  logic       rst_ring_n = 0;
  logic       rst_test_n = 0;
  logic       scan_en = 0;
  logic       test_mode = 0;
  wire  [3:0] pair_clk;
  wire  [3:0] pair_clk_ring;
  wire        top_clk;
  wire        top_clk_ring;
  wire        scan_en_int;
  wire        core_rst_n;
  wire  [7:0] part_rst_n;
  wire        ring_rst_n;

  fxm_test_clocks dut (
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

  wire [3:0]         phase = dut.phase;
  wire               shift_select = dut.shift_select;
  wire               ring_select = dut.ring_shift_select;
  wire [OUTPUTS-1:0] out_clk = {top_clk_ring, top_clk, pair_clk_ring, pair_clk};

  function automatic string output_name(int i);
    if (i < 4) begin
      return $sformatf("pair_clk[%0d]", i);
    end else if (i < 8) begin
      return $sformatf("pair_clk_ring[%0d]", i - 4);
    end else if (i == 8) begin
      return "top_clk";
    end
    return "top_clk_ring";
  endfunction

  function automatic bit near(real value, real target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  // REPORTING
  int errors = 0;

  task automatic finish();
    if (errors == 0) begin
      $display("CLOCKS PASS");
    end else begin
      $display("CLOCKS FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(string text);
    errors++;
    $display("CLOCKS: %s at %0.3f ns", text, $realtime);
    if (errors == REPORT_LIMIT) begin
      finish();
    end
  endtask

  // EXPECTED SCHEDULE
  // Test edges count the rising edges of clk_test in test mode from 1. A burst
  // of N shifts whose scan_en is first sampled high on edge s raises phase k
  // on s + 4 + 4m + k for two edges (m = 0 to N - 1) and parks on
  // p = s + 4N + 5. scan_en_int is high from the falling edge after s + 2 to
  // the one after p, the selects to the one after p + 1, and every rising
  // edge that finds the selects low is a capture edge.
  int burst_start [MAX_BURSTS];
  int burst_shifts [MAX_BURSTS];
  int bursts = 0;
  int test_edge = 0;

  function automatic int park_edge(int b);
    return burst_start[b] + 4 * burst_shifts[b] + 5;
  endfunction

  // after_fall selects the half cycle that follows the falling edge after e.
  function automatic bit expect_enable(int e, bit after_fall);
    for (int b = 0; b < bursts; b++) begin
      if (after_fall ? (e >= burst_start[b] + 2 && e <= park_edge(b) - 1) :
                       (e >= burst_start[b] + 3 && e <= park_edge(b))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expect_select(int e, bit after_fall);
    for (int b = 0; b < bursts; b++) begin
      if (after_fall ? (e >= burst_start[b] + 2 && e <= park_edge(b)) :
                       (e >= burst_start[b] + 3 && e <= park_edge(b) + 1)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expect_phase(int k, int e);
    int offset;

    for (int b = 0; b < bursts; b++) begin
      offset = e - burst_start[b] - 4 - k;
      if (offset >= 0 && offset < 4 * burst_shifts[b] && offset % 4 < 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expect_capture(int e);
    return !expect_select(e, 0);
  endfunction

  // EDGE COUNTS
  int rises [OUTPUTS];
  int expected_rises [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      rises[i] = 0;
      expected_rises[i] = 0;
    end
  end

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_count
    always @(posedge out_clk[i]) begin
      rises[i]++;
    end
  end

  task automatic compare_rises(string where);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (rises[i] != expected_rises[i]) begin
        fail($sformatf("%s has %0d rising edges %s, expected %0d", output_name(i), rises[i], where,
                       expected_rises[i]));
        rises[i] = expected_rises[i];
      end
    end
  endtask

  // PULSE WIDTHS
  // Every output pulse is a whole pulse of its source, and no low time is
  // shorter than half a test cycle, so a runt from a mux switch shows here.
  realtime out_rise [OUTPUTS];
  realtime out_fall [OUTPUTS];

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_width
    initial begin
      out_rise[i] = 0;
      out_fall[i] = 0;
    end

    always @(out_clk[i]) begin
      if (out_clk[i] === 1'b1) begin
        if (test_mode && $realtime - out_fall[i] < TEST_PERIOD / 2 - TOLERANCE) begin
          fail($sformatf("%s low for %0.3f ns", output_name(i), $realtime - out_fall[i]));
        end
        out_rise[i] = $realtime;
      end else if (out_clk[i] === 1'b0) begin
        if (test_mode && !near($realtime - out_rise[i], TEST_PERIOD / 2) &&
            !near($realtime - out_rise[i], 2 * TEST_PERIOD) && !near($realtime - out_rise[i], RING_PERIOD / 2)) begin
          fail($sformatf("%s high for %0.3f ns", output_name(i), $realtime - out_rise[i]));
        end
        out_fall[i] = $realtime;
      end else begin
        fail($sformatf("%s is unknown", output_name(i)));
      end
    end
  end

  // Phases leave their unknown start state on the first test edge.
  realtime phase_rise [4] = '{-1.0, -1.0, -1.0, -1.0};

  for (genvar k = 0; k < 4; k++) begin : g_phase
    always @(posedge phase[k]) begin
      phase_rise[k] = $realtime;
    end

    always @(negedge phase[k]) begin
      if (phase_rise[k] >= 0 && !near($realtime - phase_rise[k], 2 * TEST_PERIOD)) begin
        fail($sformatf("phase %0d pulse of %0.3f ns", k, $realtime - phase_rise[k]));
      end
    end
  end

  // SCAN ENABLE SETTLING
  // scan_en_settle: scan_en_int and the selects change on a falling edge of
  // clk_test with clk_test and every phase low, the selects rise with
  // scan_en_int and fall one test cycle after it, and no output clock rises
  // within one and a half test cycles of a change of scan_en_int or a rise of
  // the selects. A select fall is not timed against the output clocks, since
  // the first capture edge follows it by half a test cycle.
  realtime test_fall = -1.0;
  realtime enable_rise_time = -100.0;
  realtime enable_fall_time = -100.0;
  realtime settle_from = -100.0;
  string   settle_cause = "";
  bit      settle_rising = 0;
  bit      settle_pending = 0;
  bit      settle_short = 0;
  bit      settle_back_to_back = 0;
  int      settle_checks [2] = '{0, 0};
  int      short_burst_checks = 0;
  int      back_to_back_checks = 0;
  int      enable_shifts = 0;

  always @(negedge clk_test) begin
    test_fall = $realtime;
  end

  // Levels are taken at the change and judged one femtosecond later, once the
  // other updates of the same edge have landed.
  task automatic settle_change(string name, logic value, bit ring);
    realtime changed;
    logic    test_level;
    logic    ring_level;
    logic [3:0] phase_level;

    changed = $realtime;
    test_level = clk_test;
    ring_level = clk_ring;
    phase_level = phase;
    #(SETTLE_STEP);
    if (test_level !== 1'b0 || phase_level !== 4'd0 || (ring && ring_level !== 1'b0)) begin
      fail($sformatf("scan_en_settle: %s changed to %b with clk_test %b, clk_ring %b and phases %b", name, value,
                     test_level, ring_level, phase_level));
    end
    if (!near(changed, test_fall)) begin
      fail($sformatf("scan_en_settle: %s changed to %b %0.3f ns after a falling edge of clk_test", name, value,
                     changed - test_fall));
    end
  endtask

  task automatic select_order(string name, logic value);
    realtime changed;

    changed = $realtime;
    #(SETTLE_STEP);
    if (value === 1'b1 && !near(changed, enable_rise_time)) begin
      fail($sformatf("scan_en_settle: %s rose %0.3f ns after the last rise of scan_en_int, expected together", name,
                     changed - enable_rise_time));
    end
    if (value === 1'b0 && !near(changed - enable_fall_time, TEST_PERIOD)) begin
      fail($sformatf("scan_en_settle: %s fell %0.3f ns after scan_en_int, expected one test cycle", name,
                     changed - enable_fall_time));
    end
  endtask

  always @(scan_en_int) begin
    if (test_mode === 1'b1) begin
      if (scan_en_int === 1'b1) begin
        settle_back_to_back = ($realtime - enable_fall_time < 2.5 * TEST_PERIOD);
        enable_rise_time = $realtime;
        enable_shifts = 0;
      end else begin
        settle_short = (enable_shifts == 1);
        enable_fall_time = $realtime;
      end
      settle_from = $realtime;
      settle_cause = scan_en_int ? "scan_en_int rose" : "scan_en_int fell";
      settle_rising = scan_en_int;
      settle_pending = 1;
      settle_change("scan_en_int", scan_en_int, 0);
    end
  end

  always @(posedge phase[0]) begin
    enable_shifts++;
  end

  always @(shift_select) begin
    settle_change("shift_select", shift_select, 0);
  end

  always @(ring_select) begin
    settle_change("ring select", ring_select, 1);
  end

  always @(shift_select) begin
    if (test_mode === 1'b1) begin
      if (shift_select === 1'b1) begin
        settle_from = $realtime;
        settle_cause = "shift_select rose";
      end
      select_order("shift_select", shift_select);
    end
  end

  always @(ring_select) begin
    if (test_mode === 1'b1) begin
      if (ring_select === 1'b1) begin
        settle_from = $realtime;
        settle_cause = "ring select rose";
      end
      select_order("ring select", ring_select);
    end
  end

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_settle
    always @(posedge out_clk[i]) begin
      if (test_mode === 1'b1) begin
        if ($realtime - settle_from < SETTLE_TIME - TOLERANCE) begin
          fail($sformatf("scan_en_settle: %s rose %0.3f ns after %s, within %0.3f ns", output_name(i),
                         $realtime - settle_from, settle_cause, SETTLE_TIME));
        end
        if (settle_pending) begin
          settle_checks[settle_rising]++;
          short_burst_checks += (!settle_rising && settle_short);
          back_to_back_checks += (settle_rising && settle_back_to_back);
          settle_pending = 0;
        end
      end
    end
  end

  // SCAN ENABLE OVER THE PHASE PULSES
  // Sampled a quarter cycle after each clock edge, so that every phase rise
  // finds scan_en_int high in the half cycle before it and through the pulse.
  logic enable_before = 0;

  task automatic check_phases_enabled(bit at_rise);
    for (int k = 0; k < 4; k++) begin
      if (phase[k] && !scan_en_int) begin
        fail($sformatf("phase %0d high with scan_en_int low", k));
      end
      if (at_rise && phase[k] && near(phase_rise[k], $realtime - TEST_PERIOD / 4) && !enable_before) begin
        fail($sformatf("phase %0d rose with scan_en_int low before the edge", k));
      end
    end
    enable_before = scan_en_int;
  endtask

  // TEST MODE CHECKS BY HALF CYCLE
  task automatic check_levels(bit after_fall);
    string where;

    where = $sformatf("test edge %0d", test_edge);
    if (after_fall) begin
      where = {where, " + 1/2"};
    end
    if (scan_en_int !== expect_enable(test_edge, after_fall)) begin
      fail($sformatf("%s: scan_en_int %b, expected %b", where, scan_en_int, expect_enable(test_edge, after_fall)));
    end
    if (shift_select !== expect_select(test_edge, after_fall)) begin
      fail($sformatf("%s: shift_select %b, expected %b", where, shift_select, expect_select(test_edge, after_fall)));
    end
    if (ring_select !== expect_select(test_edge, after_fall)) begin
      fail($sformatf("%s: ring select %b, expected %b", where, ring_select, expect_select(test_edge, after_fall)));
    end
    for (int k = 0; k < 4; k++) begin
      if (phase[k] !== expect_phase(k, test_edge)) begin
        fail($sformatf("%s: phase %0d is %b, expected %b", where, k, phase[k], expect_phase(k, test_edge)));
      end
    end
  endtask

  // A rising edge of clk_test that the selects pass is a capture edge, and so
  // is a rising edge of clk_ring that the ring select passes.
  always @(posedge clk_test) begin
    logic capture_edge;

    if (test_mode) begin
      capture_edge = (shift_select === 1'b0);
      #(TEST_PERIOD / 4);
      if (capture_edge && (enable_before !== 1'b0 || scan_en_int !== 1'b0)) begin
        fail($sformatf("capture edge %0d with scan_en_int high", test_edge));
      end
      check_phases_enabled(1);
      check_levels(0);
      for (int k = 0; k < 4; k++) begin
        if (expect_capture(test_edge)) begin
          expected_rises[k]++;
        end
        if (expect_phase(k, test_edge) && !expect_phase(k, test_edge - 1)) begin
          expected_rises[k]++;
          expected_rises[4 + k]++;
        end
      end
      expected_rises[8] = expected_rises[0];
      expected_rises[9] = expected_rises[4];
      compare_rises($sformatf("after test edge %0d", test_edge));
    end
  end

  always @(negedge clk_test) begin
    if (test_mode) begin
      #(TEST_PERIOD / 4);
      check_phases_enabled(0);
      check_levels(1);
    end
  end

  always @(posedge clk_ring) begin
    if (test_mode && ring_select === 1'b0 && scan_en_int !== 1'b0) begin
      fail("clk_ring capture edge with scan_en_int high");
    end
  end

  // MUX SELECTS AND TEST MODE
  always @(test_mode) begin
    if (clk_core !== 1'b0 || clk_test !== 1'b0 || clk_ring !== 1'b0 || phase !== 4'd0) begin
      fail("test_mode changed with a clock high");
    end
  end

  // BURST LENGTH
  // The generator leaves park one test cycle before the first phase 0 rise
  // and parks on the last phase fall.
  realtime enable_rise = 0;
  realtime first_shift = -1.0;
  realtime last_phase_fall = -1.0;
  int phase0_rises = 0;
  int bursts_done = 0;

  always @(posedge scan_en_int) begin
    enable_rise = $realtime;
    first_shift = -1.0;
    phase0_rises = 0;
  end

  always @(posedge phase[0]) begin
    if (phase0_rises == 0) begin
      first_shift = $realtime;
    end
    phase0_rises++;
  end

  always @(negedge phase[0] or negedge phase[1] or negedge phase[2] or negedge phase[3]) begin
    last_phase_fall = $realtime;
  end

  always @(negedge scan_en_int) begin
    if (test_mode) begin
      if (bursts_done >= bursts) begin
        fail("scan_en_int fell outside a burst");
      end else if (phase0_rises == 0) begin
        fail($sformatf("burst %0d gave no shift", bursts_done));
        bursts_done++;
      end else begin
        if (phase0_rises != burst_shifts[bursts_done]) begin
          fail($sformatf("burst %0d gave %0d shifts, expected %0d", bursts_done, phase0_rises,
                         burst_shifts[bursts_done]));
        end
        if (!near(last_phase_fall - first_shift + TEST_PERIOD, (4 * phase0_rises + 2) * TEST_PERIOD)) begin
          fail($sformatf("burst of %0d shifts took %0.2f test cycles", phase0_rises,
                         (last_phase_fall - first_shift + TEST_PERIOD) / TEST_PERIOD));
        end
        if (!near(first_shift - enable_rise, 1.5 * TEST_PERIOD)) begin
          fail($sformatf("burst %0d: phase 0 first rose %0.3f ns after scan_en_int", bursts_done,
                         first_shift - enable_rise));
        end
        if (!near($realtime - last_phase_fall, TEST_PERIOD / 2)) begin
          fail($sformatf("burst %0d: scan_en_int fell %0.3f ns after the last phase", bursts_done,
                         $realtime - last_phase_fall));
        end
        bursts_done++;
      end
    end
  end

  // TESTER
  // Inputs change a quarter cycle after the falling edge of clk_test.
  task automatic tick(bit enable);
    #(TEST_PERIOD / 4);
    scan_en = enable;
    #(TEST_PERIOD / 4);
    test_edge++;
    clk_test = 1;
    #(TEST_PERIOD / 2);
    clk_test = 0;
  endtask

  task automatic idle(int edges);
    for (int i = 0; i < edges; i++) begin
      tick(0);
    end
  endtask

  // scan_en is sampled high on 4N - 1 + extra test edges, so extra = 0 drops it
  // at the earliest edge that still gives N shifts and extra = 3 at the latest.
  task automatic shift_burst(int shifts, int extra);
    burst_start[bursts] = test_edge + 1;
    burst_shifts[bursts] = shifts;
    bursts++;
    for (int i = 0; i < 4 * shifts - 1 + extra; i++) begin
      tick(1);
    end
  endtask

  // Edges p + 2 to s + 2 capture, so scan_en is sampled high again on
  // p + edges - 1. One edge raises it before the generator has parked.
  task automatic capture(int edges);
    int low_edges;

    low_edges = park_edge(bursts - 1) + edges - 2 - test_edge;
    if (low_edges < 1) begin
      fail($sformatf("a window of %0d capture edges cannot follow burst %0d", edges, bursts - 1));
    end
    idle(low_edges);
  endtask

  // The ring pulse rises on the fourth capture edge after the selects change
  // and stays clear of the changes at both ends of the window.
  task automatic capture_with_ring(int edges);
    int ring_edge;

    ring_edge = park_edge(bursts - 1) + 3;
    if (edges < 8) begin
      fail($sformatf("a window of %0d capture edges is too short for a ring pulse", edges));
    end
    fork
      begin
        wait (test_edge == ring_edge);
        #(3 * TEST_PERIOD / 8);
        clk_ring = 1;
        for (int k = 4; k < OUTPUTS; k++) begin
          if (k != 8) begin
            expected_rises[k]++;
          end
        end
        #(RING_PERIOD / 2);
        clk_ring = 0;
      end
    join_none
    capture(edges);
  endtask

  // FUNCTIONAL MODE
  // The pair and top clocks follow clk_core and clk_ring whatever scan_en
  // and clk_test do.
  bit func_clocks = 0;
  int core_rises = 0;
  int ring_rises = 0;

  always @(posedge clk_core) begin
    core_rises++;
  end

  always @(posedge clk_ring) begin
    if (!test_mode) begin
      ring_rises++;
    end
  end

  always @(clk_core or clk_ring) begin
    if (!test_mode) begin
      #(TOLERANCE);
      if (pair_clk !== {4{clk_core}} || top_clk !== clk_core) begin
        fail($sformatf("core clocks %b %b, clk_core %b", pair_clk, top_clk, clk_core));
      end
      if (pair_clk_ring !== {4{clk_ring}} || top_clk_ring !== clk_ring) begin
        fail($sformatf("ring clocks %b %b, clk_ring %b", pair_clk_ring, top_clk_ring, clk_ring));
      end
    end
  end

  always @(posedge clk_test) begin
    if (!test_mode && scan_en_int !== 1'b0) begin
      fail("scan_en_int high outside test mode");
    end
  end

  always begin
    wait (func_clocks);
    #(CORE_PERIOD / 2) clk_core = 1;
    #(CORE_PERIOD / 2) clk_core = 0;
  end

  always begin
    wait (func_clocks);
    #(RING_PERIOD / 2) clk_ring = 1;
    #(RING_PERIOD / 2) clk_ring = 0;
  end

  always begin
    wait (func_clocks);
    #(TEST_PERIOD / 2) clk_test = 1;
    #(TEST_PERIOD / 2) clk_test = 0;
  end

  // scan_en toggles while the functional clocks run, then stays low until the
  // generator has parked, so that no phase pulse is cut when clk_test stops.
  task automatic run_functional(int toggles);
    int core_start;
    int ring_start;

    core_start = core_rises;
    ring_start = ring_rises;
    for (int i = 0; i < OUTPUTS; i++) begin
      rises[i] = 0;
    end
    func_clocks = 1;
    repeat (toggles) begin
      #(7 * TEST_PERIOD);
      scan_en = ~scan_en;
    end
    scan_en = 0;
    #(16 * TEST_PERIOD);
    func_clocks = 0;
    #(2 * RING_PERIOD);
    for (int i = 0; i < OUTPUTS; i++) begin
      expected_rises[i] = (i < 4 || i == 8) ? core_rises - core_start : ring_rises - ring_start;
    end
    compare_rises("in functional mode");
  endtask

  // SEQUENCE
  initial begin
    // Test reset with clk_test running, then the functional clocks
    repeat (8) begin
      #(TEST_PERIOD / 2) clk_test = 1;
      #(TEST_PERIOD / 2) clk_test = 0;
    end
    rst_test_n = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    run_functional(7);

    // Enter test mode with every clock stopped low
    test_mode = 1;
    for (int i = 0; i < OUTPUTS; i++) begin
      rises[i] = 0;
      expected_rises[i] = 0;
    end

    // Load, capture once, unload at the earliest scan_en changes
    idle(3);
    shift_burst(3, 0);
    capture(1);
    shift_burst(3, 0);

    // Capture with a ring clock pulse, then one-shift bursts at every length
    // of scan_en, each raised again before the generator parks
    capture_with_ring(9);
    for (int extra = 0; extra < 4; extra++) begin
      shift_burst(1, extra);
      capture(1);
    end

    // Longer bursts and windows
    shift_burst(2, 1);
    capture(2);
    shift_burst(5, 3);
    capture(3);
    shift_burst(4, 2);
    capture_with_ring(12);
    shift_burst(1, 0);
    idle(14);

    if (bursts_done != bursts) begin
      fail($sformatf("%0d of %0d bursts ended", bursts_done, bursts));
    end
    if (phase !== 4'd0) begin
      fail($sformatf("phases %b left high", phase));
    end

    // Every direction of scan_en_settle must have met an output clock edge.
    if (settle_checks[1] == 0 || settle_checks[0] == 0) begin
      fail($sformatf("scan_en_settle checked %0d changes to shift and %0d to capture", settle_checks[1],
                     settle_checks[0]));
    end
    if (short_burst_checks == 0 || back_to_back_checks == 0) begin
      fail($sformatf("scan_en_settle checked %0d one-shift bursts and %0d raises before the generator parked",
                     short_burst_checks, back_to_back_checks));
    end

    $display("CLOCKS: %0d bursts in %0d test edges, pair_clk[3] rose %0d times, pair_clk_ring[3] %0d times",
             bursts_done, test_edge, rises[3], rises[7]);
    $display("CLOCKS: scan_en_settle checked %0d changes to shift and %0d to capture, %0d %s, %0d %s",
             settle_checks[1], settle_checks[0], short_burst_checks, "after one-shift bursts", back_to_back_checks,
             "raised again before the generator parked");

    // Leave test mode and run the functional clocks again, with a core reset
    // in their midst for the partition reset check
    #(TEST_PERIOD);
    test_mode = 0;
    fork
      begin
        #(10 * TEST_PERIOD + 0.3);
        rst_core_n = 0;
        #(4 * TEST_PERIOD);
        rst_core_n = 1;
      end
    join_none
    run_functional(3);

    finish();
  end

  // PARTITION RESETS
  // Every partition's reset is the top's core reset: both fall at once with
  // rst_core_n and leave reset on the same top_clk edge.
  always @(posedge top_clk or negedge rst_core_n) begin : partition_reset_check
    #(TOLERANCE * 5);
    if (part_rst_n !== {8{core_rst_n}}) begin
      fail($sformatf("partition resets %b with the core reset %b", part_rst_n, core_rst_n));
    end
    if (rst_core_n === 1'b0 && core_rst_n !== 1'b0) begin
      fail("core reset high with rst_core_n low");
    end
  end

endmodule
