// March C- memory BIST over the four partition banks.
module fxm_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_start,
  input  logic         client_en,
  input  logic         client_run,

  output logic         bist_en,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [5:0]   bist_addr,
  output logic [255:0] bist_wdata,
  output logic         bist_bank,
  input  logic [255:0] bist_rd_a,
  input  logic [255:0] bist_rd_b,
  input  logic [199:0] bist_rd,

  output logic         bist_active,
  output logic         bist_clear,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         bist_refused,
  output logic [3:0]   bist_fail_banks  // gmp0, gmp1, ilv0, ilv1 from bit 0
);

  localparam int GROUP_BITS = 16;
  localparam int GMP_GROUPS = 256 / GROUP_BITS;
  localparam int ILV_GROUPS = (200 + GROUP_BITS - 1) / GROUP_BITS;

  // SEQUENCE STATE
  logic       running;
  logic       marching;
  logic       pass;              // interleaver bank under test
  logic       background;        // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic [5:0] count;
  logic       step;              // 0 read, 1 write
  logic       accept;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  logic       read_inverse;
  logic       write_inverse;
  logic       down;
  logic       address_last;
  logic       element_last;
  logic [2:0] next_element;
  logic [5:0] address;
  logic       polarity;
  logic       data_even;
  logic       data_odd;

  assign read_inverse = (element == 3'd2) | (element == 3'd4);
  assign write_inverse = (element == 3'd1) | (element == 3'd3);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign address_last = step | (element == 3'd5);
  assign element_last = address_last & (count == 6'd63);
  assign next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;

  assign address = down ? ~count : count;
  assign polarity = step ? write_inverse : read_inverse;
  assign data_even = (background & address[0]) ^ polarity;
  assign data_odd = (background & ~address[0]) ^ polarity;

  assign accept = bist_start & ~running & ~client_en & ~client_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      bist_en <= 1'b0;
      marching <= 1'b0;
      bist_clear <= 1'b0;
      pass <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      count <= 6'd0;
      step <= 1'b1;
    end else begin
      bist_clear <= 1'b0;

      if (accept) begin
        running <= 1'b1;
        bist_en <= 1'b1;
        marching <= 1'b1;
        pass <= 1'b0;
        background <= 1'b0;
        element <= 3'd0;
        count <= 6'd0;
        step <= 1'b1;
      end else if (marching) begin
        if (address_last) begin
          count <= count + 6'd1;
          step <= 1'b0;
          if (element_last) begin
            element <= next_element;
            step <= (next_element == 3'd0);
            if (element == 3'd5) begin
              background <= ~background;
              if (background) begin
                pass <= ~pass;
                marching <= ~pass;
              end
            end
          end else if (element == 3'd0) begin
            step <= 1'b1;
          end
        end else begin
          step <= 1'b1;
        end
      end else if (bist_en) begin
        // Hold the done flag back 64 cycles so that the fail flags reach the
        // ring side before it, whatever their synchronizers do.
        count <= count + 6'd1;
        if (count == 6'd63) begin
          bist_en <= 1'b0;
          bist_clear <= 1'b1;
        end
      end else if (bist_clear) begin
        running <= 1'b0;
      end
    end
  end

  assign bist_active = running;
  assign bist_busy = running;

  // BANK ACCESS
  logic data_even_out;
  logic data_odd_out;
  logic pass_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 6'd0;
      data_even_out <= 1'b0;
      data_odd_out <= 1'b0;
      pass_out <= 1'b0;
    end else begin
      bist_ce <= marching;
      bist_we <= marching & step;
      pass_out <= pass;
      if (marching) begin
        bist_addr <= address;
        data_even_out <= data_even;
        data_odd_out <= data_odd;
      end
    end
  end

  assign bist_wdata = {128{data_odd_out, data_even_out}};

  // READ LATENCY
  // A read sampled by the bank at edge t is on the compare ports after edge t + 1.
  logic read_bank;
  logic read_port;
  logic expect_even_bank;
  logic expect_odd_bank;
  logic expect_even_port;
  logic expect_odd_port;
  logic pass_bank;
  logic pass_port;
  logic pass_compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_port <= 1'b0;
      expect_even_bank <= 1'b0;
      expect_odd_bank <= 1'b0;
      expect_even_port <= 1'b0;
      expect_odd_port <= 1'b0;
      pass_bank <= 1'b0;
      pass_port <= 1'b0;
      pass_compare <= 1'b0;
    end else begin
      read_bank <= bist_ce & ~bist_we;
      read_port <= read_bank;
      expect_even_bank <= data_even_out;
      expect_odd_bank <= data_odd_out;
      expect_even_port <= expect_even_bank;
      expect_odd_port <= expect_odd_bank;
      pass_bank <= pass_out;
      pass_port <= pass_bank;
      pass_compare <= pass_port;
    end
  end

  // The bank select moves two cycles after the pass, once the last read of the
  // previous pass has been registered behind the interleaver banks.
  assign bist_bank = pass_port;

  // COMPARE
  logic [255:0]                     expected;
  logic [255:0]                     mismatch_a;
  logic [255:0]                     mismatch_b;
  logic [ILV_GROUPS*GROUP_BITS-1:0] mismatch_ilv;
  logic [GMP_GROUPS-1:0]            group_fail_a;
  logic [GMP_GROUPS-1:0]            group_fail_b;
  logic [ILV_GROUPS-1:0]            group_fail_ilv;
  logic [3:0]                       bank_fail;

  assign expected = {128{expect_odd_port, expect_even_port}};
  assign mismatch_a = bist_rd_a ^ expected;
  assign mismatch_b = bist_rd_b ^ expected;
  assign mismatch_ilv = {{(ILV_GROUPS * GROUP_BITS - 200){1'b0}}, bist_rd ^ expected[199:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_fail_a <= '0;
      group_fail_b <= '0;
      group_fail_ilv <= '0;
    end else begin
      for (int g = 0; g < GMP_GROUPS; g++) begin
        group_fail_a[g] <= read_port & (|mismatch_a[g*GROUP_BITS +: GROUP_BITS]);
        group_fail_b[g] <= read_port & (|mismatch_b[g*GROUP_BITS +: GROUP_BITS]);
      end
      for (int g = 0; g < ILV_GROUPS; g++) begin
        group_fail_ilv[g] <= read_port & (|mismatch_ilv[g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  assign bank_fail[0] = |group_fail_a;
  assign bank_fail[1] = |group_fail_b;
  assign bank_fail[2] = (|group_fail_ilv) & ~pass_compare;
  assign bank_fail[3] = (|group_fail_ilv) & pass_compare;

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_refused <= 1'b0;
      bist_fail_banks <= 4'd0;
    end else begin
      if (bist_start) begin
        bist_refused <= ~accept;
      end

      if (accept) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_fail_banks <= 4'd0;
      end else begin
        bist_fail <= bist_fail | (|bank_fail);
        bist_fail_banks <= bist_fail_banks | bank_fail;
        if (bist_en & ~marching & (count == 6'd63)) begin
          bist_done <= 1'b1;
        end
      end
    end
  end

endmodule
