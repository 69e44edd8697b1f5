`timescale 1ns / 1ps

module fxm_tb;

  import fxm_model::*;

  localparam int PARTS = 8;
  localparam int DEPTH = fxm_pkg::ILV_DEPTH;
  localparam int LATENCY_BOUND = 2 * DEPTH + 9;
  localparam int LANE_OUTPUT_BOUND = 4;     // partition lane register to lane port

  // ring registers
  localparam int TOP_NODE = 8;
  localparam int REG_CTRL = 8'h00;
  localparam int REG_BIST = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_GID = 8'h03;
  localparam int REG_CM = 8'h04;
  localparam int REG_LINE_MODE = 8'h00;
  localparam int REG_SELECT = 8'h01;
  localparam int REG_COMMIT = 8'h02;
  localparam int SELECT_IDENTITY = 16'hE4E4;

  // status bits
  localparam int BIST_BUSY = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_FAIL = 2;
  localparam int BIST_REFUSED = 3;
  localparam int OVERFLOW = 4;
  localparam int UNDERFLOW = 5;
  localparam int LANE_RUN = 6;
  localparam int CLIENT_RUN = 7;

  // bench bounds, in clk_core cycles
  localparam int SETTING_SETTLE = 40;       // ring register to the core side
  localparam int STOP_BOUND = 8;            // response of a disabling write to cli_ready low
  localparam int START_BOUND = 8 + 2 + 3 + 12 + DEPTH + LANE_PIPELINE;  // core reset release to lane_start
  localparam int RING_TIMEOUT = 400;        // clk_ring cycles for one access
  localparam int BIST_TIMEOUT = 12000;      // clk_core cycles for one BIST run
  localparam int BIST_PASS_CYCLES = 2 * 10 * 64;  // both backgrounds with bist_bank 0
  localparam int RESET_PHASES = 24;         // short core resets across one clk_ring period
  localparam int RESET_SPACING = 282;       // 25 clk_ring cycles and 0.4 ns
  localparam int LONG_RESET = 500;          // core reset with three ring reads inside
  localparam int CM_FIRST_CROSSING = 4;     // clk_ring cycles from core reset release to CM 0
  localparam int GID_FIRST_TOGGLE = 3;      // clk_ring edges from the rise of rst_ring_n to the first GID request
  localparam int GID_TOGGLE_EDGES = 3;      // clk_ring edges from one GID request toggle to the next
  localparam int GID_RESETS = 6;            // short core resets started inside a GID crossing
  localparam int GID_RELEASE_LEAD = 2;      // clk_core edges from the rise of rst_core_n to a GID request toggle, at least
  localparam int FRAME_CHECKED = 300;       // core reset release to the first frame's overhead checked
  localparam int CM_RELEASE_TOGGLE = 4;     // clk_core edges from the rise of rst_core_n to the first CM request toggle
  localparam int CM_TOGGLE_EDGES = 3;       // clk_ring edges from one CM acknowledgement to the next
  localparam int CM_ANSWER = 3;             // clk_core edges from an acknowledgement's clk_ring edge to the next request toggle
  localparam int CM_RESET = 20;             // clk_core cycles of the short core reset at a CM crossing
  localparam int RING_RELEASE_LEAD = 2;     // clk_core cycles, at least, from the ring side leaving reset to a frame_req
  localparam int SHIFT_ENTRY = 7400;        // clk_core cycle by which every lane carries client units
  localparam int SHIFT_TEST_CYCLES = 2400;  // clk_test cycles with scan_en high, 600 shifts
  localparam int SHIFT_OUTPUT_BUDGET = 2000;  // ps, lane port output budget in shift
  localparam int CONTROL_DELAY = 17;        // clk_core edges to cli_ready low after a CTRL write and its hops
  localparam int RESET_STOP_DELAY = 6;      // clk_core edges to cli_ready low after a ring reset
  localparam int BIST_STATE_MASK = (1 << BIST_BUSY) | (1 << BIST_DONE) | (1 << LANE_RUN) | (1 << CLIENT_RUN);
  localparam int CM_RESETS = 8;             // short core resets, each with a nonzero Cm held
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  real core_period = 0.8889;
  real test_period = 1.25;
  real ring_period = 10.0;
  bit core_clock_on = 1;
  bit ring_clock_on = 1;

  logic clk_core = 0;
  logic clk_test = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic rst_test_n = 0;

  initial begin
    #0.137;
    forever begin
      if (core_clock_on) begin
        clk_core = 1;
      end
      #(core_period / 2);
      clk_core = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #0.411;
    forever begin
      clk_test = 1;
      #(test_period / 2);
      clk_test = 0;
      #(test_period / 2);
    end
  end

  initial begin
    #3.217;
    forever begin
      if (ring_clock_on) begin
        clk_ring = 1;
      end
      #(ring_period / 2);
      clk_ring = 0;
      #(ring_period / 2);
    end
  end

  // DESIGN PORTS
  logic [263:0] cli_data [PARTS];
  logic cli_valid [PARTS];
  wire cli_ready [PARTS];
  wire [199:0] lane_data [PARTS];
  wire lane_start [PARTS];
  wire [1:0] lane_mode;

  int ring_tickets = 0;
  int ring_serving = 0;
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

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      cli_data[p] = '0;
      cli_valid[p] = 0;
    end
  end

  fxm_top dut (
    .clk_core     (clk_core),
    .clk_test     (clk_test),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .rst_test_n   (rst_test_n),
    .cli0_data    (cli_data[0]),
    .cli1_data    (cli_data[1]),
    .cli2_data    (cli_data[2]),
    .cli3_data    (cli_data[3]),
    .cli4_data    (cli_data[4]),
    .cli5_data    (cli_data[5]),
    .cli6_data    (cli_data[6]),
    .cli7_data    (cli_data[7]),
    .cli0_valid   (cli_valid[0]),
    .cli1_valid   (cli_valid[1]),
    .cli2_valid   (cli_valid[2]),
    .cli3_valid   (cli_valid[3]),
    .cli4_valid   (cli_valid[4]),
    .cli5_valid   (cli_valid[5]),
    .cli6_valid   (cli_valid[6]),
    .cli7_valid   (cli_valid[7]),
    .cli0_ready   (cli_ready[0]),
    .cli1_ready   (cli_ready[1]),
    .cli2_ready   (cli_ready[2]),
    .cli3_ready   (cli_ready[3]),
    .cli4_ready   (cli_ready[4]),
    .cli5_ready   (cli_ready[5]),
    .cli6_ready   (cli_ready[6]),
    .cli7_ready   (cli_ready[7]),
    .lane0_data   (lane_data[0]),
    .lane1_data   (lane_data[1]),
    .lane2_data   (lane_data[2]),
    .lane3_data   (lane_data[3]),
    .lane4_data   (lane_data[4]),
    .lane5_data   (lane_data[5]),
    .lane6_data   (lane_data[6]),
    .lane7_data   (lane_data[7]),
    .lane0_start  (lane_start[0]),
    .lane1_start  (lane_start[1]),
    .lane2_start  (lane_start[2]),
    .lane3_start  (lane_start[3]),
    .lane4_start  (lane_start[4]),
    .lane5_start  (lane_start[5]),
    .lane6_start  (lane_start[6]),
    .lane7_start  (lane_start[7]),
    .lane_mode    (lane_mode),
    .ring_req     (ring_req),
    .ring_write   (ring_write),
    .ring_addr    (ring_addr),
    .ring_wdata   (ring_wdata),
    .ring_ready   (ring_ready),
    .ring_resp    (ring_resp),
    .ring_rdata   (ring_rdata),
    .ring_err     (ring_err),
    .scan_in      (scan_in),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  longint seed = 1;
  longint random_state = 64'h9E37_79B9_7F4A_7C15;
  longint cycle = 0;
  int misses = 0;
  int replaced_model_misses = 0;   // misses of models replaced during the run
  int printed = 0;
  bit judging = 0;

  fxm_partition_model models [PARTS];
  logic [31:0] gid_value [PARTS];
  bit client_kind [PARTS];         // 0 Ethernet, 1 ODU
  bit burst_mode [PARTS];
  bit bursting [PARTS];
  int credit [PARTS];
  bit type_register [PARTS];
  int force_valid [PARTS];          // cycles of valid forced high
  int force_idle [PARTS];           // cycles of valid forced low
  longint ready_low_from [PARTS];   // cli_ready must be low from this cycle
  longint ready_low_until [PARTS];  // through this one
  bit low_until_rejoin [PARTS];
  bit client_enabled [PARTS];       // CLIENT_EN as last written
  bit start_pending [PARTS];        // a stopped client was enabled
  longint enable_taken [PARTS];
  longint enable_answered [PARTS];
  bit ready_seen [PARTS];

  int route [PARTS];               // partition seen at each lane port
  int next_route [PARTS];
  logic [1:0] mode_expected = 2'd0;
  logic [1:0] mode_next = 2'd0;
  bit switch_armed = 0;
  longint switch_after = 0;
  longint switch_cycle = -1;
  longint mode_grace_until = 0;

  longint ring_edges = 0;
  real ring_edge_ns = 0.0;
  longint ring_release_edge = 0;
  real core_edge_ns = 0.0;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -1;
  longint first_start_after_release = -1;
  bit ring_reset_on = 0;

  function void miss(string text);
    misses++;
    if (printed < 40) begin
      $display("mismatch: %s", text);
      printed++;
    end
  endfunction

  // xorshift64, so that stimulus does not depend on the simulator's own generator
  function automatic logic [63:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  // CLIENT DATA
  function automatic logic [263:0] client_word(bit kind);
    logic [263:0] word;
    logic [1:0] header;
    int pick;

    if (kind) begin
      for (int i = 0; i < 5; i++) begin
        word[64 * i +: 64] = draw();
      end
      return word;
    end
    for (int i = 0; i < 4; i++) begin
      pick = draw_below(100);
      header = pick < 88 ? 2'b01 : pick < 98 ? 2'b10 : pick < 99 ? 2'b00 : 2'b11;
      word[66 * i +: 66] = {draw(), header};
    end
    return word;
  endfunction

  // Valid for the next cycle. The credit counts accepted units against the nominal rate and is
  // kept within +/-12 units, so that any window stays within the +/-24 bound.
  function automatic bit next_valid(int p);
    int numerator;
    int denominator;
    int bound;

    numerator = client_kind[p] ? 8 : 25;
    denominator = client_kind[p] ? 11 : 36;
    if (force_valid[p] > 0) begin
      force_valid[p]--;
      return 1;
    end
    if (force_idle[p] > 0) begin
      force_idle[p]--;
      return 0;
    end
    if (burst_mode[p]) begin
      bound = 12 * denominator;
      if (bursting[p] && credit[p] + denominator - numerator > bound) begin
        bursting[p] = 0;
      end else if (!bursting[p] && credit[p] - numerator < -bound) begin
        bursting[p] = 1;
      end
      return bursting[p];
    end
    bound = 11 * denominator;
    if (credit[p] + denominator - numerator > bound) begin
      return 0;
    end
    if (credit[p] - numerator < -bound) begin
      return 1;
    end
    return draw_below(denominator) < numerator;
  endfunction

  // CLIENT START
  // First frame whose prefill_req may start a stopped client enabled at edge after. The client
  // must also have been seen stopped at that frame's frame_req, so that the buffer was emptied.
  function automatic longint start_frame(int p, longint after);
    longint frame;

    frame = 0;
    while ((models[p].ready_rise_edge(frame) <= after || models[p].ready_at(models[p].frame_req_edge(frame))) && frame < 64) begin
      frame++;
    end
    return frame;
  endfunction

  // An enable that lands between request and response may catch a prefill_req or miss it.
  function void check_start(int p, bit rose);
    longint first;
    longint late;

    if (!start_pending[p] || !models[p].anchored || enable_answered[p] < 0) begin
      return;
    end
    first = models[p].ready_rise_edge(start_frame(p, enable_taken[p]));
    late = first > enable_answered[p] ? first : models[p].ready_rise_edge(start_frame(p, first));
    if (rose) begin
      if (cycle != first && cycle != late) begin
        miss($sformatf("cycle %0d: client %0d started, expected at the prefill_req edge %0d", cycle, p, first));
      end
      start_pending[p] = 0;
    end else if (cycle > late) begin
      miss($sformatf("cycle %0d: client %0d not started at the prefill_req edge %0d", cycle, p, late));
      start_pending[p] = 0;
    end
  endfunction

  // LANE REGISTER TO LANE PORT
  // No port shows the partition's lane register, and the bench stays outside the design. A core
  // reset clears that register on the edge at which cli_ready first shows the reset, while the
  // top's lane data registers carry no reset. The last nonzero word at a lane port after that
  // edge therefore left the partition's register on the edge before it, and its distance from the
  // clearing edge is the latency. Only resets that find the client running are timed, since only
  // then does cli_ready show the edge. laneN_start is reset at the top and shows nothing here.
  // A word that happens to be zero reads one cycle short, hence the worst over lanes and resets.
  longint clear_edge [PARTS];        // per encoder: edge that cleared its partition's lane register, -1 if none
  int lane_output_cycles [PARTS];    // per encoder: worst latency seen, -1 until timed
  int lane_output_resets [PARTS];    // per encoder: core resets timed
  int feeding [PARTS];               // per encoder: partition routed to it before the reset
  bit ready_before [PARTS];
  bit reset_before = 0;

  function void time_lane_outputs();
    int p;

    for (int e = 0; e < PARTS; e++) begin
      p = feeding[e];
      if (rst_core_n === 1'b1) begin
        clear_edge[e] = -1;
      end else if (judging && reset_before && ready_before[p] && cli_ready[p] === 1'b0) begin
        clear_edge[e] = cycle;
        lane_output_resets[e]++;
      end
      if (clear_edge[e] >= 0 && lane_data[e] !== '0 && cycle - clear_edge[e] > lane_output_cycles[e]) begin
        lane_output_cycles[e] = int'(cycle - clear_edge[e]);
      end
    end

    for (int q = 0; q < PARTS; q++) begin
      ready_before[q] = cli_ready[q] === 1'b1;
    end
    if (rst_core_n === 1'b1) begin
      feeding = route;
    end
    reset_before = rst_core_n === 1'b1;
  endfunction

  function automatic bit lane_outputs_timed(string name);
    return name == "reset_core" || name == "reset_core_gid";
  endfunction

  // CORE SIDE MONITOR AND DRIVERS
  int run_length [PARTS];
  int gap_length [PARTS];
  int longest_run [PARTS];
  int longest_gap [PARTS];

  always @(posedge clk_core) begin
    int fed [PARTS];
    bit valid;
    int numerator;
    int denominator;

    cycle++;
    core_edge_ns = $realtime;
    time_lane_outputs();

    if (judging) begin
      // lane switch at the period start after a commit
      if (switch_armed && cycle > switch_after && lane_start[0]) begin
        route = next_route;
        mode_expected = mode_next;
        switch_armed = 0;
        switch_cycle = cycle;
      end

      for (int p = 0; p < PARTS; p++) begin
        if (cli_valid[p] && cli_ready[p]) begin
          models[p].accept(cli_data[p], client_kind[p], cycle);
        end
        models[p].ready(cli_ready[p], cycle);
        check_start(p, cli_ready[p] && !ready_seen[p]);
        ready_seen[p] = cli_ready[p];
        if (low_until_rejoin[p] && models[p].rejoin_cycle > ready_low_from[p]) begin
          ready_low_until[p] = models[p].rejoin_cycle;
          low_until_rejoin[p] = 0;
        end
        if (cli_ready[p] && cycle >= ready_low_from[p] && cycle <= ready_low_until[p]) begin
          miss($sformatf("cycle %0d: cli%0d_ready high while it must be low", cycle, p));
        end
        fed[p] = -1;
      end

      for (int e = 0; e < PARTS; e++) begin
        if (fed[route[e]] < 0) begin
          models[route[e]].lane(lane_data[e], lane_start[e], cycle);
          fed[route[e]] = e;
        end else if (lane_data[e] != lane_data[fed[route[e]]] || lane_start[e] != lane_start[fed[route[e]]]) begin
          miss($sformatf("cycle %0d: lane %0d differs from lane %0d of the same partition", cycle, e, fed[route[e]]));
        end
        if (!models[route[e]].lane_idle() && !models[route[0]].lane_idle() && lane_start[e] != lane_start[0]) begin
          miss($sformatf("cycle %0d: lane%0d_start differs from lane0_start", cycle, e));
        end
      end

      if (cycle > mode_grace_until && lane_mode != mode_expected) begin
        miss($sformatf("cycle %0d: lane_mode %0d, expected %0d", cycle, lane_mode, mode_expected));
      end

      if (core_release_cycle >= 0 && first_start_after_release < 0 && lane_start[0]) begin
        first_start_after_release = cycle;
        if (cycle - core_release_cycle > START_BOUND) begin
          miss($sformatf("cycle %0d: first lane_start %0d cycles after core reset release, bound %0d",
                         cycle, cycle - core_release_cycle, START_BOUND));
        end
      end
    end

    // client drivers
    for (int p = 0; p < PARTS; p++) begin
      numerator = client_kind[p] ? 8 : 25;
      denominator = client_kind[p] ? 11 : 36;
      if (cli_ready[p] === 1'b1) begin
        credit[p] += (cli_valid[p] ? denominator : 0) - numerator;
        if (cli_valid[p]) begin
          run_length[p]++;
          gap_length[p] = 0;
          longest_run[p] = run_length[p] > longest_run[p] ? run_length[p] : longest_run[p];
        end else begin
          gap_length[p]++;
          run_length[p] = 0;
          longest_gap[p] = gap_length[p] > longest_gap[p] ? gap_length[p] : longest_gap[p];
        end
      end else begin
        credit[p] = 0;
        bursting[p] = 1;
        run_length[p] = 0;
        gap_length[p] = 0;
      end
      valid = next_valid(p);
      cli_valid[p] <= valid;
      cli_data[p] <= client_word(client_kind[p]);
    end
  end

  always @(posedge clk_ring) begin
    ring_edges++;
    ring_edge_ns = $realtime;
  end

  always @(posedge clk_ring) begin
    if (judging && ring_reset_on && ring_ready === 1'b1) begin
      miss($sformatf("cycle %0d: ring_ready high in ring reset", cycle));
    end
  end

  // RING HOST
  task automatic ring_access(input bit write, input int node, input int address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output longint taken, output longint answered);
    int waited;
    int turn;

    // one request at a time, forked callers in turn
    turn = ring_tickets;
    ring_tickets++;
    while (turn != ring_serving) begin
      @(posedge clk_ring);
    end
    ring_req <= 1;
    ring_write <= write;
    ring_addr <= {node[3:0], address[7:0]};
    ring_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_ring);
      waited++;
    end while (ring_ready !== 1'b1 && waited < RING_TIMEOUT);
    taken = cycle;
    ring_req <= 0;
    waited = 0;
    do begin
      @(posedge clk_ring);
      waited++;
    end while (ring_resp !== 1'b1 && waited < RING_TIMEOUT);
    answered = cycle;
    read_data = ring_rdata;
    error = ring_err;
    ring_serving++;
    if (waited >= RING_TIMEOUT) begin
      miss($sformatf("ring access node %0d address %02h timed out", node, address));
    end
  endtask

  task automatic ring_write_expect(int node, int address, logic [31:0] data, bit error_expected);
    logic [31:0] read_data;
    bit error;
    longint taken;
    longint answered;

    ring_access(1, node, address, data, read_data, error, taken, answered);
    if (error !== error_expected) begin
      miss($sformatf("write node %0d address %02h: ring_err %0d, expected %0d", node, address, error, error_expected));
    end
    if (read_data !== '0) begin
      miss($sformatf("write node %0d address %02h: ring_rdata %08h, expected 0", node, address, read_data));
    end
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] read_data, output longint answered);
    bit error;
    longint taken;

    ring_access(0, node, address, '0, read_data, error, taken, answered);
    if (error !== (node > TOP_NODE)) begin
      miss($sformatf("read node %0d address %02h: ring_err %0d", node, address, error));
    end
  endtask

  task automatic ring_read_expect(int node, int address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] read_data;
    longint answered;

    ring_read(node, address, read_data, answered);
    if ((read_data & mask) !== (expected & mask)) begin
      miss($sformatf("cycle %0d: %s: node %0d address %02h read %08h, expected %08h under mask %08h",
                     answered, what, node, address, read_data, expected, mask));
    end
  endtask

  // settings that reach the frame overhead
  task automatic set_gid(int p, logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    longint taken;
    longint answered;

    ring_access(1, p, REG_GID, value, read_data, error, taken, answered);
    gid_value[p] = value;
    models[p].gid_change(value, taken, answered + SETTING_SETTLE);
  endtask

  task automatic set_control(int p, bit enable, bit kind);
    logic [31:0] read_data;
    bit error;
    longint taken;
    longint answered;
    longint cycle_of_start;

    // the client may start before the response comes back
    start_pending[p] = enable && !client_enabled[p] && !low_until_rejoin[p];
    enable_answered[p] = -1;
    ring_access(1, p, REG_CTRL, {30'd0, kind, enable}, read_data, error, taken, answered);
    enable_taken[p] = taken;
    enable_answered[p] = answered;
    if (start_pending[p] && cli_ready[p]) begin
      cycle_of_start = models[p].ready_changes[models[p].ready_changes.size() - 1];
      if (cycle_of_start != models[p].ready_rise_edge(start_frame(p, taken))) begin
        miss($sformatf("cycle %0d: client %0d started, expected at the prefill_req edge %0d",
                       cycle_of_start, p, models[p].ready_rise_edge(start_frame(p, taken))));
      end
      start_pending[p] = 0;
    end
    if (kind != type_register[p]) begin
      models[p].type_change(kind, taken, answered + SETTING_SETTLE);
    end
    type_register[p] = kind;
    client_enabled[p] = enable;
    if (enable) begin
      if (!low_until_rejoin[p]) begin
        ready_low_until[p] = taken;
      end
    end else begin
      start_pending[p] = 0;
      ready_low_from[p] = answered + STOP_BOUND;
      ready_low_until[p] = FOREVER;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  // The counter and a waiter may wake on the same edge, so the count is read just after it.
  task automatic wait_ring_edge(longint target);
    while (ring_edges < target) begin
      @(posedge clk_ring);
      #0.1;
    end
  endtask

  // RESETS
  task automatic core_reset(int length);
    @(negedge clk_core);
    #0.05;
    rst_core_n = 0;
    core_reset_cycle = cycle;
    for (int p = 0; p < PARTS; p++) begin
      models[p].core_reset(cycle);
      ready_low_from[p] = cycle + 1;
      ready_low_until[p] = FOREVER;
      route[p] = p;
    end
    switch_armed = 0;
    mode_expected = 2'd0;
    mode_grace_until = cycle + 3;
    wait_cycles(length - 1);
    for (int p = 0; p < PARTS; p++) begin
      force_valid[p] = 3;
    end
    wait_cycles(1);
    #0.3;
    rst_core_n = 1;
    core_release_cycle = cycle;
    first_start_after_release = -1;
    for (int p = 0; p < PARTS; p++) begin
      // an enabled client starts again at the first prefill_req
      ready_low_until[p] = cycle + 2;
      start_pending[p] = client_enabled[p];
      enable_taken[p] = cycle;
      enable_answered[p] = cycle;
      // GID is kept through the reset, so the models' GID does not change.
      if (type_register[p]) begin
        models[p].type_change(0, core_reset_cycle, core_reset_cycle);
        models[p].type_change(1, core_reset_cycle, cycle + SETTING_SETTLE);
      end
    end
  endtask

  // Ring registers are back at zero: clients stop, GID and client type clear. The core's copy of
  // GID is cleared by the reset itself and only a GID write brings a value back, so every frame
  // built from SETTING_SETTLE cycles after the assertion carries GID 0, however soon the reset
  // ends. Called as the reset asserts.
  function void ring_reset_effects(longint assert_cycle);
    for (int p = 0; p < PARTS; p++) begin
      models[p].gid_change(32'd0, assert_cycle, assert_cycle + SETTING_SETTLE);
      gid_value[p] = 0;
      if (type_register[p]) begin
        models[p].type_change(0, assert_cycle, assert_cycle + SETTING_SETTLE);
      end
      type_register[p] = 0;
      client_enabled[p] = 0;
      start_pending[p] = 0;
      ready_low_from[p] = assert_cycle + 12 + STOP_BOUND;
      ready_low_until[p] = FOREVER;
    end
  endfunction

  task automatic power_on();
    rst_core_n = 0;
    rst_ring_n = 0;
    rst_test_n = 0;
    wait_cycles(4);
    judging = 1;
    for (int p = 0; p < PARTS; p++) begin
      models[p].core_reset(cycle);
    end
    mode_grace_until = cycle + 3;
    for (int p = 0; p < PARTS; p++) begin
      ready_low_from[p] = cycle;
      ready_low_until[p] = FOREVER;
    end
    repeat (3) @(posedge clk_ring);
    #1.3;
    rst_ring_n = 1;
    ring_release_edge = ring_edges;
    rst_test_n = 1;
    wait_cycles(5);
    for (int p = 0; p < PARTS; p++) begin
      force_valid[p] = 3;
    end
    wait_cycles(1);
    #0.3;
    rst_core_n = 1;
    core_release_cycle = cycle;
    for (int p = 0; p < PARTS; p++) begin
      ready_low_until[p] = cycle + 2;
    end
  endtask

  task automatic configure(int p, bit enable);
    set_gid(p, gid_value[p]);
    if (client_kind[p]) begin
      set_control(p, 0, 1);
    end
    if (enable) begin
      set_control(p, 1, client_kind[p]);
    end
  endtask

  task automatic check_status(int p, logic [31:0] mask, logic [31:0] expected, string what);
    ring_read_expect(p, REG_STATUS, mask, expected, what);
  endtask

  // Cm register against the Cm values that the lane carried
  task automatic check_cm_register(int p, int recent = 2);
    logic [31:0] read_data;
    longint answered;
    bit found;

    ring_read(p, REG_CM, read_data, answered);
    found = 0;
    for (int i = 0; i < models[p].cm_seen.size(); i++) begin
      found |= read_data[11:0] == 12'(models[p].cm_seen[i]) && i >= models[p].cm_seen.size() - recent;
    end
    if (!found) begin
      miss($sformatf("part%0d CM register %0d is not the Cm of a recent frame", p, read_data[11:0]));
    end
  endtask

  // BIST
  task automatic bist_start(int p, output longint started, output longint taken);
    logic [31:0] status;
    longint answered;
    bit error;

    started = cycle;
    models[p].bist_started(cycle);
    ready_low_from[p] = cycle;
    ready_low_until[p] = FOREVER;
    low_until_rejoin[p] = 1;
    ring_access(1, p, REG_BIST, 32'd1, status, error, taken, answered);
    if (error || status !== '0) begin
      miss($sformatf("BIST write node %0d: ring_err %0d, ring_rdata %08h", p, error, status));
    end
  endtask

  task automatic bist_finish(int p, longint started, longint taken, logic [31:0] expected_banks);
    logic [31:0] status;
    longint answered;
    longint previous;

    previous = cycle;
    do begin
      ring_read(p, REG_STATUS, status, answered);
      if (!status[BIST_DONE]) begin
        previous = answered;
        if (!status[BIST_BUSY]) begin
          miss($sformatf("part%0d BIST neither busy nor done, status %08h", p, status));
        end
        if (status[LANE_RUN] || status[CLIENT_RUN]) begin
          miss($sformatf("part%0d lane or client running in BIST, status %08h", p, status));
        end
        // u_ilv_bank1 is compared only once bist_bank is 1
        if (status[11] && answered < taken + BIST_PASS_CYCLES) begin
          miss($sformatf("cycle %0d: part%0d interleaver bank 1 failed in the bist_bank 0 run, status %08h", answered, p, status));
        end
      end
    end while (!status[BIST_DONE] && cycle - started < BIST_TIMEOUT);
    models[p].bist_done(previous - SETTING_SETTLE, answered);
    if (!status[BIST_DONE]) begin
      miss($sformatf("part%0d BIST not done after %0d cycles", p, BIST_TIMEOUT));
    end
    if (status[BIST_BUSY] || status[BIST_FAIL] != (expected_banks != 0) || status[11:8] != expected_banks[3:0] || status[BIST_REFUSED]) begin
      miss($sformatf("part%0d BIST status %08h, expected fail banks %04b", p, status, expected_banks[3:0]));
    end
    $display("part%0d BIST done at cycle %0d, status %03h", p, answered, status[11:0]);
  endtask

  task automatic bist_run(int p, int fault_bank, logic [31:0] expected_banks, bit bridge_fault = 0);
    longint started;
    longint taken;

    bist_start(p, started, taken);
    // window for BIST power, on the partition that sign-off reports
    if (p == 0) begin
      $display("FIGURE power_from_ns %.1f", $realtime);
    end

    // The faulty cell appears once BIST holds the banks, so that no lane word meets it.
    if (fault_bank >= 0) begin
      wait_cycles(16);
      if (bridge_fault) begin
        fxm_fault_pkg::address[p] = 20 + fault_bank;
        fxm_fault_pkg::bit_index[p] = 118;
        fxm_fault_pkg::value[p] = 0;
      end else begin
        fxm_fault_pkg::address[p] = 7 + 13 * fault_bank;
        fxm_fault_pkg::bit_index[p] = fault_bank >= 2 ? 199 - 61 * (fault_bank - 2) : 37 + 200 * fault_bank;
        fxm_fault_pkg::value[p] = fault_bank[0];
      end
      fxm_fault_pkg::bridge[p] = bridge_fault;
      fxm_fault_pkg::bank[p] = fault_bank;
    end
    bist_finish(p, started, taken, expected_banks);
    fxm_fault_pkg::bank[p] = -1;
    if (p == 0) begin
      $display("FIGURE power_to_ns %.1f", $realtime);
    end
  endtask

  // LANE PORTS IN SHIFT
  // Change times are kept modulo the shift period from edge S. Shift m is the period from the
  // rise of clk_shift0 at S + 4m, and the changes that its edge causes stay inside it as long
  // as the clock latency is under one test cycle.
  bit shift_watch = 0;
  real shift_origin_ns;                // rising edge S of clk_test
  int change_phase_ps [$];             // from shift 2 on, past the changes of the last capture edge
  longint last_changed_shift [PARTS];
  int changed_shifts [PARTS];          // shifts in which the lane port changed

  function void note_lane_change(int e);
    longint period_ps;
    longint since_ps;
    longint shift;

    period_ps = longint'(4000.0 * test_period);
    since_ps = longint'(1000.0 * ($realtime - shift_origin_ns));
    shift = since_ps / period_ps;
    if (shift > 1) begin
      change_phase_ps.push_back(int'(since_ps % period_ps));
    end
    if (shift > 0 && shift != last_changed_shift[e]) begin
      changed_shifts[e]++;
      last_changed_shift[e] = shift;
    end
  endfunction

  for (genvar e = 0; e < PARTS; e++) begin : g_lane_watch
    always @(lane_data[e] or lane_start[e]) begin
      if (shift_watch) begin
        note_lane_change(e);
      end
    end
  end

  // longest part of the shift period in which no lane port changed
  function automatic int quiet_ps();
    int period_ps;
    int longest;

    period_ps = int'(4000.0 * test_period);
    if (change_phase_ps.size() == 0) begin
      return period_ps;
    end
    change_phase_ps.sort();
    longest = change_phase_ps[0] + period_ps - change_phase_ps[change_phase_ps.size() - 1];
    for (int i = 1; i < change_phase_ps.size(); i++) begin
      if (change_phase_ps[i] - change_phase_ps[i - 1] > longest) begin
        longest = change_phase_ps[i] - change_phase_ps[i - 1];
      end
    end
    return longest;
  endfunction

  // SCENARIOS
  task automatic run_workload();
    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    // window for functional power, once every client carries traffic
    wait_until(7000);
    $display("FIGURE power_from_ns %.1f", $realtime);
    wait_until(19000);
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, 32'h0000_0FFF, (1 << LANE_RUN) | (1 << CLIENT_RUN), "status in traffic");
      check_cm_register(p);
    end
    wait_until(21400);
    $display("FIGURE power_to_ns %.1f", $realtime);
  endtask

  task automatic run_odu();
    for (int p = 0; p < PARTS; p++) begin
      client_kind[p] = 1;
    end
    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    // window for functional power, once every client carries traffic
    wait_until(7000);
    $display("FIGURE power_from_ns %.1f", $realtime);
    wait_until(13000);
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, 32'h0000_0FFF, (1 << LANE_RUN) | (1 << CLIENT_RUN), "status in traffic");
    end
    wait_until(14300);
    $display("FIGURE power_to_ns %.1f", $realtime);
  endtask

  task automatic run_burst();
    for (int p = 0; p < PARTS; p++) begin
      burst_mode[p] = 1;
      bursting[p] = 1;
    end
    client_kind[6] = 1;
    client_kind[7] = 1;
    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    wait_until(13400);
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, 32'h0000_0FFF, (1 << LANE_RUN) | (1 << CLIENT_RUN), "status after bursts at the bounds");
    end
    wait_until(14300);
    for (int p = 0; p < PARTS; p++) begin
      $display("part%0d longest valid run %0d, longest gap %0d", p, longest_run[p], longest_gap[p]);
      if (longest_run[p] < (client_kind[p] ? 85 : 76) || longest_gap[p] < (client_kind[p] ? 31 : 33)) begin
        miss($sformatf("part%0d bursts did not reach the bounds", p));
      end
    end
  endtask

  // CM after a core reset: the kept Cm or 0 until the first crossing is bound to have
  // completed, then 0 while no frame has found the client running
  task automatic check_cm_released(int p, logic [11:0] kept, string what);
    logic [31:0] read_data;
    bit error;
    longint taken;
    longint answered;
    longint crossed;

    ring_access(0, p, REG_CM, '0, read_data, error, taken, answered);
    crossed = core_release_cycle + longint'($ceil(CM_FIRST_CROSSING * ring_period / core_period));
    if (models[p].ready_changes.size() > 0 && models[p].ready_changes[models[p].ready_changes.size() - 1] > core_release_cycle) begin
      miss($sformatf("cycle %0d: %s: part%0d client started before the read", answered, what, p));
    end else if (read_data != '0 && (taken >= crossed || read_data != 32'(kept))) begin
      miss($sformatf("cycle %0d: %s: part%0d CM %0d, expected %s", answered, what, p, read_data,
                     taken < crossed ? $sformatf("%0d or 0", kept) : "0"));
    end
  endtask

  // clk_ring edges up to a nearby clk_core edge, past or coming
  function automatic longint ring_edges_at(longint core_edge);
    real edge_ns;

    edge_ns = core_edge_ns + (core_edge - cycle) * core_period;
    return ring_edges + longint'($floor((edge_ns - ring_edge_ns) / ring_period));
  endfunction

  // CM CROSSING AGAINST A SHORT CORE RESET
  // No port shows the CM handshake, so its phase is counted from the core reset release. The core
  // side toggles its request on its first edge out of reset. The ring side acknowledges on the
  // third clk_ring edge after a toggle, and the core toggles again on the third clk edge after
  // that, so the request returns to 0 after clk_ring edges first + 2 + 6m, with first the first
  // clk_ring edge after the release toggle. A short reset just after such a return ends while
  // the ring side still acknowledges the old request, and a CM read taken after the bound must
  // still return 0.
  task automatic check_cm_short_reset(longint first_edge);
    longint toggle_edge;
    longint toggle_cycle;
    logic [11:0] kept;

    kept = 12'(models[0].cm_seen[models[0].cm_seen.size() - 1]);
    #0.1;
    toggle_edge = first_edge + 2;
    while (cycle_before_ring_edge(toggle_edge) + CM_ANSWER < cycle + 20) begin
      toggle_edge += 2 * CM_TOGGLE_EDGES;
    end
    toggle_cycle = cycle_before_ring_edge(toggle_edge) + CM_ANSWER;
    wait_until(toggle_cycle + 1);
    $display("CM crossing: core reset of %0d cycles from %0d cycles after the request toggle at cycle %0d",
             CM_RESET, cycle - toggle_cycle, toggle_cycle);
    core_reset(CM_RESET);
    wait_until(core_release_cycle + longint'($ceil(CM_FIRST_CROSSING * ring_period / core_period)));
    check_cm_released(0, kept, "CM at its bound after a short core reset");
  endtask

  task automatic run_reset_core();
    longint units_before_reset [PARTS];
    longint sweep_start;
    logic [31:0] cm_kept;
    longint answered;
    longint next_frame_req;
    longint cm_first_edge;

    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end

    // Cm of the current frame, kept through the reset if no frame_req comes before it
    wait_until(7300);
    ring_read(3, REG_CM, cm_kept, answered);
    if (cm_kept[11:0] != 12'(models[3].cm_seen[models[3].cm_seen.size() - 1]) || cm_kept == '0) begin
      miss($sformatf("cycle %0d: part3 CM %0d before core reset, not the nonzero Cm of the latest frame", answered, cm_kept));
    end
    next_frame_req = models[3].frame_req_edge(0);
    for (int f = 1; next_frame_req <= answered; f++) begin
      next_frame_req = models[3].frame_req_edge(f);
    end

    // Released at cycle 8001 as before, so that the short resets below meet the GID crossing
    // in the same states. The states in which a core reset once lost GID are met in
    // test=reset_core_gid.
    wait_until(8000 - LONG_RESET);
    for (int p = 0; p < PARTS; p++) begin
      units_before_reset[p] = models[p].units_checked;
    end
    fork
      begin
        core_reset(LONG_RESET);
        cm_first_edge = ring_edges_at(core_release_cycle + CM_RELEASE_TOGGLE) + 1;
      end
      begin
        // ring side keeps its registers and CM, status reads as reset
        wait_cycles(40);
        ring_read_expect(3, REG_CTRL, 32'h3, 32'h1, "CTRL during core reset");
        ring_read_expect(3, REG_STATUS, 32'h0000_0FFF, 32'h0, "STATUS during core reset");
        ring_read_expect(3, REG_CM, 32'hFFFF_FFFF, cm_kept, "CM during core reset");
        if (cycle >= core_reset_cycle + LONG_RESET) begin
          miss($sformatf("cycle %0d: reads during core reset not answered within it", cycle));
        end
      end
    join
    if (next_frame_req <= core_reset_cycle) begin
      miss($sformatf("part3 frame_req at cycle %0d between the CM read and the core reset", next_frame_req));
    end

    // first access after the release, then one after the first crossing
    check_cm_released(3, cm_kept[11:0], "CM right after core reset");
    ring_read_expect(5, REG_GID, 32'hFFFF_FFFF, gid_value[5], "GID after core reset");
    check_cm_released(3, cm_kept[11:0], "CM after the first crossing");

    // CM follows the frames again once the client runs, read before the status reads start
    wait_until(15150);
    check_cm_register(3, 1);
    wait_until(15300);
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, 32'h0000_0FFF, (1 << LANE_RUN) | (1 << CLIENT_RUN), "status after core reset");
    end
    for (int p = 0; p < PARTS; p++) begin
      if (models[p].units_checked == units_before_reset[p]) begin
        miss($sformatf("part%0d carried no client unit after the core reset", p));
      end
    end

    // a short reset while the client runs, against the CM crossing
    check_cm_short_reset(cm_first_edge);

    // Short resets that release 0.4 ns later in the clk_ring period each time and alternate the
    // ring side of the GID crossing between its two states. The first frame after every release
    // must carry the kept GID, and it is checked before the next reset.
    sweep_start = cycle;
    for (int i = 0; i < RESET_PHASES; i++) begin
      wait_until(sweep_start + RESET_SPACING * i);
      core_reset(20);
    end
    wait_until(sweep_start + RESET_SPACING * RESET_PHASES);
  endtask

  // GID ACROSS A CORE RESET
  // No port shows the GID handshake, so its window is counted in clk_ring edges from the rise
  // of rst_ring_n. The ring side's request first toggles on the third edge after that rise (two
  // for the ring reset synchronizer, one for the request), and then on every third edge while
  // the core answers. After a toggle to 1 at edge k the core answers within 3 clk cycles, edge
  // k + 1 takes the acknowledgement into the ring side's first synchronizer flop, and edge k + 3
  // toggles the request back to 0. On an RTL whose core reset clears the acknowledgement, a
  // core reset that starts between edges k + 1 and k + 2 makes the ring side see it and then its
  // clear, so the request falls at k + 3 and rises again at k + 4. With rst_core_n rising two or
  // three clk edges before edge k + 3, the partition's reset ends just after the fall, and such
  // a core takes GID only after edge k + 4, once its first overhead already holds GID 0. On that
  // RTL every core reset moves the edges, so none comes before the first one here.
  function automatic longint gid_rising_toggle(longint after);
    longint toggle;

    toggle = ring_release_edge + GID_FIRST_TOGGLE;
    while (toggle <= after) begin
      toggle += 2 * GID_TOGGLE_EDGES;
    end
    return toggle;
  endfunction

  // Last clk_core edge before a coming clk_ring edge. Read between edges: a caller woken by an
  // edge may run before the counters take it.
  function automatic longint cycle_before_ring_edge(longint ring_edge);
    real edge_ns;

    edge_ns = ring_edge_ns + (ring_edge - ring_edges) * ring_period;
    return cycle + longint'($floor((edge_ns - core_edge_ns) / core_period));
  endfunction

  // Every partition must have checked a new frame since the release, or its GID went unseen.
  task automatic check_frames_after_reset(longint frames_before [PARTS], string what);
    wait_until(core_release_cycle + FRAME_CHECKED);
    for (int p = 0; p < PARTS; p++) begin
      if (models[p].frames_checked == frames_before[p]) begin
        miss($sformatf("cycle %0d: part%0d checked no frame after the %s", cycle, p, what));
      end
    end
  endtask

  task automatic gid_window_reset(longint release_cycle);
    if (release_cycle < cycle + 2) begin
      miss($sformatf("cycle %0d: core reset release at cycle %0d is already past", cycle, release_cycle));
    end
    core_reset(int'(release_cycle - cycle));
    if (core_release_cycle != release_cycle) begin
      miss($sformatf("core reset released at cycle %0d instead of %0d", core_release_cycle, release_cycle));
    end
  endtask

  task automatic run_reset_core_gid();
    longint frames_before [PARTS];
    longint toggle_edge;
    longint release_cycle;
    int window_cycles;
    int start;
    int early;

    // a zero GID byte in frame 0 would hide a GID of 0
    for (int p = 0; p < PARTS; p++) begin
      while (gid_value[p][7:0] == 8'h00) begin
        gid_value[p] = draw();
      end
    end
    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    wait_until(7300);

    // The acknowledgement must be cleared before edge k + 2, a clk cycle after the reset starts.
    window_cycles = int'(ring_period / core_period) - 2;

    // short resets
    for (int i = 0; i < GID_RESETS; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        frames_before[p] = models[p].frames_checked;
      end
      toggle_edge = gid_rising_toggle(ring_edges);
      wait_ring_edge(toggle_edge + 1);
      start = 1 + draw_below(window_cycles);
      wait_cycles(start);
      #0.1;
      early = GID_RELEASE_LEAD + draw_below(2);
      release_cycle = cycle_before_ring_edge(toggle_edge + GID_TOGGLE_EDGES) - early;
      $display("GID crossing: core reset %0d from %0d cycles after clk_ring edge %0d to %0d cycles before edge %0d",
               i, start, toggle_edge + 1, early, toggle_edge + GID_TOGGLE_EDGES);
      gid_window_reset(release_cycle);
      check_frames_after_reset(frames_before, $sformatf("short core reset %0d", i));
    end

    // a long reset that ends in the same window
    for (int p = 0; p < PARTS; p++) begin
      frames_before[p] = models[p].frames_checked;
    end
    #0.1;
    toggle_edge = gid_rising_toggle(ring_edges + LONG_RESET / int'(ring_period / core_period) + 2);
    early = GID_RELEASE_LEAD + draw_below(2);
    release_cycle = cycle_before_ring_edge(toggle_edge + GID_TOGGLE_EDGES) - early;
    $display("GID crossing: long core reset to %0d cycles before clk_ring edge %0d", early, toggle_edge + GID_TOGGLE_EDGES);
    gid_window_reset(release_cycle);
    check_frames_after_reset(frames_before, "long core reset");
    ring_read_expect(6, REG_GID, 32'hFFFF_FFFF, gid_value[6], "GID after core resets");
  endtask

  // GID with no zero byte, so that every frame of the overhead multiframe tells it from GID 0
  function automatic logic [31:0] gid_without_zero_byte();
    logic [31:0] value;

    do begin
      value = draw();
    end while (value[7:0] == 8'h00 || value[15:8] == 8'h00 || value[23:16] == 8'h00 || value[31:24] == 8'h00);
    return value;
  endfunction

  // RING RESET BEFORE A FRAME
  // The partitions' ring side leaves reset on the second clk_ring edge after rst_ring_n rises.
  // That edge is placed on the last clk_ring edge at least RING_RELEASE_LEAD cycles before the
  // frame's frame_req, so that its overhead is formed within about two clk_ring cycles of the
  // end of the reset, while a GID held from before the reset could still be crossing. The edge
  // is found from nearby edges, because the simulated clk_core period is rounded to 1 ps.
  task automatic ring_reset_before_frame(longint frame);
    longint target;
    longint release_edge;
    longint assert_cycle;

    target = models[0].frame_req_edge(frame) - RING_RELEASE_LEAD;
    wait_until(target - 200);
    #0.1;
    release_edge = ring_edges + 10;
    if (cycle_before_ring_edge(release_edge) > target) begin
      miss($sformatf("cycle %0d: no time left for a ring reset before frame %0d", cycle, frame));
    end
    while (cycle_before_ring_edge(release_edge + 1) <= target) begin
      release_edge++;
    end
    wait_ring_edge(release_edge - 8);
    #2.1;
    rst_ring_n = 0;
    ring_reset_on = 1;
    assert_cycle = cycle;
    ring_reset_effects(assert_cycle);
    wait_ring_edge(release_edge - 2);
    #1.3;
    rst_ring_n = 1;
    ring_reset_on = 0;
    $display("ring reset from cycle %0d, ring side out of reset %0d cycles before the frame_req of frame %0d",
             assert_cycle, models[0].frame_req_edge(frame) - cycle_before_ring_edge(release_edge), frame);
  endtask

  task automatic run_reset_ring();
    longint assert_cycle;
    longint frames_before [PARTS];

    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    wait_until(7700);
    @(negedge clk_ring);
    #2.1;
    rst_ring_n = 0;
    ring_reset_on = 1;
    assert_cycle = cycle;
    ring_reset_effects(assert_cycle);
    repeat (6) @(posedge clk_ring);
    #3.7;
    rst_ring_n = 1;
    ring_reset_on = 0;
    // a request waits from the first ring cycle after the release
    ring_read_expect(2, REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after ring reset");
    ring_read_expect(TOP_NODE, REG_SELECT, 32'hFFFF_FFFF, SELECT_IDENTITY, "SELECT after ring reset");
    ring_read_expect(TOP_NODE, REG_LINE_MODE, 32'hFFFF_FFFF, 32'h0, "LINE_MODE after ring reset");
    ring_read_expect(6, REG_GID, 32'hFFFF_FFFF, 32'h0, "GID after ring reset");
    ring_read_expect(11, REG_CTRL, 32'hFFFF_FFFF, 32'h0, "node 11");
    for (int p = 0; p < PARTS; p++) begin
      ring_read_expect(p, REG_STATUS, 1 << CLIENT_RUN | 1 << LANE_RUN, 1 << LANE_RUN, "STATUS after ring reset");
    end

    // GID again while the clients are stopped, then a second ring reset that ends just before
    // frame 2 starts. That frame must carry GID 0 on every partition.
    for (int p = 0; p < PARTS; p++) begin
      set_gid(p, gid_without_zero_byte());
    end
    for (int p = 0; p < PARTS; p++) begin
      frames_before[p] = models[p].frames_checked;
    end
    ring_reset_before_frame(2);
    ring_read_expect(6, REG_GID, 32'hFFFF_FFFF, 32'h0, "GID after the second ring reset");
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, 32'h0000_0FFF, 1 << LANE_RUN, "status after the stopped clients drained");
    end
    wait_until(14300);
    for (int p = 0; p < PARTS; p++) begin
      if (models[p].frames_checked == frames_before[p]) begin
        miss($sformatf("cycle %0d: part%0d checked no frame after the second ring reset", cycle, p));
      end
    end
  endtask

  task automatic run_reset_test();
    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    wait_until(7700);
    @(negedge clk_test);
    #0.2;
    rst_test_n = 0;
    repeat (24) @(posedge clk_test);
    @(posedge clk_ring);
    #0.2;
    rst_test_n = 1;
    // first cycle after the release: a transfer on every client and a ring access
    for (int p = 0; p < PARTS; p++) begin
      force_valid[p] = 2;
    end
    ring_read_expect(4, REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after test reset");
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, 32'h0000_0FFF, (1 << LANE_RUN) | (1 << CLIENT_RUN), "status after test reset");
    end
    wait_until(9600);
  endtask

  task automatic run_switch();
    longint commit_cycle;

    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end
    wait_until(8000);

    // new set: each quad in reverse order, two 800G
    ring_write_expect(TOP_NODE, REG_LINE_MODE, 32'h1, 0);
    ring_write_expect(TOP_NODE, REG_SELECT, 32'h1B1B, 0);
    ring_read_expect(TOP_NODE, REG_COMMIT, 32'h1, 32'h0, "PENDING before commit");
    ring_write_expect(TOP_NODE, REG_COMMIT, 32'h1, 0);
    commit_cycle = cycle;
    for (int e = 0; e < PARTS; e++) begin
      next_route[e] = 4 * (e / 4) + (3 - e % 4);
    end
    mode_next = 2'd1;
    switch_after = commit_cycle + 12;
    switch_armed = 1;

    // writes while pending are refused and change nothing
    ring_read_expect(TOP_NODE, REG_COMMIT, 32'h1, 32'h1, "PENDING after commit");
    ring_write_expect(TOP_NODE, REG_SELECT, 32'h4E4E, 1);
    ring_write_expect(TOP_NODE, REG_LINE_MODE, 32'h2, 1);
    ring_write_expect(TOP_NODE, REG_COMMIT, 32'h1, 1);
    ring_read_expect(TOP_NODE, REG_SELECT, 32'hFFFF, 32'h1B1B, "SELECT after a refused write");
    ring_read_expect(TOP_NODE, REG_LINE_MODE, 32'h3, 32'h1, "LINE_MODE after a refused write");
    ring_read_expect(TOP_NODE, 8'h07, 32'hFFFF_FFFF, 32'h0, "undefined top register");

    wait_until(34000);
    if (switch_cycle >= 0) begin
      miss($sformatf("lanes switched at cycle %0d, before the period start", switch_cycle));
    end
    ring_read_expect(TOP_NODE, REG_COMMIT, 32'h1, 32'h1, "PENDING before the period start");
    wait_until(35400);
    if (switch_cycle < 0) begin
      miss("lanes did not switch at the period start");
    end else begin
      $display("lanes switched at cycle %0d", switch_cycle);
    end
    ring_read_expect(TOP_NODE, REG_COMMIT, 32'h1, 32'h0, "PENDING after the switch");

    // ring reset keeps the active set
    @(negedge clk_ring);
    rst_ring_n = 0;
    ring_reset_on = 1;
    begin
      longint assert_cycle;
      assert_cycle = cycle;
      ring_reset_effects(assert_cycle);
      repeat (4) @(posedge clk_ring);
      #1.1;
      rst_ring_n = 1;
      ring_reset_on = 0;
    end
    ring_read_expect(TOP_NODE, REG_SELECT, 32'hFFFF_FFFF, SELECT_IDENTITY, "SELECT after ring reset");
    wait_until(36000);

    // core reset returns to the identity set
    core_reset(20);
    wait_until(36400);
  endtask

  task automatic run_bist();
    power_on();
    configure(0, 1);
    configure(3, 1);
    for (int p = 1; p < PARTS; p++) begin
      if (p != 3) begin
        configure(p, 0);
      end
    end
    wait_until(7800);

    // start refused in traffic
    ring_write_expect(0, REG_BIST, 32'd1, 0);
    check_status(0, 32'h0000_0FFF, (1 << BIST_REFUSED) | (1 << LANE_RUN) | (1 << CLIENT_RUN), "BIST refused in traffic");
    set_control(0, 0, 0);
    set_control(3, 0, 0);

    // Every partition, a stuck cell in each bank of part4 to part7, and in part2 a bridge between
    // two neighbouring bits, which only the checkerboard background finds. Part3 starts first,
    // while its lane still carries the units buffered before the stop.
    fork
      bist_run(3, -1, 4'b0000);
      begin
        bist_run(1, -1, 4'b0000);
        // enable at once after a clean run
        set_control(1, 1, 0);
      end
      bist_run(0, -1, 4'b0000);
      bist_run(2, 1, 4'b0010, 1);
      bist_run(4, 0, 4'b0001);
      bist_run(5, 1, 4'b0010);
      bist_run(6, 2, 4'b0100);
      bist_run(7, 3, 4'b1000);
    join
    check_status(2, 32'h0000_0FFF, (1 << BIST_DONE) | (1 << BIST_FAIL) | (4'b0010 << 8), "status after BIST");
    // reserved line mode 3 behaves as 1.6T
    ring_write_expect(TOP_NODE, REG_LINE_MODE, 32'h3, 0);
    ring_write_expect(TOP_NODE, REG_COMMIT, 32'h1, 0);
    ring_read_expect(TOP_NODE, REG_LINE_MODE, 32'h3, 32'h3, "LINE_MODE holds the reserved value");
    mode_next = 2'd0;
    switch_after = cycle + 12;
    switch_armed = 1;

    wait_until(34500);
    check_status(1, 32'h0000_0FFF, 1 << BIST_DONE, "status before the lane rejoins");
    wait_until(35400);
    check_status(5, 1 << LANE_RUN, 1 << LANE_RUN, "lane running after BIST");
    ring_read_expect(TOP_NODE, REG_COMMIT, 32'h1, 32'h0, "PENDING after the reserved mode commit");
    if (switch_cycle < 0) begin
      miss("reserved mode commit not taken at the period start");
    end
    wait_until(42600);
    check_status(1, 32'h0000_00FF, (1 << BIST_DONE) | (1 << LANE_RUN) | (1 << CLIENT_RUN), "client running after BIST");
    for (int p = 0; p < PARTS; p++) begin
      if (models[p].rejoin_cycle < 0) begin
        miss($sformatf("part%0d lane did not go idle for BIST and rejoin", p));
      end
    end

    // A second start right behind a stop, at another point of the stream, while the lane
    // still carries the units that part1 buffered.
    set_control(1, 0, 0);
    bist_run(1, -1, 4'b0000);
  endtask

  task automatic run_enable();
    client_kind[1] = 1;
    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, p >= 4);
    end

    // enables at scattered points of frames 0 and 1
    wait_until(3100);
    set_control(0, 1, 0);
    wait_until(5300);
    set_control(1, 1, 1);
    wait_until(6880);
    set_control(2, 1, 0);

    // Clients past their bounds: a flood fills the buffer to 128 and drops units, a pause empties
    // it while the client runs.
    wait_until(8000);
    force_valid[0] = 260;
    force_valid[4] = 260;
    force_valid[5] = 260;
    force_idle[6] = 160;
    force_idle[7] = 160;
    wait_until(8300);
    for (int p = 0; p < PARTS; p++) begin
      credit[p] = 0;
    end
    wait_until(9000);
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, (1 << OVERFLOW) | (1 << UNDERFLOW), flag_bits(p == 0 || p == 4 || p == 5, p >= 6), "flags after bound violations");
    end
    wait_until(9900);
    set_control(3, 1, 0);

    // stop in mid-frame and start again
    wait_until(10400);
    for (int p = 5; p < PARTS; p++) begin
      set_control(p, 0, 0);
    end

    // Enabled again inside the frame of its stop, part5 waits for a frame_req that sees it
    // stopped, so that the buffer is empty when it starts.
    wait_until(11500);
    set_control(5, 1, 0);

    // The ODU client flooded up to frame_req takes Cm to its clamp in frame 2.
    wait_until(models[1].frame_req_edge(2) - 340);
    force_valid[1] = 340;

    // A stop just ahead of frame_req leaves units that only the buffer clear removes. The write
    // goes out 106 cycles early, the ring and synchronizer delay to part4's cli_ready plus margin.
    wait_until(models[4].frame_req_edge(2) - 106);
    set_control(4, 0, 0);
    wait_until(models[1].frame_req_edge(2) + 1);
    credit[1] = 0;

    // the drain after a stop sets no UNDERFLOW
    wait_until(16000);
    for (int p = 4; p < PARTS; p++) begin
      check_status(p, (1 << OVERFLOW) | (1 << UNDERFLOW) | (1 << CLIENT_RUN), flag_bits(p == 4 || p == 5, p >= 6), "flags after a stop");
    end
    wait_until(16200);
    for (int p = 4; p < PARTS; p++) begin
      if (p != 5) begin
        set_control(p, 1, 0);
      end
    end

    // flags clear when a client starts
    wait_until(21600);
    for (int p = 0; p < PARTS; p++) begin
      check_status(p, (1 << OVERFLOW) | (1 << UNDERFLOW) | (1 << CLIENT_RUN), flag_bits(p <= 1, 0) | (1 << CLIENT_RUN), "flags after a new start");
    end
    for (int p = 0; p < PARTS; p++) begin
      if ((models[p].units_dropped > 0) != (p <= 1 || p == 4 || p == 5) || (models[p].running_underflows > 0) != (p >= 6)) begin
        miss($sformatf("part%0d: %0d units dropped, %0d pair reads missed while running, not the intended violation",
                       p, models[p].units_dropped, models[p].running_underflows));
      end
    end
    if (!(2558 inside {models[1].cm_seen})) begin
      miss("the flooded ODU client did not reach the Cm clamp");
    end
    if (models[4].units_cleared == 0) begin
      miss("the stop of part4 left no units for the buffer clear");
    end
  endtask

  function automatic logic [31:0] flag_bits(bit overflow, bit underflow);
    return (32'(overflow) << OVERFLOW) | (32'(underflow) << UNDERFLOW);
  endfunction

  task automatic run_shift();
    real shift_start_ns;
    real shift_end_ns;
    int quiet;
    string line;

    power_on();
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end

    // client units on every lane
    wait_until(SHIFT_ENTRY);
    for (int p = 0; p < PARTS; p++) begin
      if (models[p].units_checked == 0) begin
        miss($sformatf("part%0d carried no client unit before shift, so its lane cannot show the shift clock", p));
      end
    end

    // into shift: functional clocks parked low, client inputs at 0, then test_mode and scan_en
    @(negedge clk_core);
    core_clock_on = 0;
    @(negedge clk_ring);
    ring_clock_on = 0;
    judging = 0;
    for (int p = 0; p < PARTS; p++) begin
      cli_valid[p] = 0;
      cli_data[p] = '0;
    end
    @(negedge clk_test);
    test_mode = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    rst_test_n = 1;
    @(negedge clk_test);
    scan_en = 1;
    shift_start_ns = $realtime;
    shift_origin_ns = shift_start_ns + test_period / 2;
    change_phase_ps.delete();
    for (int e = 0; e < PARTS; e++) begin
      last_changed_shift[e] = 0;
      changed_shifts[e] = 0;
    end
    shift_watch = 1;
    for (int i = 0; i < SHIFT_TEST_CYCLES; i++) begin
      @(negedge clk_test);
      if (i % 4 == 0) begin
        scan_in = draw();
      end
    end
    shift_watch = 0;
    shift_end_ns = $realtime;
    scan_en = 0;
    repeat (12) @(negedge clk_test);
    test_mode = 0;
    repeat (4) @(negedge clk_test);

    // The lane ports leave the top's registers on clk_shift0, with a 2 ns output budget and no
    // hold budget against its mean arrival, so they may change only in the same 3 ns of every
    // shift period, however late the tree.
    quiet = quiet_ps();
    $display("lane ports quiet for %0d ps of each %0d ps shift", quiet, int'(4000.0 * test_period));
    if (quiet < SHIFT_OUTPUT_BUDGET) begin
      miss($sformatf("lane ports quiet for only %0d ps of each shift, under the %0d ps output budget, so the top's lane registers do not shift on clk_shift0 alone",
                     quiet, SHIFT_OUTPUT_BUDGET));
    end

    // After the last capture edge the top's lane stages hold at most LANE_OUTPUT_BOUND words
    // ahead of the partition's lane register, so a lane port that changes in more shifts than
    // that needs shift edges at that register, whatever the latency and the phase rhythm.
    line = $sformatf("lane changes in shifts 1 to %0d:", SHIFT_TEST_CYCLES / 4 - 1);
    for (int e = 0; e < PARTS; e++) begin
      line = {line, $sformatf(" %0d", changed_shifts[e])};
    end
    $display("%s", line);
    for (int e = 0; e < PARTS; e++) begin
      if (changed_shifts[e] <= LANE_OUTPUT_BOUND) begin
        miss($sformatf("pair %0d: lane%0d from part%0d changed in %0d shifts, no more than the top's lane stages hold, so clk_shift%0d reached no lane register",
                       route[e] / 2, e, route[e], changed_shifts[e], route[e] / 2));
      end
    end

    // back to function through a reset
    core_clock_on = 1;
    ring_clock_on = 1;
    rst_core_n = 0;
    rst_ring_n = 0;
    wait_cycles(4);

    // the ring reset clears CTRL, so every client stays stopped
    for (int p = 0; p < PARTS; p++) begin
      replaced_model_misses += models[p].misses;
      models[p] = new(p, DEPTH, 32'd0, 0);
      models[p].core_reset(cycle);
      client_enabled[p] = 0;
      start_pending[p] = 0;
      ready_low_from[p] = cycle;
      ready_low_until[p] = FOREVER;
    end
    judging = 1;
    repeat (3) @(posedge clk_ring);
    rst_ring_n = 1;
    wait_cycles(6);
    #0.3;
    rst_core_n = 1;
    core_release_cycle = cycle;
    first_start_after_release = -1;
    wait_cycles(400);
    if (first_start_after_release < 0) begin
      miss("no lane_start after the return from shift");
    end

    // window for shift power
    $display("FIGURE shift_start_ns %.1f", shift_start_ns);
    $display("FIGURE shift_end_ns %.1f", shift_end_ns);
    $display("FIGURE power_from_ns %.1f", shift_start_ns);
    $display("FIGURE power_to_ns %.1f", shift_end_ns);
  endtask

  // STOPS AT A CHOSEN EDGE
  // A CTRL write taken on clk_ring edge w stops partition p's client, cli_ready low, CONTROL_DELAY
  // clk_core edges after the last one before clk_ring edge w + p, and a ring reset asserted just
  // before edge r stops every client RESET_STOP_DELAY edges after the last one before edge r.
  // Both were measured on the RTL and vary by one edge with the phase of the two clocks. The write
  // or reset goes out on the first clk_ring edge that stops the client at target or after it, so
  // the stop comes up to one clk_ring cycle late.
  function automatic longint control_edge(int p, longint write_edge);
    return cycle_before_ring_edge(write_edge + p) + CONTROL_DELAY;
  endfunction

  task automatic control_at(int p, bit enable, bit kind, longint target);
    longint write_edge;

    wait_until(target - 300);
    #0.1;
    write_edge = ring_edges + 2;
    while (control_edge(p, write_edge) < target) begin
      write_edge++;
    end
    wait_ring_edge(write_edge - 1);
    set_control(p, enable, kind);
  endtask

  task automatic ring_reset_at(longint target, real release_ns);
    longint reset_edge;

    wait_until(target - 300);
    #0.1;
    reset_edge = ring_edges + 2;
    while (cycle_before_ring_edge(reset_edge) + RESET_STOP_DELAY < target) begin
      reset_edge++;
    end
    wait_ring_edge(reset_edge - 1);
    ring_reset_pulse(release_ns);
  endtask

  // stop edge against the nearest frame_req
  task automatic report_stop(int p, string how);
    longint stop;
    longint frame;

    stop = -1;
    for (int i = 0; i < models[p].ready_changes.size(); i++) begin
      if (!models[p].ready_levels[i]) begin
        stop = models[p].ready_changes[i];
      end
    end
    frame = 0;
    while (models[p].frame_req_edge(frame + 1) - stop < stop - models[p].frame_req_edge(frame)) begin
      frame++;
    end
    $display("part%0d stopped by %s at cycle %0d, %0d cycles from the frame_req of frame %0d",
             p, how, stop, stop - models[p].frame_req_edge(frame), frame);
  endtask

  // RING RESET AND THE FIRST ACCESS AFTER IT
  // Three clk_ring cycles of reset, released release_ns after a clk_ring edge, or on the edge
  // itself for 0. The caller's next request is then held from the first cycle after the rise,
  // and ring_taking_edge counts the clk_ring edges after the rise up to the one that takes it.
  int ring_taking_edge = 0;
  int ring_resets = 0;

  task automatic ring_reset_pulse(real release_ns);
    @(negedge clk_ring);
    #2.1;
    rst_ring_n = 0;
    ring_reset_on = 1;
    ring_reset_effects(cycle);
    repeat (3) @(posedge clk_ring);
    if (release_ns > 0.0) begin
      #(release_ns);
    end
    rst_ring_n = 1;
    ring_reset_on = 0;
    ring_resets++;
    ring_taking_edge = 0;
    fork
      begin
        int edges;

        edges = 0;
        do begin
          @(posedge clk_ring);
          edges++;
        end while (ring_ready !== 1'b1 && edges < RING_TIMEOUT);
        ring_taking_edge = edges;
      end
    join_none
  endtask

  function void report_first_access(string what, bit on_edge);
    $display("ring reset %0d, released %s: %s taken on clk_ring edge %0d after the rise of rst_ring_n",
             ring_resets, on_edge ? "on a clk_ring edge" : "between clk_ring edges", what, ring_taking_edge);
  endfunction

  // ODU STOPS AND FIRST ACCESSES AFTER A RING RESET
  task automatic run_odu_stop();
    logic [31:0] status;
    longint answered;
    longint started [PARTS];
    longint taken [PARTS];
    longint cleared [PARTS];

    for (int p = 0; p < PARTS; p++) begin
      client_kind[p] = 1;
    end
    power_on();

    // starts with CLIENT_TYPE written first, and from CTRL 0 to 3 in one write
    for (int p = 0; p < 4; p++) begin
      configure(p, 1);
    end
    for (int p = 4; p < PARTS; p++) begin
      set_gid(p, gid_value[p]);
      set_control(p, 1, 1);
    end

    // CTRL written to 0 just after the frame_req of frame 1, the first to run, then at three
    // points of that frame. The slots of the frame in progress go on reading the units accepted
    // after the stop, and take the buffer's last ones unless the stop comes just ahead of
    // frame_req (part2).
    control_at(3, 0, 0, models[3].frame_req_edge(1) + 1);
    report_stop(3, "CTRL 0");
    control_at(0, 0, 0, models[0].frame_req_edge(2) - 2400);
    report_stop(0, "CTRL 0");
    control_at(1, 0, 0, models[1].frame_req_edge(2) - 180);
    report_stop(1, "CTRL 0");
    control_at(2, 0, 0, models[2].frame_req_edge(2) - 30);
    report_stop(2, "CTRL 0");

    // again from CTRL 0 to 3 in one write, to start at the prefill_req of frame 2
    for (int p = 0; p < 4; p++) begin
      set_control(p, 1, 1);
    end

    // Each stop but part2's leaves at most the last unit in the buffer for the clear at the next
    // frame_req, so the other units accepted after CLIENT_EN fell were sent and checked.
    wait_until(models[0].frame_req_edge(3) - 300);
    for (int p = 0; p < PARTS; p++) begin
      cleared[p] = models[p].units_cleared;
      if (p != 2 && cleared[p] > 1) begin
        miss($sformatf("part%0d: %0d units cleared after its stop, so units accepted after CLIENT_EN fell went unsent", p, cleared[p]));
      end
    end

    // A ring reset between the Cm and the overhead of frame 3 stops every client. The first read
    // after it, and after each of seven more, shows one node's Cm, kept since frame 3. One
    // release meets a clk_ring edge.
    ring_reset_at(models[0].frame_req_edge(3) + 5, 1.3);
    check_cm_register(0, 1);
    report_first_access("CM read of node 0", 0);
    for (int p = 0; p < PARTS; p++) begin
      report_stop(p, "ring reset");
    end
    for (int p = 1; p < PARTS; p++) begin
      ring_reset_pulse(p == 5 ? 0.0 : 1.3 + 1.1 * p);
      check_cm_register(p, 1);
      report_first_access($sformatf("CM read of node %0d", p), p == 5);
    end
    if (cycle >= models[0].frame_req_edge(4)) begin
      miss($sformatf("cycle %0d: CM reads after the ring resets ran into the frame_req of frame 4", cycle));
    end

    // last units of the ring reset's stop
    wait_until(models[0].frame_req_edge(4) + FRAME_CHECKED);
    for (int p = 0; p < PARTS; p++) begin
      if (models[p].units_cleared - cleared[p] > 1) begin
        miss($sformatf("part%0d: %0d units cleared after the ring reset, so units accepted after CLIENT_EN fell went unsent",
                       p, models[p].units_cleared - cleared[p]));
      end
    end

    // BIST on every partition, each with a ring reset while it runs and a STATUS read after it
    for (int p = 0; p < PARTS; p++) begin
      bist_start(p, started[p], taken[p]);
      ring_reset_pulse(1.7 + 0.9 * p);
      ring_read(p, REG_STATUS, status, answered);
      report_first_access($sformatf("STATUS read of node %0d", p), 0);
      if ((status & BIST_STATE_MASK) != (1 << BIST_BUSY)) begin
        miss($sformatf("cycle %0d: part%0d STATUS %03h on the first read after a ring reset in BIST, expected BIST_BUSY alone",
                       answered, p, status[11:0]));
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      bist_finish(p, started[p], taken[p], 4'b0000);
    end
  endtask

  // CM CAPTURE ACROSS SHORT CORE RESETS
  // Only a checker bound into the ring nodes sees a capture, so this run needs
  // tb/fxm_cm_crossing_check.sv (make test-cm-crossing) and fails without it. The checker also
  // marks each rise of the CM request, which the resets are placed against. Every reset must
  // find a nonzero Cm held, so the clients start again in between, one frame each time.
  int cm_checkers = 0;              // ring nodes with a checker bound
  longint cm_captures = 0;
  longint cm_reset_captures = 0;    // of them, soon after a core reset
  longint cm_request_rise = -1;     // clk_core edge of the latest request rise

  // Resets of up to 30 cycles end while the ring side may still be taking the request that the
  // reset cleared. Their releases step through the clk_ring period two clk_core cycles at a
  // time, and two longer ones follow. Each starts at least one clk_ring cycle after a request
  // rise, once the ring side has seen it, the longer ones when the request is about to fall.
  task automatic run_cm_reset();
    int lengths [CM_RESETS] = '{20, 22, 24, 26, 28, 30, 34, 40};
    int before_edge [CM_RESETS] = '{0, 2, 4, 6, 8, 10, 3, 7};
    int after_rise [CM_RESETS] = '{12, 12, 12, 12, 12, 12, 24, 30};
    logic [11:0] kept [PARTS];
    longint rise;
    longint start;
    longint ring_edge;

    power_on();
    if (cm_checkers != PARTS) begin
      miss($sformatf("the CM capture checker is bound to %0d of %0d ring nodes; the run needs tb/fxm_cm_crossing_check.sv",
                     cm_checkers, PARTS));
      return;
    end
    for (int p = 0; p < PARTS; p++) begin
      configure(p, 1);
    end

    for (int i = 0; i < CM_RESETS; i++) begin
      wait_until(core_release_cycle + START_BOUND);
      wait_until(models[0].frame_req_edge(1) + FRAME_CHECKED);
      for (int p = 0; p < PARTS; p++) begin
        kept[p] = 12'(models[p].cm_seen[models[p].cm_seen.size() - 1]);
        if (kept[p] == 0) begin
          miss($sformatf("cycle %0d: part%0d holds Cm 0 before core reset %0d", cycle, p, i));
        end
      end

      // rst_core_n rises after edge start + length, before_edge clk_core edges ahead of a clk_ring edge
      rise = cm_request_rise;
      while (cm_request_rise == rise) begin
        @(posedge clk_core);
      end
      #0.1;
      ring_edge = ring_edges + 1;
      do begin
        ring_edge++;
        start = cycle_before_ring_edge(ring_edge) - before_edge[i] - lengths[i];
      end while (start < cm_request_rise + after_rise[i]);
      wait_until(start);
      $display("CM capture: core reset %0d of %0d cycles from %0d cycles after a request rise, released %0d clk_core edges before a clk_ring edge",
               i, lengths[i], start - cm_request_rise, before_edge[i]);
      core_reset(lengths[i]);
      check_cm_released(i % PARTS, kept[i % PARTS], "CM right after a short core reset");
    end
    wait_until(core_release_cycle + START_BOUND);

    $display("CM capture: %0d captures checked on %0d ring nodes, %0d of them after a core reset",
             cm_captures, cm_checkers, cm_reset_captures);
    if (cm_reset_captures == 0) begin
      miss("the CM capture checker saw no capture after a core reset");
    end
  endtask

  // VERDICT
  task automatic finish_run();
    real slowest;
    real rate;
    int worst;
    int worst_output;
    int model_misses;

    slowest = 1.0e9;
    worst = 0;
    model_misses = replaced_model_misses;
    for (int p = 0; p < PARTS; p++) begin
      model_misses += models[p].misses;
      if (models[p].first_start >= 0) begin
        rate = real'(models[p].words_seen) * 200.0 * 1.125 / real'(cycle - models[p].first_start + 1);
        slowest = rate < slowest ? rate : slowest;
      end
      worst = models[p].worst_latency > worst ? models[p].worst_latency : worst;
      $display("part%0d: %0d words checked, %0d frames, %0d units, Cm %p, worst read to lane %0d cycles",
               p, models[p].words_checked, models[p].frames_checked, models[p].units_checked, models[p].cm_seen, models[p].worst_latency);
    end
    if (test_name == "workload") begin
      $display("FIGURE lane_gbps %.3f", slowest);
      $display("FIGURE read_to_lane_cycles %0d", worst);
      if (worst > LATENCY_BOUND) begin
        miss($sformatf("buffer read to lane %0d cycles, bound %0d", worst, LATENCY_BOUND));
      end
      for (int p = 0; p < PARTS; p++) begin
        if (models[p].units_checked == 0) begin
          miss($sformatf("part%0d carried no client unit", p));
        end
      end
    end

    // The reference model places the partition's registers by its own lane delay, from which
    // read_to_lane_cycles is counted, so that delay must be the measured one. This also fails a
    // top lane stage that gains a reset, which would read one cycle short above.
    if (lane_outputs_timed(test_name)) begin
      worst_output = -1;
      for (int e = 0; e < PARTS; e++) begin
        $display("lane%0d: partition lane register to lane port %0d cycles, worst of %0d core resets",
                 e, lane_output_cycles[e], lane_output_resets[e]);
        if (lane_output_resets[e] == 0) begin
          miss($sformatf("lane%0d: no core reset found its partition running, so its latency was not measured", e));
        end
        worst_output = lane_output_cycles[e] > worst_output ? lane_output_cycles[e] : worst_output;
      end
      $display("FIGURE lane_to_output_cycles %0d", worst_output);
      if (worst_output > LANE_OUTPUT_BOUND) begin
        miss($sformatf("partition lane register to lane port %0d cycles, bound %0d", worst_output, LANE_OUTPUT_BOUND));
      end
      if (worst_output != TOP_LANE_DELAY) begin
        miss($sformatf("partition lane register to lane port %0d cycles, but the reference model takes %0d",
                       worst_output, TOP_LANE_DELAY));
      end
    end

    $display("%s: %0d cycles, %0d misses", test_name, cycle, misses + model_misses);
    if (misses + model_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", misses + model_misses);
    end
    $finish;
  endtask

  // WATCHDOG
  // A quarter over the run's own length, so that a hang costs little in mutant runs.
  function automatic real watchdog_ns(string name);
    case (name)
      "workload": return 24000.0;
      "odu": return 16000.0;
      "burst": return 16000.0;
      "reset_core": return 26000.0;
      "reset_core_gid": return 11500.0;
      "reset_ring": return 17000.0;
      "reset_test": return 11000.0;
      "switch": return 41000.0;
      "bist": return 52000.0;
      "enable": return 24000.0;
      "odu_stop": return 37000.0;
      "cm_reset": return 66000.0;
      "shift": return 1.25 * ((SHIFT_ENTRY + 500) * core_period + (SHIFT_TEST_CYCLES + 20) * test_period);  // power runs take a 5 ns clk_core
      default: return 1000.0;
    endcase
  endfunction

  initial begin
    #1;
    #(watchdog_ns(test_name));
    $display("mismatch: watchdog time-out, %s still running at cycle %0d", test_name, cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MAIN
  initial begin
    real period;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    random_state ^= seed * 64'h2545_F491_4F6C_DD1D;
    for (int p = 0; p < PARTS; p++) begin
      gid_value[p] = draw();
      client_kind[p] = 0;
      burst_mode[p] = 0;
      bursting[p] = 1;
      credit[p] = 0;
      type_register[p] = 0;
      force_valid[p] = 0;
      force_idle[p] = 0;
      ready_low_from[p] = 0;
      ready_low_until[p] = FOREVER;
      low_until_rejoin[p] = 0;
      client_enabled[p] = 0;
      start_pending[p] = 0;
      ready_seen[p] = 0;
      route[p] = p;
      feeding[p] = p;
      ready_before[p] = 0;
      clear_edge[p] = -1;
      lane_output_cycles[p] = -1;
      lane_output_resets[p] = 0;
      next_route[p] = p;
      run_length[p] = 0;
      gap_length[p] = 0;
      longest_run[p] = 0;
      longest_gap[p] = 0;
      models[p] = new(p, DEPTH, 32'd0, 0);
    end

    case (test_name)
      "workload": run_workload();
      "odu": run_odu();
      "burst": run_burst();
      "reset_core": run_reset_core();
      "reset_core_gid": run_reset_core_gid();
      "reset_ring": run_reset_ring();
      "reset_test": run_reset_test();
      "switch": run_switch();
      "bist": run_bist();
      "enable": run_enable();
      "shift": run_shift();
      "odu_stop": run_odu_stop();
      "cm_reset": run_cm_reset();
      default: miss($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
