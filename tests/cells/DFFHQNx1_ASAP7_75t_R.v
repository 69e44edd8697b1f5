// Flip-flop on the rising clock edge with an inverted output.
module DFFHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
