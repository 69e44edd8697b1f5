// Flip-flop on the rising clock edge.
module DFFHQx4_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  always @(posedge CLK) begin
    Q <= D;
  end

endmodule
