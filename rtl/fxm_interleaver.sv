// Ping-pong block interleaver with bit-reversed row order and symbol rotation.
module fxm_interleaver
  import fxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FRAME BUILDER
  input  logic [LANE_BITS-1:0] word,
  input  logic                 word_valid,
  input  logic                 word_period_start,

  // BIST
  input  logic                 bist_en,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         bist_wdata,      // only 199:0 reach the banks
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 bist_bank,
  input  logic                 bist_clear,
  output logic [LANE_BITS-1:0] bist_rd,

  // LANE
  output logic [LANE_BITS-1:0] ilv_word,
  output logic                 ilv_valid,
  output logic                 ilv_start
);

  localparam int SLOT_BITS = ILV_ADDR_BITS;
  localparam int ROTATION_BITS = $clog2(LANE_SYMBOLS);
  localparam int SPARE_BITS = 256 - LANE_BITS;

  // BLOCK POSITION
  logic                     armed;            // writing since a period start
  logic                     filled;           // the block being read was written in full
  logic                     writing_first;    // block 0 of the period is being written
  logic                     reading_first;    // block 0 of the period is being read
  logic [SLOT_BITS-1:0]     slot_count;
  logic                     bank_count;
  logic [ROTATION_BITS-1:0] rotation_count;

  logic                     restart;
  logic                     aligned;
  logic [SLOT_BITS-1:0]     slot;
  logic                     write_bank;
  logic [ROTATION_BITS-1:0] rotation;
  logic                     write_enable;
  logic                     read_enable;
  logic                     block_end;
  logic [SLOT_BITS-1:0]     read_row;

  assign restart = word_valid & word_period_start & ~bist_en;
  assign aligned = (slot_count == '0) & ~bank_count;
  assign slot = restart ? '0 : slot_count;
  assign write_bank = restart ? 1'b0 : bank_count;
  assign rotation = restart ? '0 : rotation_count;
  assign write_enable = word_valid & ~bist_en & (armed | restart);
  assign block_end = slot == SLOT_BITS'(ILV_DEPTH - 1);

  // A period start that disagrees with the block count drops the half-written
  // block, and the lane rejoins on block 0 like after BIST.
  assign read_enable = write_enable & filled & ~(restart & ~aligned);

  always_comb begin
    for (int i = 0; i < SLOT_BITS; i++) begin
      read_row[i] = slot[SLOT_BITS-1-i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      armed <= 1'b0;
      filled <= 1'b0;
      writing_first <= 1'b0;
      reading_first <= 1'b0;
      slot_count <= '0;
      bank_count <= 1'b0;
      rotation_count <= '0;
    end else if (bist_en) begin
      armed <= 1'b0;
      filled <= 1'b0;
    end else if (write_enable) begin
      armed <= 1'b1;
      slot_count <= slot + 1'b1;
      bank_count <= write_bank ^ block_end;
      rotation_count <= (block_end || rotation == ROTATION_BITS'(LANE_SYMBOLS - 1)) ? '0 : rotation + 1'b1;
      writing_first <= restart | (writing_first & ~block_end);
      if (block_end) begin
        filled <= 1'b1;
        reading_first <= writing_first;
      end else if (restart && !aligned) begin
        filled <= 1'b0;
      end
    end
  end

  // BANKS
  logic [255:0] write_data;
  logic         bank0_ce;
  logic         bank0_we;
  logic [5:0]   bank0_addr;
  logic         bank1_ce;
  logic         bank1_we;
  logic [5:0]   bank1_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bank0_data;
  logic [255:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_data = {{SPARE_BITS{1'b0}}, bist_en ? bist_wdata[LANE_BITS-1:0] : word};

  assign bank0_ce = bist_en ? bist_ce : (write_enable & ~write_bank) | (read_enable & write_bank);
  assign bank0_we = bist_en ? bist_we : ~write_bank;
  assign bank0_addr = bist_en ? bist_addr : 6'(write_bank ? read_row : slot);

  assign bank1_ce = bist_en ? bist_ce : (write_enable & write_bank) | (read_enable & ~write_bank);
  assign bank1_we = bist_en ? bist_we : write_bank;
  assign bank1_addr = bist_en ? bist_addr : 6'(write_bank ? slot : read_row);

  fxm_sram_64x256 u_ilv_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank0_ce),
    .we      (bank0_we),
    .addr    (bank0_addr),
    .wdata   (write_data),
    .rdata   (bank0_data)
  );

  fxm_sram_64x256 u_ilv_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank1_ce),
    .we      (bank1_we),
    .addr    (bank1_addr),
    .wdata   (write_data),
    .rdata   (bank1_data)
  );

  // READ CONTROL
  // Bank select and a one-hot rotation are registered with the read address, so the
  // cycle after it holds only the bank read, a 2:1 select and the rotate.
  logic                    read_select;
  logic [LANE_SYMBOLS-1:0] read_rotation;
  logic                    read_valid;
  logic                    read_start;

  always_ff @(posedge clk) begin
    read_select <= bist_en ? bist_bank : ~write_bank;
    read_rotation <= bist_en ? LANE_SYMBOLS'(1) : LANE_SYMBOLS'(1) << rotation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_start <= read_enable & reading_first & (slot == '0);
    end
  end

  // ROTATE
  logic [LANE_BITS-1:0] selected;
  logic [LANE_BITS-1:0] rotated;
  logic [LANE_BITS-1:0] rotate_word;

  assign selected = read_select ? bank1_data[LANE_BITS-1:0] : bank0_data[LANE_BITS-1:0];

  always_comb begin
    rotated = '0;
    for (int p = 0; p < LANE_SYMBOLS; p++) begin
      for (int r = 0; r < LANE_SYMBOLS; r++) begin
        rotated[p*SYMBOL_BITS +: SYMBOL_BITS] = rotated[p*SYMBOL_BITS +: SYMBOL_BITS]
          | ({SYMBOL_BITS{read_rotation[r]}} & selected[((p + r) % LANE_SYMBOLS)*SYMBOL_BITS +: SYMBOL_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rotate_word <= rotated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ilv_valid <= 1'b0;
      ilv_start <= 1'b0;
    end else begin
      ilv_valid <= read_valid;
      ilv_start <= read_start;
    end
  end

  assign ilv_word = rotate_word;
  assign bist_rd = rotate_word;

endmodule
