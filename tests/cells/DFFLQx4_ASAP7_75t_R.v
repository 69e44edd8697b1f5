// Flip-flop on the falling clock edge.
module DFFLQx4_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  always @(negedge CLK) begin
    Q <= D;
  end

endmodule
