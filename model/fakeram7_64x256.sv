// Behavioural model of the 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // FAULT INJECTION
  // The testbench plants a stuck-at cell, or a bridge between a cell and its neighbour at the next
  // bit, through fxm_fault_pkg. The instance finds its partition and bank from its own path name,
  // so the netlist and the RTL hierarchy both work.
  int part_number = -1;
  int bank_number = -1;

  function automatic int find(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int place;

    path = $sformatf("%m");
    place = find(path, "u_part");
    if (place >= 0 && place + 6 < path.len() && path[place + 6] >= "0" && path[place + 6] <= "7") begin
      part_number = path[place + 6] - "0";
    end
    if (find(path, "gmp_bank0") >= 0) begin
      bank_number = 0;
    end else if (find(path, "gmp_bank1") >= 0) begin
      bank_number = 1;
    end else if (find(path, "ilv_bank0") >= 0) begin
      bank_number = 2;
    end else if (find(path, "ilv_bank1") >= 0) begin
      bank_number = 3;
    end
  end

  // A bridged pair that is written with two different bits holds the fault value in both cells.
  function automatic logic [255:0] faulty(logic [255:0] word, logic [5:0] address);
    int index;

    if (part_number >= 0 && bank_number >= 0 && fxm_fault_pkg::bank[part_number] == bank_number &&
        fxm_fault_pkg::address[part_number] == int'(address)) begin
      index = fxm_fault_pkg::bit_index[part_number];
      if (!fxm_fault_pkg::bridge[part_number]) begin
        word[index] = fxm_fault_pkg::value[part_number];
      end else if (word[index] != word[index + 1]) begin
        word[index] = fxm_fault_pkg::value[part_number];
        word[index + 1] = fxm_fault_pkg::value[part_number];
      end
    end
    return word;
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= faulty(wd_in, addr_in);
      end else begin
        rd_out <= faulty(mem[addr_in], addr_in);
      end
    end
  end

endmodule
