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
  logic ready_q;

  // Ready falls with rst_n itself, not one edge later, so that no transfer is
  // offered while the logic behind the port is in reset. ready_q is low for
  // thousands of cycles after a reset ends, so only the falling rst_n reaches
  // the port through this gate.
  assign cli_ready = ready_q & rst_n;
  assign accept = cli_valid & cli_ready;

  // READY AND VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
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
