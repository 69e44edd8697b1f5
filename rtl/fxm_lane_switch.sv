// Lane switch from the partitions to the encoders, with its committed setting.
module fxm_lane_switch
  import fxm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [PARTITIONS-1:0][LANE_BITS-1:0] part_data,
  input  logic [PARTITIONS-1:0]                part_start,

  input  logic [1:0]                           set_line_mode,   // clk_ring, held while commit_req is high
  input  logic [2*PARTITIONS-1:0]              set_select,      // clk_ring, held while commit_req is high
  input  logic                                 commit_req,      // clk_ring
  output logic                                 commit_ack,

  output logic [PARTITIONS-1:0][LANE_BITS-1:0] lane_data,
  output logic [PARTITIONS-1:0]                lane_start,
  output logic [1:0]                           lane_mode
);

  // LANE STAGES
  logic [PARTITIONS-1:0][LANE_BITS-1:0] near_data;
  logic [PARTITIONS-1:0]                near_start;
  logic [PARTITIONS-1:0][LANE_BITS-1:0] hold_data;
  logic [PARTITIONS-1:0]                hold_start;

  // COMMIT HANDSHAKE
  logic                    commit_seen;
  logic                    period_start;
  logic                    commit_load;
  logic [2*PARTITIONS-1:0] active_select;
  logic [1:0]              active_mode;

  fxm_sync u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_seen)
  );

  // The starts are taken from the near registers, which stand beside the
  // partitions, because the OR spans the whole column. The set is loaded by the
  // edge that moves the first word into the hold registers, so the switch
  // register applies it to that word.
  assign period_start = |near_start;
  assign commit_load = commit_seen & ~commit_ack & period_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_select <= SELECT_IDENTITY;
      active_mode <= LINE_MODE_1600G;
      commit_ack <= 1'b0;
    end else begin
      if (commit_load) begin
        active_select <= set_select;
        active_mode <= (set_line_mode == LINE_MODE_RESERVED) ? LINE_MODE_1600G : set_line_mode;
        commit_ack <= 1'b1;
      end else if (!commit_seen) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // NEAR AND HOLD REGISTERS
  // Lane data carries no reset. The partitions send zero words in reset and
  // until their first period, and these flush the four stages.

  always_ff @(posedge clk) begin
    near_data <= part_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_start <= '0;
    end else begin
      near_start <= part_start;
    end
  end

  always_ff @(posedge clk) begin
    hold_data <= near_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_start <= '0;
    end else begin
      hold_start <= near_start;
    end
  end

  // SWITCH REGISTERS
  logic [PARTITIONS-1:0][LANE_BITS-1:0] switch_data;
  logic [PARTITIONS-1:0]                switch_start;
  logic [1:0]                           switch_mode;

  for (genvar e = 0; e < PARTITIONS; e++) begin : g_encoder
    localparam int QUAD_BASE = 4 * (e / 4);

    logic [1:0] choice;

    assign choice = active_select[2*e +: 2];

    always_ff @(posedge clk) begin
      switch_data[e] <= hold_data[QUAD_BASE + int'(choice)];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        switch_start[e] <= 1'b0;
      end else begin
        switch_start[e] <= hold_start[QUAD_BASE + int'(choice)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_mode <= LINE_MODE_1600G;
    end else begin
      switch_mode <= active_mode;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    lane_data <= switch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= '0;
      lane_mode <= LINE_MODE_1600G;
    end else begin
      lane_start <= switch_start;
      lane_mode <= switch_mode;
    end
  end

endmodule
