`timescale 1ns / 1fs

module fxm_clocks_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real TEST_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real TOLERANCE = 0.002;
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
  // A burst whose scan_en is first sampled high on test edge s makes
  // scan_en_int rise on edge s + 2, phase k rise on s + 3 + 4m + k and fall
  // two edges later (m = 0 to N - 1), and scan_en_int fall on s + 4N + 4.
  // Test edges s + 3 to s + 4N + 4 reach no clock as capture edges.
  int burst_start [MAX_BURSTS];
  int burst_shifts [MAX_BURSTS];
  int bursts = 0;
  int test_edge = 0;

  function automatic bit expect_shifting(int e);
    for (int b = 0; b < bursts; b++) begin
      if (e >= burst_start[b] + 2 && e < burst_start[b] + 4 * burst_shifts[b] + 4) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expect_phase(int k, int e);
    int offset;

    for (int b = 0; b < bursts; b++) begin
      offset = e - burst_start[b] - 3 - k;
      if (offset >= 0 && offset < 4 * burst_shifts[b] && offset % 4 < 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit expect_capture(int e);
    for (int b = 0; b < bursts; b++) begin
      if (e >= burst_start[b] + 3 && e <= burst_start[b] + 4 * burst_shifts[b] + 4) begin
        return 0;
      end
    end
    return 1;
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
  function automatic bit near(real value, real target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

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

  // SCAN ENABLE OVER THE PHASE PULSES
  // Sampled mid-cycle, so a phase edge must find scan_en_int high in the
  // half cycle before it as well as through the pulse.
  //
  // Hold from scan_en_int needs no check on the edges that these checks keep
  // free: no phase rises on an edge at which scan_en_int rises or falls, and
  // no output clock rises on an edge at which it falls.
  logic       enable_before = 0;
  logic [3:0] phase_before = 0;
  realtime    test_rise = 0;

  always @(posedge clk_test) begin
    test_rise = $realtime;
  end

  always @(negedge clk_test) begin
    if (test_mode) begin
      for (int k = 0; k < 4; k++) begin
        if (phase[k] && !scan_en_int) begin
          fail($sformatf("phase %0d high with scan_en_int low", k));
        end
        if (phase[k] && !phase_before[k] && !enable_before) begin
          fail($sformatf("phase %0d rose with scan_en_int low before the edge", k));
        end
        if (phase[k] && !phase_before[k] && scan_en_int !== enable_before) begin
          fail($sformatf("phase %0d rose on the edge at which scan_en_int %s", k, scan_en_int ? "rose" : "fell"));
        end
      end
      if (enable_before && !scan_en_int) begin
        for (int i = 0; i < OUTPUTS; i++) begin
          if (near(out_rise[i], test_rise)) begin
            fail($sformatf("%s rose on the edge at which scan_en_int fell", output_name(i)));
          end
        end
      end
    end
    enable_before = scan_en_int;
    phase_before = phase;
  end

  // MUX SELECTS
  always @(dut.shift_select) begin
    if (clk_test !== 1'b0 || phase !== 4'd0) begin
      fail($sformatf("shift select changed with clk_test %b and phases %b", clk_test, phase));
    end
  end

  always @(dut.ring_shift_select) begin
    if (clk_test !== 1'b0 || phase !== 4'd0 || clk_ring !== 1'b0) begin
      fail($sformatf("ring select changed with clk_test %b, clk_ring %b and phases %b", clk_test, clk_ring, phase));
    end
  end

  always @(test_mode) begin
    if (clk_core !== 1'b0 || clk_test !== 1'b0 || clk_ring !== 1'b0 || phase !== 4'd0) begin
      fail("test_mode changed with a clock high");
    end
  end

  // BURST LENGTH
  realtime enable_rise = 0;
  int phase0_rises = 0;
  int bursts_done = 0;

  always @(posedge scan_en_int) begin
    enable_rise = $realtime;
    phase0_rises = 0;
  end

  always @(posedge phase[0]) begin
    phase0_rises++;
  end

  always @(negedge scan_en_int) begin
    if (test_mode) begin
      if (bursts_done >= bursts) begin
        fail("scan_en_int fell outside a burst");
      end else begin
        if (phase0_rises != burst_shifts[bursts_done]) begin
          fail($sformatf("burst %0d gave %0d shifts, expected %0d", bursts_done, phase0_rises,
                         burst_shifts[bursts_done]));
        end
        if (!near($realtime - enable_rise, (4 * phase0_rises + 2) * TEST_PERIOD)) begin
          fail($sformatf("burst of %0d shifts took %0.2f test cycles", phase0_rises,
                         ($realtime - enable_rise) / TEST_PERIOD));
        end
        bursts_done++;
      end
    end
  end

  // TEST MODE CHECKS BY EDGE
  always @(posedge clk_test) begin
    if (test_mode) begin
      #(TEST_PERIOD / 4);
      if (scan_en_int !== expect_shifting(test_edge)) begin
        fail($sformatf("test edge %0d: scan_en_int %b, expected %b", test_edge, scan_en_int,
                       expect_shifting(test_edge)));
      end
      for (int k = 0; k < 4; k++) begin
        if (phase[k] !== expect_phase(k, test_edge)) begin
          fail($sformatf("test edge %0d: phase %0d is %b, expected %b", test_edge, k, phase[k],
                         expect_phase(k, test_edge)));
        end
      end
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

  // scan_en is held for 4N - 2 + extra test edges, so extra = 0 drops it at the
  // earliest edge that still gives N shifts and extra = 3 at the latest.
  task automatic shift_burst(int shifts, int extra);
    burst_start[bursts] = test_edge + 1;
    burst_shifts[bursts] = shifts;
    bursts++;
    for (int i = 0; i < 4 * shifts - 2 + extra; i++) begin
      tick(1);
    end
  endtask

  // The generator parks when scan_en has been low for 5 - extra edges, so the
  // capture window holds edges - 4 + extra capture edges.
  task automatic capture(int edges);
    for (int i = 0; i < edges; i++) begin
      tick(0);
    end
  endtask

  // The ring pulse falls between the select changes at the ends of the window.
  event ring_pulse;

  always @(ring_pulse) begin
    #(7.25 * TEST_PERIOD);
    clk_ring = 1;
    for (int k = 4; k < OUTPUTS; k++) begin
      if (k != 8) begin
        expected_rises[k]++;
      end
    end
    #(RING_PERIOD / 2);
    clk_ring = 0;
  end

  task automatic capture_with_ring(int edges);
    -> ring_pulse;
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
    #(12 * TEST_PERIOD);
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

    // Load, capture, unload at the earliest scan_en changes
    capture(3);
    shift_burst(3, 0);
    capture(5);
    shift_burst(3, 0);

    // Capture with a ring clock pulse, then bursts of every length of scan_en
    capture_with_ring(12);
    for (int extra = 0; extra < 4; extra++) begin
      shift_burst(1, extra);
      capture(6 - extra);
    end
    shift_burst(2, 1);
    capture(5);
    shift_burst(5, 3);
    capture(3);
    shift_burst(4, 2);
    capture(12);

    if (bursts_done != bursts) begin
      fail($sformatf("%0d of %0d bursts ended", bursts_done, bursts));
    end
    if (phase !== 4'd0) begin
      fail($sformatf("phases %b left high", phase));
    end

    $display("CLOCKS: %0d bursts in %0d test edges, pair_clk[3] rose %0d times, pair_clk_ring[3] %0d times",
             bursts_done, test_edge, rises[3], rises[7]);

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
