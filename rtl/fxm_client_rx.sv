// Client ingress register and the registered ready.
module fxm_client_rx
  import fxm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // CLIENT PORT
  input  logic [CLI_BITS-1:0] cli_data,
  input  logic                cli_valid,
  output logic                cli_ready,

  // TO THE TRANSCODER
  input  logic                ready_next,  // client runs in the next cycle
  output logic [CLI_BITS-1:0] rx_data,
  output logic                rx_valid
);

  logic accept;
  logic data_clk;

  assign accept = cli_valid & cli_ready;

  // READY AND VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cli_ready <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      cli_ready <= ready_next;
      rx_valid <= accept;
    end
  end

  // DATA
  fxm_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data <= cli_data;
  end

endmodule
