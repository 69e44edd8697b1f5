// Two-input clock multiplexer built from one kit cell.
module fxm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Select changes only while both inputs are low (test protocol).
  logic sel_n;

  assign sel_n = ~sel;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
