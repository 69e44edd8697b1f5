// Lane output register of the partition.
module fxm_lane_tx
  import fxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANE_BITS-1:0] ilv_word,
  input  logic                 ilv_valid,
  input  logic                 ilv_start,
  output logic [LANE_BITS-1:0] lane_data,
  output logic                 lane_start,
  output logic                 lane_run
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_start <= 1'b0;
      lane_run <= 1'b0;
    end else begin
      lane_data <= ilv_valid ? ilv_word : '0;
      lane_start <= ilv_valid & ilv_start;
      lane_run <= ilv_valid;
    end
  end

endmodule
