// Tile: ROWS rows between the operand capture register and the result mux.
// Every input lands on a flip-flop and every output comes from a flip-flop or from
// a mux of row registers with a registered select. Row 0 takes its slice and
// multiplier inputs straight from the capture register, and each later row takes
// the register of the row before it.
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

  // The chains are stitched in the layout flow
  assign scan_out = '0;

  // configuration
  logic [TILE_CONFIG_BITS-1:0] config_bits;

  ixf_tile_config u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .config_word  (config_word),
    .config_data  (config_data),
    .config_bits  (config_bits)
  );

  // Capture on every edge, ungated, because issue_valid arrives late in its cycle
  logic [3:0][WORD_BITS-1:0] source_q;
  logic [1:0]                chain_carry_q;
  logic [1:0]                chain_variant_q;
  logic                      chain_valid_q;
  logic [1:0]                issue_variant_q;
  logic                      issue_valid_q;
  logic [2:0]                result_row_q;

  always_ff @(posedge clk) begin
    source_q[0] <= operand_a;
    source_q[1] <= operand_b;
    source_q[2] <= operand_c;
    source_q[3] <= chain_in[WORD_BITS-1:0];
    chain_carry_q <= chain_in[CHAIN_CARRY1:CHAIN_CARRY0];
    chain_variant_q <= chain_in[CHAIN_VARIANT +: 2];
    issue_variant_q <= issue_variant;
    result_row_q <= result_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      chain_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
      chain_valid_q <= chain_in[CHAIN_VALID];
    end
  end

  // row 0 candidates: A, B, C or the chain by select bits 1:0, then nibble s or s+8
  logic                    chained;
  logic [NIBBLES-1:0][3:0] row0_pass;

  assign chained = config_bits[IMAGE_CHAINED];

  for (genvar i = 0; i < NIBBLES; i++) begin : g_row0_pass
    assign row0_pass[i] = source_q[config_bits[IMAGE_PASS + 2 * i +: 2]][4 * i +: 4];
  end

  // rows
  logic [ROWS-1:0][WORD_BITS-1:0] row_word;
  logic [ROWS-1:0][1:0]           row_carry;
  logic [ROWS-1:0]                row_valid;
  logic [ROWS-1:0][1:0]           row_variant;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0][7:0][3:0]  slice_choices;
    logic [7:0][15:0]      halfword_choices;
    logic [WORD_BITS-1:0]  pass_word;
    logic [1:0]            carry_in;
    logic                  valid_in;
    logic [1:0]            variant_in;

    if (r == 0) begin : g_first
      for (genvar s = 0; s < 8; s++) begin : g_slice
        for (genvar k = 0; k < 8; k++) begin : g_choice
          assign slice_choices[s][k] = source_q[k % 4][4 * (s + 8 * (k / 4)) +: 4];
        end
      end

      for (genvar k = 0; k < 8; k++) begin : g_halfword
        assign halfword_choices[k] = source_q[k % 4][16 * (k / 4) +: 16];
      end

      assign pass_word = row0_pass;
      assign carry_in = chain_carry_q;
      assign valid_in = chained ? chain_valid_q : issue_valid_q;
      assign variant_in = chained ? chain_variant_q : issue_variant_q;
    end else begin : g_later
      for (genvar s = 0; s < 8; s++) begin : g_slice
        for (genvar k = 0; k < 8; k++) begin : g_choice
          assign slice_choices[s][k] = row_word[r-1][4 * ((s + 4 * k) % NIBBLES) +: 4];
        end
      end

      for (genvar k = 0; k < 8; k++) begin : g_halfword
        assign halfword_choices[k] = row_word[r-1][16 * k +: 16];
      end

      assign pass_word = row_word[r-1];
      assign carry_in = row_carry[r-1];
      assign valid_in = row_valid[r-1];
      assign variant_in = row_variant[r-1];
    end

    ixf_row u_row (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .row_config       (config_bits[IMAGE_ROW0 + r * ROW_BITS +: ROW_BITS]),
      .slice_choices    (slice_choices),
      .halfword_choices (halfword_choices),
      .pass_word        (pass_word),
      .carry_in         (carry_in),
      .valid_in         (valid_in),
      .variant_in       (variant_in),
      .word_out         (row_word[r]),
      .carry_out        (row_carry[r]),
      .valid_out        (row_valid[r]),
      .variant_out      (row_variant[r])
    );
  end

  // chain to the next tile
  assign chain_out = {row_variant[ROWS-1], row_valid[ROWS-1], row_carry[ROWS-1], row_word[ROWS-1]};

  // result mux on the registered row number; numbers from ROWS up give row 0
  always_comb begin
    result = row_word[0];
    for (int r = 1; r < ROWS; r++) begin
      if (result_row_q == 3'(r)) result = row_word[r];
    end
  end

endmodule
