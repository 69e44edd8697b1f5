// Transcoder of four 66-bit blocks, or one ODU word, into a 257-bit unit.
module fxm_transcoder
  import fxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 client_type,  // 0 Ethernet, 1 ODU
  input  logic [CLI_BITS-1:0]  rx_data,
  input  logic                 rx_valid,
  output logic [UNIT_BITS-1:0] unit,
  output logic                 unit_valid
);

  logic [255:0]         payload;
  logic [3:0]           data_block;
  logic [3:0]           first_control;
  logic [3:0]           type_nibble;
  logic [3:1]           shifted;
  logic                 all_data;
  logic [UNIT_BITS-1:0] ethernet_unit;
  logic [UNIT_BITS-1:0] unit_next;
  logic                 unit_clk;

  // BLOCK FIELDS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      payload[64*i +: 64] = rx_data[66*i+2 +: 64];
      data_block[i] = rx_data[66*i +: 2] == 2'b01;
    end
  end

  assign all_data = &data_block;

  assign first_control[0] = ~data_block[0];
  assign first_control[1] = data_block[0] & ~data_block[1];
  assign first_control[2] = &data_block[1:0] & ~data_block[2];
  assign first_control[3] = &data_block[2:0] & ~data_block[3];

  always_comb begin
    type_nibble = '0;
    for (int i = 0; i < 4; i++) begin
      type_nibble = type_nibble | ({4{first_control[i]}} & payload[64*i+4 +: 4]);
    end
  end

  // Payload ahead of the first control block moves up by 8 bits to make room for the flags and type nibble.
  assign shifted[1] = ~all_data & data_block[0];
  assign shifted[2] = ~all_data & (&data_block[1:0]);
  assign shifted[3] = ~all_data & (&data_block[2:0]);

  // ETHERNET UNIT
  always_comb begin
    ethernet_unit[256] = all_data;
    ethernet_unit[255:200] = payload[255:200];
    for (int m = 1; m < 4; m++) begin
      ethernet_unit[64*m-56 +: 64] = shifted[m] ? payload[64*m-64 +: 64] : payload[64*m-56 +: 64];
    end
    ethernet_unit[7:0] = all_data ? payload[7:0] : {type_nibble, data_block};
  end

  assign unit_next = client_type ? {1'b0, rx_data[255:0]} : ethernet_unit;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
    end else begin
      unit_valid <= rx_valid;
    end
  end

  fxm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (rx_valid),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit <= unit_next;
  end

endmodule
