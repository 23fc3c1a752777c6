// One row of a tile: eight ALU slices on two 16-bit carry chains, a two-stage
// multiplier and the row register. Each slice input and multiplier operand is one
// 8:1 choice among the candidates that the tile wires up for this row. A row without
// its multiplier loads the row register one cycle after its input; with the multiplier
// the rest of the word waits in a stage register, so the row register always takes
// one coherent word, two cycles after the input.
module ixf_row
  import ixf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ROW_BITS-1:0]   row_config,

  input  logic [7:0][7:0][3:0]  slice_choices,
  input  logic [7:0][15:0]      halfword_choices,
  input  logic [WORD_BITS-1:0]  pass_word,
  input  logic [1:0]            carry_in,
  input  logic                  valid_in,
  input  logic [1:0]            variant_in,

  output logic [WORD_BITS-1:0]  word_out,
  output logic [1:0]            carry_out,
  output logic                  valid_out,
  output logic [1:0]            variant_out
);

  // slice field layout
  localparam int SLICE_OP0 = 0;
  localparam int SLICE_OP1 = 3;
  localparam int SLICE_X_SELECT = 6;
  localparam int SLICE_Y_SELECT = 9;

  logic       use_op1;
  logic       mul_enable;
  logic [1:0] variant_mask;

  assign variant_mask = row_config[ROW_VARIANT_MASK +: 2];
  assign use_op1 = |(variant_in & variant_mask);
  assign mul_enable = row_config[ROW_MUL_ENABLE];

  // slice inputs and operations
  logic [7:0][3:0] x_nibble;
  logic [7:0][3:0] y_nibble;
  logic [7:0][2:0] operation;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    localparam int BASE = s * ROW_SLICE_BITS;

    assign operation[s] = use_op1 ? row_config[BASE + SLICE_OP1 +: 3] : row_config[BASE + SLICE_OP0 +: 3];
    assign x_nibble[s] = slice_choices[s][row_config[BASE + SLICE_X_SELECT +: 3]];
    assign y_nibble[s] = slice_choices[s][row_config[BASE + SLICE_Y_SELECT +: 3]];
  end

  // carry-in of each chain
  logic [1:0] chain_carry_in;
  logic [1:0] chain_carry_out;

  for (genvar chain = 0; chain < 2; chain++) begin : g_carry_select
    logic [1:0] carry_select;

    assign carry_select = row_config[ROW_CARRY0 + 2 * chain +: 2];

    always_comb begin
      case (carry_select)
        CARRY_ZERO: chain_carry_in[chain] = 1'b0;
        CARRY_ONE:  chain_carry_in[chain] = 1'b1;
        CARRY_SAME: chain_carry_in[chain] = carry_in[chain];
        default:    chain_carry_in[chain] = carry_in[1 - chain];
      endcase
    end
  end

  // slice chains
  logic [31:0] slice_result;

  ixf_slice_chain u_chain0 (
    .x         (x_nibble[3:0]),
    .y         (y_nibble[3:0]),
    .operation (operation[3:0]),
    .carry_in  (chain_carry_in[0]),
    .result    (slice_result[15:0]),
    .carry_out (chain_carry_out[0])
  );

  ixf_slice_chain u_chain1 (
    .x         (x_nibble[7:4]),
    .y         (y_nibble[7:4]),
    .operation (operation[7:4]),
    .carry_in  (chain_carry_in[1]),
    .result    (slice_result[31:16]),
    .carry_out (chain_carry_out[1])
  );

  // output word of the first cycle, product nibbles still missing
  logic [NIBBLES-1:0][1:0] output_select;
  logic [NIBBLES-1:0][3:0] first_word;

  for (genvar i = 0; i < NIBBLES; i++) begin : g_first_nibble
    assign output_select[i] = row_config[ROW_OUTPUT + 2 * i +: 2];
    assign first_word[i] = output_select[i][1] ? slice_result[4 * (i % 8) +: 4] : (output_select[i][0] ? pass_word[4 * i +: 4] : 4'h0);
  end

  // multiplier
  logic        stage_clock;
  logic [31:0] product;

  ixf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (valid_in & mul_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  ixf_booth_mul u_multiplier (
    .clk       (stage_clock),
    .operand_a (halfword_choices[row_config[ROW_MUL_A_SELECT +: 3]]),
    .operand_b (halfword_choices[row_config[ROW_MUL_B_SELECT +: 3]]),
    .a_signed  (row_config[ROW_MUL_A_SIGNED]),
    .b_signed  (row_config[ROW_MUL_B_SIGNED]),
    .product   (product)
  );

  // stage register beside the multiplier
  logic [NIBBLES-1:0][3:0] held_word;
  logic [1:0]              held_carry;
  logic [1:0]              held_variant;
  logic                    held_valid;

  always_ff @(posedge stage_clock) begin
    held_word <= first_word;
    held_carry <= chain_carry_out;
    held_variant <= variant_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_valid <= 1'b0;
    else held_valid <= valid_in & mul_enable;
  end

  // row register
  logic                    next_valid;
  logic [NIBBLES-1:0][3:0] next_word;
  logic                    row_clock;

  assign next_valid = mul_enable ? held_valid : valid_in;

  for (genvar i = 0; i < NIBBLES; i++) begin : g_next_nibble
    always_comb begin
      if (!mul_enable) next_word[i] = first_word[i];
      else if (output_select[i] == OUT_PRODUCT) next_word[i] = product[4 * (i % 8) +: 4];
      else next_word[i] = held_word[i];
    end
  end

  ixf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    word_out <= next_word;
    carry_out <= mul_enable ? held_carry : chain_carry_out;
    variant_out <= mul_enable ? held_variant : variant_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid_out <= 1'b0;
    else valid_out <= next_valid;
  end

endmodule
