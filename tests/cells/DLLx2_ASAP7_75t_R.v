// Latch transparent while the clock is low.
module DLLx2_ASAP7_75t_R (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  always @(CLK or D) begin
    if (CLK === 1'b0) begin
      state = D;
    end else if (CLK !== 1'b1 && state !== D) begin
      state = 1'bx;
    end
  end

  assign Q = state;

endmodule
