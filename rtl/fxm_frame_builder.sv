// FlexO frame builder for instances A and B and their symbol interleave.
module fxm_frame_builder
  import fxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // STROBE AND SETTINGS
  input  logic                 mf_strobe,
  input  logic                 client_type,
  input  logic [31:0]          gid,

  // MAPPER
  output logic                 framing,
  output logic                 frame_req,
  output logic                 prefill_req,
  output logic                 slot_req,
  input  logic [CM_BITS-1:0]   frame_cm,
  input  logic                 frame_run,
  input  logic                 slot_ack,
  input  logic [UNIT_BITS-1:0] slot_unit_a,
  input  logic [UNIT_BITS-1:0] slot_unit_b,

  // INTERLEAVER
  output logic [LANE_BITS-1:0] word,
  output logic                 word_valid,
  output logic                 word_period_start
);

  localparam logic [UNIT_BITS-1:0] ALIGNMENT_A = {1'b0, ~AM_A, AM_A};
  localparam logic [UNIT_BITS-1:0] ALIGNMENT_B = {1'b0, AM_A, ~AM_A};
  localparam int MUX_STAGE = SLOT_LAT;
  localparam int SHIFT_STAGE = SLOT_LAT + 1;
  localparam int BUFFER_STAGE = SLOT_LAT + 2;
  localparam int HALF_SYMBOLS = INSTANCE_WORD_BITS / SYMBOL_BITS;

  // MARKER REGISTER
  // The strobe must reach this register straight from the pin, so nothing else samples mf_strobe.
  logic marker_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_strobe <= 1'b0;
    end else begin
      marker_strobe <= mf_strobe;
    end
  end

  // FRAME POSITION
  // The position runs SLOT_LAT + 4 cycles ahead of the word output. held_bits counts the
  // bits left in the gearbox after the current word, and a unit or parity gap is taken
  // whenever fewer than one word's worth remain.
  logic [8:0] held_bits;
  logic [4:0] column;              // unit of the row, ROW_UNITS for the parity gap
  logic [6:0] row;
  logic [2:0] frame;               // frame of the period
  logic [7:0] mfas;

  logic       take;
  logic       row_end;
  logic       first_row;
  logic       take_parity;
  logic       take_unit;
  logic       take_alignment;
  logic       take_overhead;
  logic       take_payload;
  logic       period_start;

  assign take = framing & (held_bits < 9'(INSTANCE_WORD_BITS));
  assign row_end = column == 5'(ROW_UNITS);
  assign first_row = row == '0;
  assign take_parity = take & row_end;
  assign take_unit = take & ~row_end;
  assign take_alignment = take_unit & first_row & (column == 5'd0);
  assign take_overhead = take_unit & first_row & (column == 5'd1);
  assign take_payload = take_unit & ~(first_row & (column < 5'd2));
  assign period_start = take_alignment & (frame == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
      held_bits <= '0;
      column <= '0;
      row <= '0;
      frame <= '0;
      mfas <= '0;
    end else if (marker_strobe) begin
      framing <= 1'b1;
      held_bits <= '0;
      column <= '0;
      row <= '0;
      frame <= '0;
      mfas <= '0;
    end else if (framing) begin
      if (take_parity) begin
        held_bits <= held_bits + 9'(PARITY_BITS - INSTANCE_WORD_BITS);
      end else if (take_unit) begin
        held_bits <= held_bits + 9'(UNIT_BITS - INSTANCE_WORD_BITS);
      end else begin
        held_bits <= held_bits - 9'(INSTANCE_WORD_BITS);
      end

      if (take_parity) begin
        column <= '0;
        if (row == 7'(FRAME_ROWS - 1)) begin
          row <= '0;
          mfas <= mfas + 8'd1;
          frame <= (frame == 3'(PERIOD_FRAMES - 1)) ? '0 : frame + 3'd1;
        end else begin
          row <= row + 7'd1;
        end
      end else if (take_unit) begin
        column <= column + 5'd1;
      end
    end
  end

  // REQUESTS AND CONTROL DELAY
  // Stage k of a delay line holds the decision of k + 1 cycles ago. The mapper's unit
  // arrives SLOT_LAT cycles after slot_req, which sets where the gearbox takes its selects.
  logic [MUX_STAGE:0]     alignment_delay;
  logic [MUX_STAGE:0]     overhead_delay;
  logic [BUFFER_STAGE:0]  start_delay;
  logic [OFFSET_BITS-1:0] offset_delay [SHIFT_STAGE+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_req <= 1'b0;
      alignment_delay <= '0;
      overhead_delay <= '0;
      start_delay <= '0;
    end else begin
      slot_req <= take_payload;
      alignment_delay <= {alignment_delay[MUX_STAGE-1:0], take_alignment};
      overhead_delay <= {overhead_delay[MUX_STAGE-1:0], take_overhead};
      start_delay <= {start_delay[BUFFER_STAGE-1:0], period_start};
    end
  end

  always_ff @(posedge clk) begin
    offset_delay[0] <= held_bits[OFFSET_BITS-1:0];
    for (int i = 1; i <= SHIFT_STAGE; i++) begin
      offset_delay[i] <= offset_delay[i-1];
    end
  end

  assign frame_req = alignment_delay[0];

  // OVERHEAD FIELDS
  // Loaded once a frame, in the cycle where the mapper's Cm for the frame becomes valid.
  logic                     overhead_clock;
  logic [63:0]              gid_bytes;
  logic [7:0]               overhead_mfas;
  logic [7:0]               overhead_gid;
  logic [CM_BITS-1:0]       overhead_cm;
  logic                     overhead_run;
  logic                     overhead_type;
  logic [OVERHEAD_BITS-1:0] overhead_a;
  logic [OVERHEAD_BITS-1:0] overhead_b;

  fxm_clock_gate u_overhead_gate (
    .clk     (clk),
    .enable  (alignment_delay[CM_LAT]),
    .test_en (scan_en),
    .gclk    (overhead_clock)
  );

  assign gid_bytes = {~gid, gid};

  always_ff @(posedge overhead_clock) begin
    overhead_mfas <= mfas;
    overhead_gid <= gid_bytes[8*mfas[2:0] +: 8];
    overhead_cm <= frame_cm;
    overhead_run <= frame_run;
    overhead_type <= client_type;
  end

  assign overhead_a = {overhead_type, 1'b0, overhead_run, 4'd0, ~overhead_cm, 4'd0, overhead_cm, overhead_gid, overhead_mfas};
  assign overhead_b = {overhead_type, 1'b1, overhead_run, 4'd0, ~overhead_cm, 4'd0, overhead_cm, overhead_gid, overhead_mfas};

  // GEARBOXES
  logic [INSTANCE_WORD_BITS-1:0] half_a;
  logic [INSTANCE_WORD_BITS-1:0] half_b;

  fxm_gearbox #(
    .ALIGNMENT (ALIGNMENT_A)
  ) u_gearbox_a (
    .clk              (clk),
    .select_alignment (alignment_delay[MUX_STAGE]),
    .select_overhead  (overhead_delay[MUX_STAGE]),
    .select_payload   (slot_ack),
    .overhead         (overhead_a),
    .payload          (slot_unit_a),
    .offset           (offset_delay[SHIFT_STAGE]),
    .restart          (start_delay[BUFFER_STAGE]),
    .half_word        (half_a)
  );

  fxm_gearbox #(
    .ALIGNMENT (ALIGNMENT_B)
  ) u_gearbox_b (
    .clk              (clk),
    .select_alignment (alignment_delay[MUX_STAGE]),
    .select_overhead  (overhead_delay[MUX_STAGE]),
    .select_payload   (slot_ack),
    .overhead         (overhead_b),
    .payload          (slot_unit_b),
    .offset           (offset_delay[SHIFT_STAGE]),
    .restart          (start_delay[BUFFER_STAGE]),
    .half_word        (half_b)
  );

  // SYMBOL INTERLEAVE
  always_comb begin
    for (int i = 0; i < HALF_SYMBOLS; i++) begin
      word[2*i*SYMBOL_BITS +: SYMBOL_BITS] = half_a[i*SYMBOL_BITS +: SYMBOL_BITS];
      word[(2*i+1)*SYMBOL_BITS +: SYMBOL_BITS] = half_b[i*SYMBOL_BITS +: SYMBOL_BITS];
    end
  end

  // WORD POSITION
  logic [15:0] word_index;        // word of the period on the output
  logic        prefill_next;

  always_comb begin
    prefill_next = 1'b0;
    for (int f = 1; f <= PERIOD_FRAMES; f++) begin
      prefill_next = prefill_next | (word_index == 16'((f * FRAME_BITS - PREFILL_BITS) / INSTANCE_WORD_BITS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_period_start <= 1'b0;
      word_index <= '0;
      prefill_req <= 1'b0;
    end else begin
      word_period_start <= start_delay[BUFFER_STAGE];
      prefill_req <= word_valid & ~start_delay[BUFFER_STAGE] & prefill_next;
      if (start_delay[BUFFER_STAGE]) begin
        word_valid <= 1'b1;
        word_index <= '0;
      end else if (word_valid) begin
        word_index <= (word_index == 16'(PERIOD_WORDS - 1)) ? '0 : word_index + 16'd1;
      end
    end
  end

endmodule
