// Register ring node of a partition and its crossings to the core clock.
module fxm_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_ring,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        client_en,
  output logic        client_type,
  output logic [31:0] gid,
  output logic        bist_start,
  input  logic [11:0] status,        // {bist_busy, bist_done, bist_fail, bist_refused, bist_fail_banks, overflow, underflow, lane_run, client_run}
  input  logic [11:0] cm_last
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_BIST = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_GID = 8'h03;
  localparam logic [7:0] ADDR_CM = 8'h04;

  // RING STAGE
  logic        addressed;
  logic        passing;
  logic        register_write;
  logic [31:0] read_data;

  assign addressed = ring_in_valid & ~ring_in_done & (ring_in_node == 4'd0);
  assign passing = ring_in_valid & ~ring_in_done & (ring_in_node != 4'd0);
  assign register_write = addressed & ring_in_write;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_node <= 4'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_done <= ring_in_done | addressed;
      ring_out_node <= passing ? ring_in_node - 4'd1 : ring_in_node;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (addressed & ~ring_in_write) ? read_data : ring_in_data;
    end
  end

  // REGISTERS
  logic        ctrl_client_en;
  logic        ctrl_client_type;
  logic [31:0] gid_ring;
  logic        bist_request;     // one ring cycle per start
  logic [11:0] status_ring;
  logic [11:0] status_register;
  logic [11:0] cm_ring;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ctrl_client_en <= 1'b0;
      ctrl_client_type <= 1'b0;
      gid_ring <= 32'd0;
      bist_request <= 1'b0;
    end else begin
      bist_request <= register_write & (ring_in_addr == ADDR_BIST) & ring_in_data[0];

      if (register_write & (ring_in_addr == ADDR_CTRL)) begin
        ctrl_client_en <= ring_in_data[0];
        ctrl_client_type <= ring_in_data[1];
      end

      if (register_write & (ring_in_addr == ADDR_GID)) begin
        gid_ring <= ring_in_data;
      end
    end
  end

  // Port order differs from the register layout
  assign status_register = {status_ring[7:4],
                            status_ring[0],
                            status_ring[1],
                            status_ring[2],
                            status_ring[3],
                            status_ring[8],
                            status_ring[9],
                            status_ring[10],
                            status_ring[11]};

  // read mux
  always_comb begin
    case (ring_in_addr)
      ADDR_CTRL:   read_data = {30'd0, ctrl_client_type, ctrl_client_en};
      ADDR_STATUS: read_data = {20'd0, status_register};
      ADDR_GID:    read_data = gid_ring;
      ADDR_CM:     read_data = {20'd0, cm_ring};
      default:     read_data = 32'd0;
    endcase
  end

  // SETTINGS TO CORE
  // CLIENT_EN and CLIENT_TYPE cross through a synchronizer each, and two bits
  // written on one clk_ring edge may resolve one clk edge apart. The pair is
  // passed on only once both synchronized bits have held for two clk edges,
  // so that the data path never sees a value that the register did not hold,
  // at a start or a stop written with a new type.
  logic       bist_request_core;
  logic       bist_request_seen;
  logic       client_en_core;
  logic       client_type_core;
  logic [1:0] ctrl_seen;

  fxm_sync u_client_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_client_en),
    .q     (client_en_core)
  );

  fxm_sync u_client_type_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_client_type),
    .q     (client_type_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_seen <= 2'b00;
      client_en <= 1'b0;
      client_type <= 1'b0;
    end else begin
      ctrl_seen <= {client_type_core, client_en_core};
      if ({client_type_core, client_en_core} == ctrl_seen) begin
        client_en <= ctrl_seen[0];
        client_type <= ctrl_seen[1];
      end
    end
  end

  // A start is a level held for one ring cycle, not a toggle, so that a reset of
  // either domain alone can never look like a start.
  fxm_sync u_bist_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (bist_request_core)
  );

  // start edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request_seen <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_request_seen <= bist_request_core;
      bist_start <= bist_request_core & ~bist_request_seen;
    end
  end

  // RING RESET ON CLK
  logic        ring_rst_core_n;

  fxm_sync u_gid_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_core_n)
  );

  // GID TO CORE
  // The copy is refreshed continuously by a request and acknowledge toggle
  // pair. The core side of the pair and the core's copy are cleared by the
  // ring reset, taken to clk through a synchronizer, and not by the core
  // reset, so that GID is kept across a core reset at every point of the
  // handshake: a core reset that cleared the acknowledgement while it was
  // crossing made the ring side toggle twice and left the copy at 0 until a
  // later crossing.
  logic        gid_request;
  logic        gid_request_core;
  logic        gid_ack;
  logic        gid_ack_ring;
  logic [31:0] gid_hold;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      gid_request <= 1'b0;
    end else if (gid_request == gid_ack_ring) begin
      gid_request <= ~gid_request;
    end
  end

  // No reset, so that the held word never changes under a capture.
  always_ff @(posedge clk_ring) begin
    if (ring_rst_n && (gid_request == gid_ack_ring)) begin
      gid_hold <= gid_ring;
    end
  end

  fxm_sync u_gid_request_sync (
    .clk   (clk),
    .rst_n (ring_rst_core_n),
    .d     (gid_request),
    .q     (gid_request_core)
  );

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      gid_ack <= 1'b0;
      gid <= 32'd0;
    end else if (gid_request_core != gid_ack) begin
      gid_ack <= gid_request_core;
      gid <= gid_hold;
    end
  end

  fxm_sync u_gid_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (gid_ack),
    .q     (gid_ack_ring)
  );

  // STATUS TO RING
  // The ring reset clears the ring-side copies of status and Cm. The ring
  // master holds ring_ready low after the reset until both have been filled
  // again from the core.
  for (genvar i = 0; i < 12; i++) begin : g_status_sync
    fxm_sync u_status_sync (
      .clk   (clk_ring),
      .rst_n (ring_rst_n),
      .d     (status[i]),
      .q     (status_ring[i])
    );
  end

  // CM TO RING
  // A request and acknowledge toggle pair carries the held word. Both sides of
  // the pair are cleared by the ring reset alone (the core side through the
  // ring reset taken to clk), so a core reset can neither make nor cut a
  // toggle: it only stops the core side's loads and toggles while rst_n is
  // low. The core side loads the held word only when the acknowledgement
  // equals its request, and the ring side loads it only after that toggle has
  // crossed, so the held word never changes while the ring side may load it.
  logic        cm_request;
  logic        cm_request_ring;
  logic        cm_ack;
  logic        cm_ack_core;
  logic        cm_load;
  logic [11:0] cm_hold;

  assign cm_load = rst_n & ring_rst_core_n & (cm_request == cm_ack_core);

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      cm_request <= 1'b0;
    end else if (cm_load) begin
      cm_request <= ~cm_request;
    end
  end

  // No reset, so that the held word never changes under a capture.
  always_ff @(posedge clk) begin
    if (cm_load) begin
      cm_hold <= cm_last;
    end
  end

  fxm_sync u_cm_request_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (cm_request),
    .q     (cm_request_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      cm_ack <= 1'b0;
      cm_ring <= 12'd0;
    end else if (cm_request_ring != cm_ack) begin
      cm_ack <= cm_request_ring;
      cm_ring <= cm_hold;
    end
  end

  fxm_sync u_cm_ack_sync (
    .clk   (clk),
    .rst_n (ring_rst_core_n),
    .d     (cm_ack),
    .q     (cm_ack_core)
  );

endmodule
