// Multiframe counter and the strobe that aligns the partitions.
module fxm_mf_counter
  import fxm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] mf_strobe
);

  localparam int COUNT_BITS = $clog2(STROBE_PERIOD);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(STROBE_PERIOD - 1);
  localparam logic [COUNT_BITS-1:0] COUNT_START = COUNT_BITS'(STROBE_PERIOD - STROBE_FIRST);

  // PERIOD COUNTER
  logic [COUNT_BITS-1:0] count;
  logic                  count_last;
  logic                  strobe;        // launching register, cycle 0

  assign count_last = (count == COUNT_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_START;
      strobe <= 1'b0;
    end else begin
      strobe <= count_last;
      if (count_last) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // STROBE REPEATERS
  // One kit flop per partition, placed beside its mf_strobe pin. They are
  // instantiated so that synthesis cannot merge the eight equal registers,
  // and take the inverted strobe because the scannable flop has QN only.
  logic strobe_n;

  assign strobe_n = ~strobe;

  DFFHQNx2_ASAP7_75t_R u_strobe_rep0 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[0]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep1 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[1]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep2 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[2]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep3 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[3]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep4 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[4]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep5 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[5]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep6 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[6]));
  DFFHQNx2_ASAP7_75t_R u_strobe_rep7 (.CLK(clk), .D(strobe_n), .QN(mf_strobe[7]));

endmodule
