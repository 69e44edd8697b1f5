// Unit to 100-bit gearbox of one FlexO instance.
module fxm_gearbox
  import fxm_pkg::*;
#(
  parameter logic [UNIT_BITS-1:0] ALIGNMENT = '0
) (
  input  logic                          clk,
  input  logic                          select_alignment,
  input  logic                          select_overhead,
  input  logic                          select_payload,
  input  logic [OVERHEAD_BITS-1:0]      overhead,
  input  logic [UNIT_BITS-1:0]          payload,
  input  logic [OFFSET_BITS-1:0]        offset,
  input  logic                          restart,
  output logic [INSTANCE_WORD_BITS-1:0] half_word
);

  logic [UNIT_BITS-1:0]    unit;
  logic [GEARBOX_BITS-1:0] placed;
  logic [GEARBOX_BITS-1:0] buffer;
  logic [GEARBOX_BITS-1:0] held;

  // UNIT SELECT
  // Every input is gated by its select, so the register holds zero in cycles
  // without a unit and the placed word needs no valid.
  always_ff @(posedge clk) begin
    unit <= ({UNIT_BITS{select_payload}} & payload)
          | ({UNIT_BITS{select_alignment}} & ALIGNMENT)
          | ({UNIT_BITS{select_overhead}} & UNIT_BITS'(overhead));
  end

  // PLACE AT THE FILL OFFSET
  always_ff @(posedge clk) begin
    placed <= GEARBOX_BITS'(unit) << offset;
  end

  // BIT BUFFER
  // Bits above the fill level are always zero, so a parity gap is only a step
  // of the fill count and a new unit is ORed in. A restart drops what is left
  // of an interrupted frame.
  assign held = restart ? '0 : buffer >> INSTANCE_WORD_BITS;

  always_ff @(posedge clk) begin
    buffer <= held | placed;
  end

  assign half_word = buffer[INSTANCE_WORD_BITS-1:0];

endmodule
