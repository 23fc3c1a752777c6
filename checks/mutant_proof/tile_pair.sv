// The frozen tile beside a copy, with the relation that the copy must keep
//
// The copy's chain input only has to match the frozen tile's while that one
// is valid. Wherever the frozen tile's valid bits are high, the copy's are
// high too, and its row registers, chain output and result are equal.
module tile_pair
  import ixf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,

  input  logic [WORD_BITS-1:0]        operand_a,
  input  logic [WORD_BITS-1:0]        operand_b,
  input  logic [WORD_BITS-1:0]        operand_c,
  input  logic                        issue_valid,
  input  logic [1:0]                  issue_variant,
  input  logic [2:0]                  result_row,

  input  logic [CHAIN_BITS-1:0]       chain_in,
  input  logic [CHAIN_BITS-1:0]       chain_in_other,

  input  logic                        config_valid,
  input  logic [3:0]                  config_word,
  input  logic [CONFIG_WORD_BITS-1:0] config_data
);

  // functional mode only
  logic scan_en;

  assign scan_en = 1'b0;

  // Any chain input that agrees with the golden's while that one is valid
  logic [CHAIN_BITS-1:0] candidate_chain_in;

  assign candidate_chain_in = chain_in[CHAIN_VALID] ? chain_in : chain_in_other;

  logic [WORD_BITS-1:0]        golden_result;
  logic [WORD_BITS-1:0]        candidate_result;
  logic [CHAIN_BITS-1:0]       golden_chain_out;
  logic [CHAIN_BITS-1:0]       candidate_chain_out;
  logic [TILE_SCAN_CHAINS-1:0] golden_scan_out;
  logic [TILE_SCAN_CHAINS-1:0] candidate_scan_out;

  ixf_tile golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (golden_scan_out),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .operand_c     (operand_c),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row),
    .result        (golden_result),
    .chain_in      (chain_in),
    .chain_out     (golden_chain_out),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data)
  );

  ixf_tile_candidate candidate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (candidate_scan_out),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .operand_c     (operand_c),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row),
    .result        (candidate_result),
    .chain_in      (candidate_chain_in),
    .chain_out     (candidate_chain_out),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data)
  );

  // Context rule for a tile that is not chained: row 0 never selects the
  // chain word and takes carry-in 0 or 1. It is assumed only while an
  // instruction sits in the golden's capture register, because an
  // instruction dispatches only with a whole context loaded, and the
  // context cannot change while it is in flight.
  function automatic logic row0_keeps_off_chain(input logic [TILE_CONFIG_BITS-1:0] bits);
    logic keeps_off;
    keeps_off = 1'b1;
    for (int i = 0; i < NIBBLES; i++) begin
      if (bits[IMAGE_PASS + 2 * i +: 2] == 2'd3) keeps_off = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      if (bits[IMAGE_ROW0 + 12 * s + 6 +: 2] == 2'd3) keeps_off = 1'b0;
      if (bits[IMAGE_ROW0 + 12 * s + 9 +: 2] == 2'd3) keeps_off = 1'b0;
    end
    if (bits[IMAGE_ROW0 + ROW_MUL_A_SELECT +: 2] == 2'd3) keeps_off = 1'b0;
    if (bits[IMAGE_ROW0 + ROW_MUL_B_SELECT +: 2] == 2'd3) keeps_off = 1'b0;
    if (bits[IMAGE_ROW0 + ROW_CARRY0 + 1]) keeps_off = 1'b0;
    if (bits[IMAGE_ROW0 + ROW_CARRY1 + 1]) keeps_off = 1'b0;
    return keeps_off;
  endfunction

  always_comb begin
    if (golden.issue_valid_q && !golden.chained) begin
      assume (row0_keeps_off_chain(golden.config_bits));
    end
  end

  // The slice chains and both halves of each multiplier are cut out by the
  // proof script and left free. Each copy of a block is the same unchanged
  // logic, so two copies with equal inputs give equal outputs, and that is
  // all that is assumed of them.
  for (genvar r = 0; r < ROWS; r++) begin : g_block
    always_comb begin
      if (candidate.g_row[r].u_row.u_chain0.x == golden.g_row[r].u_row.u_chain0.x
          && candidate.g_row[r].u_row.u_chain0.y == golden.g_row[r].u_row.u_chain0.y
          && candidate.g_row[r].u_row.u_chain0.operation == golden.g_row[r].u_row.u_chain0.operation
          && candidate.g_row[r].u_row.u_chain0.carry_in == golden.g_row[r].u_row.u_chain0.carry_in) begin
        assume (candidate.g_row[r].u_row.u_chain0.result == golden.g_row[r].u_row.u_chain0.result);
        assume (candidate.g_row[r].u_row.u_chain0.carry_out == golden.g_row[r].u_row.u_chain0.carry_out);
      end
      if (candidate.g_row[r].u_row.u_chain1.x == golden.g_row[r].u_row.u_chain1.x
          && candidate.g_row[r].u_row.u_chain1.y == golden.g_row[r].u_row.u_chain1.y
          && candidate.g_row[r].u_row.u_chain1.operation == golden.g_row[r].u_row.u_chain1.operation
          && candidate.g_row[r].u_row.u_chain1.carry_in == golden.g_row[r].u_row.u_chain1.carry_in) begin
        assume (candidate.g_row[r].u_row.u_chain1.result == golden.g_row[r].u_row.u_chain1.result);
        assume (candidate.g_row[r].u_row.u_chain1.carry_out == golden.g_row[r].u_row.u_chain1.carry_out);
      end
      if (candidate.g_row[r].u_row.u_multiplier.operand_a == golden.g_row[r].u_row.u_multiplier.operand_a
          && candidate.g_row[r].u_row.u_multiplier.operand_b == golden.g_row[r].u_row.u_multiplier.operand_b
          && candidate.g_row[r].u_row.u_multiplier.a_signed == golden.g_row[r].u_row.u_multiplier.a_signed
          && candidate.g_row[r].u_row.u_multiplier.b_signed == golden.g_row[r].u_row.u_multiplier.b_signed) begin
        assume (candidate.g_row[r].u_row.u_multiplier.stage_d == golden.g_row[r].u_row.u_multiplier.stage_d);
      end
      if (candidate.g_row[r].u_row.u_multiplier.stage_q == golden.g_row[r].u_row.u_multiplier.stage_q) begin
        assume (candidate.g_row[r].u_row.u_multiplier.product == golden.g_row[r].u_row.u_multiplier.product);
      end
    end
  end

  // configuration registers
  always_comb begin
    assert (candidate.config_bits == golden.config_bits);
  end

  // rows, and the stage beside each multiplier
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    always_comb begin
      if (golden.row_valid[r]) begin
        assert (candidate.row_valid[r]);
        assert (candidate.row_word[r] == golden.row_word[r]);
        assert (candidate.row_carry[r] == golden.row_carry[r]);
        assert (candidate.row_variant[r] == golden.row_variant[r]);
      end
      if (golden.g_row[r].u_row.held_valid) begin
        assert (candidate.g_row[r].u_row.held_valid);
        assert (candidate.g_row[r].u_row.held_word == golden.g_row[r].u_row.held_word);
        assert (candidate.g_row[r].u_row.held_carry == golden.g_row[r].u_row.held_carry);
        assert (candidate.g_row[r].u_row.held_variant == golden.g_row[r].u_row.held_variant);
        assert (candidate.g_row[r].u_row.u_multiplier.stage_q == golden.g_row[r].u_row.u_multiplier.stage_q);
      end
    end
  end

  // tile outputs
  logic [2:0] selected_row;

  assign selected_row = (golden.result_row_q < 3'(ROWS)) ? golden.result_row_q : 3'd0;

  always_comb begin
    if (golden_chain_out[CHAIN_VALID]) begin
      assert (candidate_chain_out == golden_chain_out);
    end
    if (golden.row_valid[selected_row]) begin
      assert (candidate_result == golden_result);
    end
    assert (candidate_scan_out == golden_scan_out);
  end

endmodule
