// Register ring master with the host port and the top's own registers.
module fxm_ring_master
  import fxm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [11:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ready,
  output logic        ring_resp,
  output logic [31:0] ring_rdata,
  output logic        ring_err,

  output logic        send_valid,
  output logic        send_write,
  output logic        send_done,
  output logic [3:0]  send_node,
  output logic [7:0]  send_addr,
  output logic [31:0] send_data,
  input  logic        return_valid,
  input  logic        return_done,
  input  logic [31:0] return_data,

  output logic [1:0]  line_mode,
  output logic [15:0] select,
  output logic        commit_req,
  input  logic        commit_ack       // clk_core
);

  // REQUEST DECODE
  logic       busy;
  logic       accept;
  logic [3:0] node;
  logic [7:0] word_addr;
  logic       to_ring;
  logic       to_top;

  // Ready drops with the reset itself, so that no request is taken on the
  // edge that begins a ring reset. After the reset it stays low for three
  // edges, while the nodes' ring-side copies of status and Cm, which the
  // reset clears, are filled again from the cores: a status synchronizer
  // needs two edges, and a Cm crossing three, one more where its request
  // meets an edge. The earliest request is then taken on the fourth edge.
  logic [1:0] refill;
  logic       refilled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= 2'd0;
    end else if (!refilled) begin
      refill <= refill + 2'd1;
    end
  end

  assign refilled = (refill == 2'd3);
  assign ring_ready = rst_n & refilled & ~busy;
  assign accept = ring_req & ring_ready;
  assign node = ring_addr[11:8];
  assign word_addr = ring_addr[7:0];
  assign to_ring = (node < TOP_NODE);
  assign to_top = (node == TOP_NODE);

  // TOP REGISTERS
  logic        ack_seen;
  logic        pending;
  logic        refused;
  logic        top_write;
  logic [31:0] top_read;

  // Left out of the ring reset so that PENDING keeps tracking an
  // acknowledgement that is still high in the core after a ring reset.
  fxm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_ack),
    .q     (ack_seen)
  );

  assign pending = commit_req | ack_seen;
  assign refused = ring_write & pending & (word_addr <= TOP_ADDR_COMMIT);
  assign top_write = accept & to_top & ring_write & ~refused;

  always_comb begin
    case (word_addr)
      TOP_ADDR_LINE_MODE: top_read = {30'd0, line_mode};
      TOP_ADDR_SELECT:    top_read = {16'd0, select};
      TOP_ADDR_COMMIT:    top_read = {31'd0, pending};
      default:            top_read = 32'd0;
    endcase
  end

  // A ring reset clears commit_req first and the shadow set one edge later, so
  // the core can no longer be sampling the set when it changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      if (!commit_req) begin
        line_mode <= LINE_MODE_1600G;
        select <= SELECT_IDENTITY;
      end
    end else begin
      if (top_write & (word_addr == TOP_ADDR_LINE_MODE)) begin
        line_mode <= ring_wdata[1:0];
      end

      if (top_write & (word_addr == TOP_ADDR_SELECT)) begin
        select <= ring_wdata[15:0];
      end

      if (top_write & (word_addr == TOP_ADDR_COMMIT) & ring_wdata[0]) begin
        commit_req <= 1'b1;
      end else if (ack_seen) begin
        commit_req <= 1'b0;
      end
    end
  end

  // RING LAUNCH
  assign send_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_write <= 1'b0;
      send_node <= 4'd0;
      send_addr <= 8'd0;
      send_data <= 32'd0;
    end else begin
      send_valid <= accept & to_ring;
      if (accept & to_ring) begin
        send_write <= ring_write;
        send_node <= node;
        send_addr <= word_addr;
        send_data <= ring_wdata;
      end
    end
  end

  // RESPONSE
  logic waiting;
  logic waiting_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      ring_resp <= 1'b0;
      ring_rdata <= 32'd0;
      ring_err <= 1'b0;
    end else begin
      ring_resp <= 1'b0;

      if (accept) begin
        busy <= 1'b1;
        if (to_ring) begin
          waiting <= 1'b1;
          waiting_write <= ring_write;
        end else begin
          ring_resp <= 1'b1;
          ring_rdata <= (to_top & ~ring_write) ? top_read : 32'd0;
          ring_err <= ~to_top | refused;
        end
      end

      if (waiting & return_valid) begin
        waiting <= 1'b0;
        ring_resp <= 1'b1;
        ring_rdata <= (return_done & ~waiting_write) ? return_data : 32'd0;
        ring_err <= ~return_done;
      end

      if (ring_resp) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
