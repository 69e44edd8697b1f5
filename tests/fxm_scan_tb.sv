`timescale 1ns / 1ps

module fxm_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int MAX_SHIFTS = 8192;
  localparam int MAX_ELEMENTS = 1024;
  localparam int REPORT_LIMIT = 8;

  // DESIGN
  logic          clk = 0;
  logic          clk_ring = 0;
  logic          rst_n = 1;
  logic          ring_rst_n = 1;
  logic [263:0]  cli_data;
  logic          cli_valid;
  wire           cli_ready;
  wire  [199:0]  lane_data;
  wire           lane_start;
  logic          mf_strobe;
  logic          ring_in_valid;
  logic          ring_in_write;
  logic          ring_in_done;
  logic [3:0]    ring_in_node;
  logic [7:0]    ring_in_addr;
  logic [31:0]   ring_in_data;
  wire           ring_out_valid;
  wire           ring_out_write;
  wire           ring_out_done;
  wire  [3:0]    ring_out_node;
  wire  [7:0]    ring_out_addr;
  wire  [31:0]   ring_out_data;
  logic [15:0]   scan_in = '0;
  logic          scan_en = 1;
  logic          test_mode = 1;
  wire  [15:0]   scan_out;

  fxm_partition dut (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .cli_data       (cli_data),
    .cli_valid      (cli_valid),
    .cli_ready      (cli_ready),
    .lane_data      (lane_data),
    .lane_start     (lane_start),
    .mf_strobe      (mf_strobe),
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
    .scan_in        (scan_in),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_out       (scan_out)
  );

  // CHAIN TABLE
  // Lengths, polarities and the order of the elements come from the scan
  // description, through the table generated from it.
  int                      chain_length [CHAINS];
  logic                    chain_inverted [CHAINS];
  int                      element_count [CHAINS];
  logic [MAX_ELEMENTS-1:0] element_latch [CHAINS];
  logic [MAX_ELEMENTS-1:0] element_polarity [CHAINS];
  logic [MAX_ELEMENTS-1:0] element_value [CHAINS];
  string                   element_name [CHAINS][MAX_ELEMENTS];
  logic [MAX_SHIFTS-1:0]   pattern [CHAINS];
  logic [MAX_SHIFTS-1:0]   sampled [CHAINS];
  int                      seed = 1;
  int                      failures = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $random(seed);
    end
    return word;
  endfunction

  `include "fxm_scan_chains.svh"
  `include "fxm_scan_memories.svh"

  // ELEMENTS
  // While the clocks are low, flop i of a chain (1 next to scan_in) holds the
  // bit shifted in i shifts ago, and a lockup latch is transparent and shows
  // the bit of the element before it.
  bit check_elements = 0;
  int element_checks = 0;
  int element_errors [CHAINS];

  task automatic compare_elements(input int index);
    int flops;
    logic expected;

    read_elements();
    for (int k = 0; k < CHAINS; k++) begin
      flops = 0;
      for (int e = 0; e < element_count[k]; e++) begin
        flops += !element_latch[k][e];
        if (index - flops < 0) begin
          continue;
        end
        expected = pattern[k][index - flops] ^ element_polarity[k][e];
        element_checks++;
        if (element_value[k][e] !== expected) begin
          if (element_errors[k] < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: %s %s at element %0d is %b after %0d shifts, expected %b", k,
                     element_latch[k][e] ? "lockup latch" : "flop", element_name[k][e], e, element_value[k][e],
                     index, expected);
          end
          element_errors[k]++;
        end
      end
    end
  endtask

  // One shift clock on both ports, which carry the same phase in shift.
  // scan_out is sampled late in the low phase, after the lockup latch has
  // opened.
  task automatic clock_cycle(input int index);
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][index];
    end
    #(PERIOD / 4);
    for (int k = 0; k < CHAINS; k++) begin
      sampled[k][index] = scan_out[k];
    end
    if (check_elements) begin
      compare_elements(index);
    end
    #(PERIOD / 4);
    clk = 1;
    clk_ring = 1;
    #(PERIOD / 2);
    clk = 0;
    clk_ring = 0;
  endtask

  // Shift count after which scan_out matches scan_in, or -1
  function automatic int delay_found(int k, int shifts, logic inverted);
    int found;
    int wrong;

    found = -1;
    for (int delay = shifts - 16; delay >= 0; delay--) begin
      wrong = 0;
      for (int t = delay; t < shifts; t++) begin
        wrong += (sampled[k][t] !== (pattern[k][t - delay] ^ inverted));
      end
      if (wrong == 0) begin
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    int longest;
    int shifts;
    int changed;

    load_chain_table();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (chain_length[k] > longest) ? chain_length[k] : longest;
      element_errors[k] = 0;
      if (element_count[k] < 1 || element_count[k] > MAX_ELEMENTS) begin
        $display("SCAN FAIL chain %0d has %0d described elements, the bench takes 1 to %0d", k, element_count[k],
                 MAX_ELEMENTS);
        $finish;
      end
    end
    shifts = 2 * longest;
    if (shifts + longest > MAX_SHIFTS) begin
      $display("SCAN FAIL chains of %0d flops exceed the bench's %0d shifts", longest, MAX_SHIFTS);
      $finish;
    end

    // INPUTS AND BANK OUTPUTS
    // The banks' output registers feed scan flops, and nothing loads them in
    // shift, so they start from random words as after a functional read.
    cli_data = {random_word(), random_word()};
    cli_valid = $random(seed);
    mf_strobe = $random(seed);
    ring_in_valid = $random(seed);
    ring_in_write = $random(seed);
    ring_in_done = $random(seed);
    ring_in_node = $random(seed);
    ring_in_addr = $random(seed);
    ring_in_data = $random(seed);
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < MAX_SHIFTS; t++) begin
        pattern[k][t] = $random(seed);
      end
    end
    #(PERIOD);
    preset_memories();

    // SHIFT
    check_elements = 1;
    for (int t = 0; t < shifts; t++) begin
      clock_cycle(t);
    end
    check_elements = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (element_errors[k] > 0) begin
        $display("SCAN FAIL chain %0d: %0d element contents differ from the description's order", k,
                 element_errors[k]);
        failures++;
      end
    end
    if (element_checks == 0) begin
      $display("SCAN FAIL no element content was compared");
      failures++;
    end else if (failures == 0) begin
      $display("SCAN elements: %0d contents compared over %0d shifts, all in the described order and polarity",
               element_checks, shifts);
    end

    // Length and polarity of each chain
    for (int k = 0; k < CHAINS; k++) begin
      int compared;
      int errors;
      int delay;
      int inverted_delay;

      compared = 0;
      errors = 0;
      for (int t = chain_length[k]; t < shifts; t++) begin
        compared++;
        if (sampled[k][t] !== (pattern[k][t - chain_length[k]] ^ chain_inverted[k])) begin
          if (errors < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: after shift %0d scan_out is %b, expected %b", k, t,
                     sampled[k][t], pattern[k][t - chain_length[k]] ^ chain_inverted[k]);
          end
          errors++;
        end
      end
      if (errors > 0) begin
        delay = delay_found(k, shifts, chain_inverted[k]);
        inverted_delay = delay_found(k, shifts, ~chain_inverted[k]);
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong for a described length of %0d flops", k, errors, compared,
                 chain_length[k]);
        if (delay >= 0) begin
          $display("SCAN FAIL chain %0d: the pattern leaves scan_out after %0d shifts", k, delay);
        end else if (inverted_delay >= 0) begin
          $display("SCAN FAIL chain %0d: the pattern leaves scan_out inverted after %0d shifts", k, inverted_delay);
        end else begin
          $display("SCAN FAIL chain %0d: the pattern never leaves scan_out", k);
        end
        failures++;
      end else begin
        $display("SCAN chain %0d: the pattern leaves scan_out after %0d shifts, %0d bits compared",
                 k, chain_length[k], compared);
      end
    end

    // CAPTURE
    // The clock ports are pulsed one after the other, since the core and ring
    // clocks are asynchronous in capture.
    scan_en = 0;
    #(PERIOD);
    clk = 1;
    #(PERIOD / 2);
    clk = 0;
    #(PERIOD / 2);
    clk_ring = 1;
    #(PERIOD / 2);
    clk_ring = 0;
    #(PERIOD / 2);
    scan_en = 1;
    #(PERIOD);

    // UNLOAD
    for (int t = 0; t < longest; t++) begin
      clock_cycle(shifts + t);
    end

    // Without a capture the unload would continue the shifted pattern, so the
    // bits that differ from it were captured from the functional logic.
    changed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int unknown;

      unknown = 0;
      for (int t = 0; t < chain_length[k]; t++) begin
        if (sampled[k][shifts + t] !== 1'b0 && sampled[k][shifts + t] !== 1'b1) begin
          if (unknown < REPORT_LIMIT) begin
            $display("SCAN FAIL chain %0d: unloaded bit %0d (flop %0d from scan_in) is %b", k, t,
                     chain_length[k] - t, sampled[k][shifts + t]);
          end
          unknown++;
        end else if (sampled[k][shifts + t] !== (pattern[k][shifts + t - chain_length[k]] ^ chain_inverted[k])) begin
          changed++;
        end
      end
      if (unknown > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d captured bits unknown", k, unknown, chain_length[k]);
        failures++;
      end
    end
    if (changed == 0) begin
      $display("SCAN FAIL the capture pulse changed no flop");
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN capture: all %0d chains unloaded without an unknown bit, %0d bits changed by the capture",
               CHAINS, changed);
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
