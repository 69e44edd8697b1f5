// Shared sizes and constants of the frame adapter.
package fxm_pkg;

  // INTERLEAVER
  localparam int ILV_DEPTH = 64;
  localparam int ILV_ADDR_BITS = $clog2(ILV_DEPTH);

  // CLIENT
  localparam int CLI_BITS = 264;
  localparam int UNIT_BITS = 257;
  localparam int BUFFER_UNITS = 128;
  localparam int FILL_TARGET = 64;

  // FRAME
  localparam int ROW_BITS = 5440;
  localparam int ROW_DATA_BITS = 5140;
  localparam int ROW_UNITS = 20;
  localparam int FRAME_ROWS = 128;
  localparam int FRAME_BITS = ROW_BITS * FRAME_ROWS;
  localparam int PAYLOAD_SLOTS = 2558;
  localparam int PERIOD_FRAMES = 5;
  localparam int PERIOD_WORDS = 34816;
  localparam int PREFILL_BITS = 9200;

  // GMP
  localparam int CM_BITS = 12;
  localparam logic [CM_BITS-1:0] CNOM_ETHERNET = 12'd2418;
  localparam logic [CM_BITS-1:0] CNOM_ODU = 12'd2532;
  localparam int SLOT_LAT = 6;

  // LANE
  localparam int SYMBOL_BITS = 10;
  localparam int LANE_SYMBOLS = 20;
  localparam int LANE_BITS = 200;

  // MARKER
  localparam logic [127:0] AM_A = 128'h5A3C_96E1_0F87_C3B4_2D69_E178_4B1E_D2A5;

  // MULTIFRAME STROBE
  localparam int STROBE_PERIOD = 8912896;

  // FRAME BUILDER
  localparam int INSTANCE_WORD_BITS = LANE_BITS / 2;
  localparam int PARITY_BITS = ROW_BITS - ROW_DATA_BITS;
  localparam int GEARBOX_BITS = INSTANCE_WORD_BITS - 1 + UNIT_BITS;
  localparam int OFFSET_BITS = $clog2(INSTANCE_WORD_BITS);
  localparam int OVERHEAD_BITS = 51;
  localparam int CM_LAT = 4;

  // TOP
  localparam int PARTITIONS = 8;
  localparam int STROBE_FIRST = 4;
  localparam logic [15:0] SELECT_IDENTITY = 16'hE4E4;
  localparam logic [1:0] LINE_MODE_1600G = 2'd0;
  localparam logic [1:0] LINE_MODE_RESERVED = 2'd3;
  localparam logic [3:0] TOP_NODE = 4'd8;
  localparam logic [7:0] TOP_ADDR_LINE_MODE = 8'h00;
  localparam logic [7:0] TOP_ADDR_SELECT = 8'h01;
  localparam logic [7:0] TOP_ADDR_COMMIT = 8'h02;

endpackage
