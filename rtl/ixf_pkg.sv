// Waialeale-IXF shared constants and context image layout
package ixf_pkg;

  // sizing
  localparam int ROWS = 5;
  localparam int TILES = 4;
  localparam int REGS = 16;
  localparam int WORD_BITS = 128;
  localparam int NIBBLES = 32;

  // chain bus: word, two carries, valid, variant
  localparam int CHAIN_BITS = 133;
  localparam int CHAIN_CARRY0 = 128;
  localparam int CHAIN_CARRY1 = 129;
  localparam int CHAIN_VALID = 130;
  localparam int CHAIN_VARIANT = 131;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 6;
  localparam int TOP_CLK_SCAN_CHAINS = 7;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;

  // context memory
  localparam int CONTEXTS = 16;
  localparam int CONFIG_WORDS = 16;
  localparam int CONFIG_WORD_BITS = 64;
  localparam int IMAGE_BITS = CONFIG_WORDS * CONFIG_WORD_BITS;

  // tile image fields
  localparam int IMAGE_CHAINED = 0;
  localparam int IMAGE_PASS = 1;
  localparam int IMAGE_ROW0 = 65;
  localparam int ROW_BITS = 175;
  localparam int IMAGE_CLASS = 942;
  localparam int TILE_CONFIG_BITS = IMAGE_ROW0 + ROWS * ROW_BITS;

  // row fields, relative to the row's base
  localparam int ROW_SLICE_BITS = 12;
  localparam int ROW_OUTPUT = 96;
  localparam int ROW_VARIANT_MASK = 160;
  localparam int ROW_CARRY0 = 162;
  localparam int ROW_CARRY1 = 164;
  localparam int ROW_MUL_ENABLE = 166;
  localparam int ROW_MUL_A_SIGNED = 167;
  localparam int ROW_MUL_B_SIGNED = 168;
  localparam int ROW_MUL_A_SELECT = 169;
  localparam int ROW_MUL_B_SELECT = 172;

  // class descriptor fields
  localparam int CLASS_BITS = 82;
  localparam int CLASS_LATENCY = 0;
  localparam int CLASS_RESULT_ROW = 6;
  localparam int CLASS_SOURCE = 18;
  localparam int LATENCY_BITS = 6;
  localparam int MIN_LATENCY = 4;

  // slice operations
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_SUB = 3'd1;
  localparam logic [2:0] OP_AND = 3'd2;
  localparam logic [2:0] OP_OR = 3'd3;
  localparam logic [2:0] OP_XOR = 3'd4;
  localparam logic [2:0] OP_ANDN = 3'd5;
  localparam logic [2:0] OP_PASS_X = 3'd6;
  localparam logic [2:0] OP_PASS_Y = 3'd7;

  // output nibble selects
  localparam logic [1:0] OUT_ZERO = 2'd0;
  localparam logic [1:0] OUT_PASS = 2'd1;
  localparam logic [1:0] OUT_SLICE = 2'd2;
  localparam logic [1:0] OUT_PRODUCT = 2'd3;

  // carry-in selects
  localparam logic [1:0] CARRY_ZERO = 2'd0;
  localparam logic [1:0] CARRY_ONE = 2'd1;
  localparam logic [1:0] CARRY_SAME = 2'd2;
  localparam logic [1:0] CARRY_OTHER = 2'd3;

  // AXI4-Lite map
  localparam int AXI_ADDR_BITS = 16;
  localparam logic [15:0] ADDR_CONTROL = 16'h2000;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h2004;
  localparam logic [15:0] ADDR_MEASURE = 16'h2008;
  localparam logic [15:0] ADDR_TEMPERATURE = 16'h200C;
  localparam logic [15:0] ADDR_PROCESS = 16'h2010;
  localparam logic [15:0] ADDR_STATUS = 16'h2014;
  localparam logic [9:0] THRESHOLD_RESET = 10'h300;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // sensor interface
  localparam int SENSOR_CODE_BITS = 10;
  localparam int SENSOR_QUIET_CYCLES = 256;

endpackage
