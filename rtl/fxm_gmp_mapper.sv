// GMP mapper: client running state, Cm of each frame and the data or stuff choice of each slot.
module fxm_gmp_mapper
  import fxm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // SETTINGS AND STATE
  input  logic               client_en,
  input  logic               client_type,
  input  logic               lane_run,
  input  logic               bist_active,
  input  logic               bist_clear,
  output logic               ready_next,
  output logic               client_run,
  output logic               run_type,     // client type of the data path
  output logic               underflow,

  // FRAME BUILDER
  input  logic               prefill_req,
  input  logic               frame_req,
  input  logic               slot_req,
  output logic [CM_BITS-1:0] frame_cm,
  output logic               frame_run,
  output logic               slot_ack,

  // BUFFER
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         fill,         // Cm takes half the level
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               pair_missed,
  output logic               pair_req,
  output logic               unit_load,
  output logic               buffer_clear,
  output logic               flag_clear
);

  localparam logic [CM_BITS:0] SLOTS = 13'(PAYLOAD_SLOTS);
  localparam logic [CM_BITS-1:0] BASE_ETHERNET = CNOM_ETHERNET - 12'(FILL_TARGET / 2);
  localparam logic [CM_BITS-1:0] BASE_ODU = CNOM_ODU - 12'(FILL_TARGET / 2);

  logic                start;
  logic                stop_clear;

  logic                sample_valid;
  logic [6:0]          sample_half;     // fill / 2
  logic                sample_run;      // running at the last frame_req
  logic [CM_BITS-1:0]  base;
  logic [CM_BITS-1:0]  cm_sum;
  logic [CM_BITS:0]    cm_excess;       // cm_sum - 2558, signed
  logic                sum_valid;
  logic                sum_run;
  logic                cm_over;
  logic [CM_BITS:0]    cm_wrap;         // frame_cm - 2558, signed

  logic [CM_BITS-1:0]  accumulator;     // (j * Cm) mod 2558 of the last slot
  logic [CM_BITS-1:0]  sum_keep;
  logic [CM_BITS:0]    sum_wrap;
  logic                restart;
  logic                slot_is_data;

  logic [5:1]          req_pipe;
  logic                data_choice;     // choice of the slot in req_pipe[2]

  // CLIENT RUNNING STATE
  // lane_run stays low from the first cycles of BIST until the lane rejoins, so after BIST the
  // client waits for the first prefill_req with the lane up again. A client stopped at the last
  // frame_req has had its buffer emptied there, which a restart needs.
  assign start = prefill_req & client_en & lane_run & ~bist_active & ~sample_run;
  assign ready_next = client_run ? client_en : start;
  assign flag_clear = ~client_run & start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_run <= 1'b0;
    end else begin
      client_run <= ready_next;
    end
  end

  // CLIENT TYPE OF THE DATA PATH
  // The transcoder, Cnom and the overhead's type bit take the type that the
  // client started with, from its start until the frame of its last units
  // has been sampled: units accepted after CLIENT_EN falls, and the frame in
  // progress, keep their type when the write that stops the client changes
  // CLIENT_TYPE. While the client is stopped and no frame runs, the type
  // follows CLIENT_TYPE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_type <= 1'b0;
    end else if (~client_run & ~sample_run & ~frame_run) begin
      run_type <= client_type;
    end
  end

  // BUFFER CLEAR
  // A frame that starts with the client stopped empties the buffer two edges after its frame_req,
  // late enough to catch the last unit accepted before the stop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_clear <= 1'b0;
    end else begin
      stop_clear <= frame_req & ~client_run;
    end
  end

  assign buffer_clear = stop_clear | bist_clear;

  // CM OF THE NEXT FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sample_valid <= frame_req;
      sum_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_run <= 1'b0;
    end else if (frame_req) begin
      sample_run <= client_run;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_req) begin
      sample_half <= fill[7:1];
    end
  end

  assign base = run_type ? BASE_ODU : BASE_ETHERNET;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      cm_sum <= base + 12'(sample_half);
      cm_excess <= {1'b0, base} + 13'(sample_half) - SLOTS;
      sum_run <= sample_run;
    end
  end

  assign cm_over = ~cm_excess[CM_BITS] & (cm_excess != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cm <= '0;
      cm_wrap <= -SLOTS;
      frame_run <= 1'b0;
    end else if (sum_valid) begin
      frame_run <= sum_run;
      if (!sum_run) begin
        frame_cm <= '0;
        cm_wrap <= -SLOTS;
      end else if (cm_over) begin
        frame_cm <= SLOTS[CM_BITS-1:0];
        cm_wrap <= '0;
      end else begin
        frame_cm <= cm_sum;
        cm_wrap <= cm_excess;
      end
    end
  end

  // SLOT DECISION
  // Slot j is data when (j * Cm) mod 2558 < Cm, which holds exactly when adding Cm to the
  // accumulator wraps past 2558. Both sums are registered ahead of the next slot, so the
  // recurrence closes through a sign bit and a select.
  assign restart = sum_valid;
  assign slot_is_data = ~sum_wrap[CM_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (restart) begin
      accumulator <= '0;
    end else if (req_pipe[1]) begin
      accumulator <= slot_is_data ? sum_wrap[CM_BITS-1:0] : sum_keep;
    end
  end

  always_ff @(posedge clk) begin
    sum_keep <= accumulator + frame_cm;
    sum_wrap <= {1'b0, accumulator} + cm_wrap;
  end

  // SLOT PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pipe <= '0;
      pair_req <= 1'b0;
      slot_ack <= 1'b0;
    end else begin
      req_pipe <= {req_pipe[4:1], slot_req};
      pair_req <= req_pipe[2] & data_choice;
      slot_ack <= req_pipe[5];
    end
  end

  always_ff @(posedge clk) begin
    data_choice <= slot_is_data;
  end

  assign unit_load = req_pipe[5];

  // UNDERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= (underflow & ~flag_clear) | (pair_missed & client_run);
    end
  end

endmodule
