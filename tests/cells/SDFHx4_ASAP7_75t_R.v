// Scan flip-flop on the rising clock edge with an inverted output.
module SDFHx4_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= (~D & ~SE) | (~D & ~SI) | (SE & ~SI);
  end

endmodule
