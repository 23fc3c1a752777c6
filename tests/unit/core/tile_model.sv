// Behavioral tile for the core unit test: same ports and timing, toy rows
module ixf_tile
  import ixf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic [WORD_BITS-1:0]  operand_a,
  input  logic [WORD_BITS-1:0]  operand_b,
  input  logic [WORD_BITS-1:0]  operand_c,
  input  logic                  issue_valid,
  input  logic [1:0]            issue_variant,
  input  logic [2:0]            result_row,
  output logic [WORD_BITS-1:0]  result,

  input  logic [CHAIN_BITS-1:0] chain_in,
  output logic [CHAIN_BITS-1:0] chain_out,

  input  logic                  config_valid,
  input  logic [3:0]            config_word,
  input  logic [CONFIG_WORD_BITS-1:0] config_data
);

  logic [WORD_BITS-1:0]  a;
  logic [WORD_BITS-1:0]  b;
  logic [WORD_BITS-1:0]  c;
  logic                  valid;
  logic [1:0]            variant;
  logic [CHAIN_BITS-1:0] chain;
  logic                  config_valid_q;
  logic [3:0]            config_word_q;
  logic [CONFIG_WORD_BITS-1:0] config_data_q;
  logic [IMAGE_BITS-1:0] image;
  logic [2:0]            row_select;
  logic [CHAIN_BITS-1:0] rows [ROWS];

  assign scan_out = scan_in;

  // capture
  always_ff @(posedge clk) begin
    a <= operand_a;
    b <= operand_b;
    c <= operand_c;
    valid <= issue_valid;
    variant <= issue_variant;
    chain <= chain_in;
    config_valid_q <= config_valid;
    config_word_q <= config_word;
    config_data_q <= config_data;
    row_select <= result_row;
    if (config_valid_q) begin
      image[CONFIG_WORD_BITS*config_word_q +: CONFIG_WORD_BITS] <= config_data_q;
    end
  end

  // rows: row 0 adds the tile constant, every later row adds one
  always_ff @(posedge clk) begin
    for (int i = 0; i < NIBBLES; i++) begin
      if (image[0]) begin
        rows[0][4*i +: 4] <= chain[4*i +: 4] + image[4:1];
      end else begin
        rows[0][4*i +: 4] <= core_test_pkg::row0_nibble(variant, a[4*i +: 4], b[4*i +: 4], c[4*i +: 4]) + image[4:1];
      end
    end
    rows[0][CHAIN_BITS-1:WORD_BITS] <= image[0] ? chain[CHAIN_BITS-1:WORD_BITS] : {variant, valid, 2'b00};
    for (int r = 1; r < ROWS; r++) begin
      for (int i = 0; i < NIBBLES; i++) begin
        rows[r][4*i +: 4] <= rows[r-1][4*i +: 4] + 4'd1;
      end
      rows[r][CHAIN_BITS-1:WORD_BITS] <= rows[r-1][CHAIN_BITS-1:WORD_BITS];
    end
  end

  assign result = rows[row_select][WORD_BITS-1:0];
  assign chain_out = rows[ROWS-1];

endmodule
