// GMP multiframe buffer of 128 units in two SRAM banks with a write skid.
module fxm_gmp_buffer
  import fxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic [UNIT_BITS-1:0] unit,
  input  logic                 unit_valid,

  // READ SIDE
  input  logic                 pair_req,     // data slot asks for the next pair
  input  logic                 unit_load,    // read register loads at the next edge
  output logic                 pair_missed,  // last pair_req found fewer than two units
  output logic [UNIT_BITS-1:0] unit_a,
  output logic [UNIT_BITS-1:0] unit_b,

  // LEVEL AND FLAGS
  input  logic                 clear,
  input  logic                 flag_clear,
  output logic [7:0]           fill,
  output logic                 overflow,

  // BIST
  input  logic                 bist_en,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  input  logic [255:0]         bist_wdata,
  output logic [255:0]         bist_rd_a,
  output logic [255:0]         bist_rd_b
);

  localparam logic [7:0] FULL_LEVEL = 8'(BUFFER_UNITS);

  logic                 full;
  logic                 write_accept;
  logic                 dropped;
  logic                 available;
  logic                 take;
  logic [6:0]           write_ptr;     // unit index, bank in bit 0
  logic [5:0]           read_ptr;      // pair index

  logic                 skid_valid;
  logic [UNIT_BITS-1:0] skid_unit;
  logic [6:0]           skid_ptr;
  logic                 skid_write;
  logic                 direct_write;
  logic                 to_skid;
  logic                 skid_clk;

  logic                 read_issue;    // banks read at the end of this cycle
  logic                 read_done;     // bank data arrives in this cycle
  logic [5:0]           read_addr;

  logic [1:0]           bank_write;
  logic [1:0][5:0]      write_addr;
  logic [1:0][255:0]    write_data;
  logic [1:0]           write_top;
  logic [1:0]           bank_ce;
  logic [1:0]           bank_we;
  logic [1:0][5:0]      bank_addr;
  logic [1:0][255:0]    bank_wdata;
  logic [1:0][255:0]    bank_rdata;
  logic [63:0]          top_bits0;     // unit bit 256 of bank 0 entries
  logic [63:0]          top_bits1;

  logic                 read_keep;
  logic [UNIT_BITS-1:0] read_a_next;
  logic [UNIT_BITS-1:0] read_b_next;
  logic                 read_clk;

  // WRITE DECISION
  // A write that meets a pair read waits one cycle in the skid. Pair reads are at least two cycles
  // apart and consecutive units alternate banks, so the skid and the next unit write together.
  assign write_accept = unit_valid & ~full;
  assign dropped = unit_valid & full;
  assign skid_write = skid_valid & ~read_issue;
  assign direct_write = write_accept & ~read_issue;
  assign to_skid = write_accept & read_issue;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = (skid_write & (skid_ptr[0] == b[0])) | (direct_write & (write_ptr[0] == b[0]));
      if (skid_write & (skid_ptr[0] == b[0])) begin
        write_addr[b] = skid_ptr[6:1];
        write_data[b] = skid_unit[255:0];
        write_top[b] = skid_unit[256];
      end else begin
        write_addr[b] = write_ptr[6:1];
        write_data[b] = unit[255:0];
        write_top[b] = unit[256];
      end
    end
  end

  // WRITE POINTER AND SKID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      write_ptr <= '0;
      skid_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 7'(write_accept);
      skid_valid <= to_skid | (skid_valid & ~skid_write);
    end
  end

  fxm_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (to_skid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_unit <= unit;
    skid_ptr <= write_ptr;
  end

  // FILL LEVEL
  // The increments are formed from the register in parallel and only selected here, so the loop is
  // a short compare and a 4:1 select.
  assign available = |fill[7:1];
  assign take = pair_req & available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      full <= 1'b0;
    end else if (clear) begin
      fill <= '0;
      full <= 1'b0;
    end else begin
      case ({write_accept, take})
        2'b10: fill <= fill + 8'd1;
        2'b01: fill <= fill - 8'd2;
        2'b11: fill <= fill - 8'd1;
        default: fill <= fill;
      endcase
      full <= (write_accept & ~take & (fill == FULL_LEVEL - 8'd1)) | (~write_accept & ~take & full);
    end
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow & ~flag_clear) | dropped;
    end
  end

  // READ ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_issue <= 1'b0;
      read_done <= 1'b0;
      pair_missed <= 1'b0;
    end else begin
      read_ptr <= clear ? '0 : read_ptr + 6'(take);
      read_issue <= take;
      read_done <= read_issue;
      pair_missed <= pair_req & ~available;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_addr <= read_ptr;
    end
  end

  // BANK INPUTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bist_en) begin
        bank_ce[b] = bist_ce;
        bank_we[b] = bist_we;
        bank_addr[b] = bist_addr;
        bank_wdata[b] = bist_wdata;
      end else begin
        bank_ce[b] = read_issue | bank_write[b];
        bank_we[b] = ~read_issue;
        bank_addr[b] = read_issue ? read_addr : write_addr[b];
        bank_wdata[b] = write_data[b];
      end
    end
  end

  // BANKS
  fxm_sram_64x256 u_gmp_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  fxm_sram_64x256 u_gmp_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  // BIT 256 ARRAY
  always_ff @(posedge clk) begin
    if (bank_write[0] & ~bist_en) begin
      top_bits0[write_addr[0]] <= write_top[0];
    end
    if (bank_write[1] & ~bist_en) begin
      top_bits1[write_addr[1]] <= write_top[1];
    end
  end

  // READ REGISTER
  // Every slot answer loads it, with zeros unless a pair was read. BIST loads it on every cycle.
  assign read_keep = read_done | bist_en;
  assign read_a_next = read_keep ? {top_bits0[read_addr], bank_rdata[0]} : '0;
  assign read_b_next = read_keep ? {top_bits1[read_addr], bank_rdata[1]} : '0;

  fxm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (unit_load | bist_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    unit_a <= read_a_next;
    unit_b <= read_b_next;
  end

  assign bist_rd_a = unit_a[255:0];
  assign bist_rd_b = unit_b[255:0];

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(to_skid && skid_valid))
        else $error("gmp buffer: write skid overflow");
      assert (!(skid_write && direct_write && (skid_ptr[0] == write_ptr[0])))
        else $error("gmp buffer: two writes on one bank");
    end
  end
`endif

endmodule
