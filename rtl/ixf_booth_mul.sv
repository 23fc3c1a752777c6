// Two-stage 16x16 multiplier giving the low 32 bits of the product.
// Operand b is recoded in radix-4 Booth digits over its 17-bit extension, which gives
// nine partial products of operand a. Three levels of 3:2 compressors reduce them to
// four rows ahead of the stage register, and the second stage finishes the reduction
// and adds the last two rows with a prefix adder.
module ixf_booth_mul (
  input  logic        clk,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        a_signed,
  input  logic        b_signed,
  output logic [31:0] product
);

  localparam int DIGITS = 9;

  // The top bit of each partial product is inverted in place of sign extension.
  // This constant adds back minus the weights of those bits, 2^(2i+17), modulo 2^32.
  localparam logic [31:0] SIGN_CORRECTION = 32'h5556_0000;

  // the last digit's +1 for negation shares the correction row, in column 16
  localparam logic [31:0] LAST_CORRECTION_COLUMNS = SIGN_CORRECTION | 32'h0001_0000;

  // column masks through the reduction
  function automatic logic [31:0] carry_columns(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[30:0], 1'b0};
  endfunction

  // Only the columns that can be nonzero are registered between the stages
  function automatic logic [3:0][31:0] live_columns();
    logic [DIGITS-1:0][31:0] rows;
    logic [31:0] sum_1a, carry_1a, sum_1b, carry_1b, sum_1c, carry_1c;
    logic [31:0] sum_2b, carry_2b;
    logic [3:0][31:0] live;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = 32'h3_FFFF << (2 * i);
      if (i > 0) rows[i][2*i-2] = 1'b1;
    end
    sum_1a = rows[0] | rows[1] | rows[2];
    carry_1a = carry_columns(rows[0], rows[1], rows[2]);
    sum_1b = rows[3] | rows[4] | rows[5];
    carry_1b = carry_columns(rows[3], rows[4], rows[5]);
    sum_1c = rows[6] | rows[7] | rows[8];
    carry_1c = carry_columns(rows[6], rows[7], rows[8]);
    live[0] = sum_1a | carry_1a | sum_1b;
    live[1] = carry_columns(sum_1a, carry_1a, sum_1b);
    sum_2b = carry_1b | sum_1c | carry_1c;
    carry_2b = carry_columns(carry_1b, sum_1c, carry_1c);
    live[2] = sum_2b | carry_2b | LAST_CORRECTION_COLUMNS;
    live[3] = carry_columns(sum_2b, carry_2b, LAST_CORRECTION_COLUMNS);
    return live;
  endfunction

  localparam logic [3:0][31:0] LIVE = live_columns();

  // operand extension
  logic [16:0] a_extended;
  logic [17:0] b_extended;
  logic [18:0] b_window;

  assign a_extended = {a_signed & operand_a[15], operand_a};
  assign b_extended = {{2{b_signed & operand_b[15]}}, operand_b};
  assign b_window = {b_extended, 1'b0};

  // Booth digits and partial products
  logic [DIGITS-1:0]       negative;
  logic [DIGITS-1:0][31:0] partial;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]  triple;
    logic        single;
    logic        double;
    logic [17:0] magnitude;
    logic [17:0] signed_row;

    assign triple = b_window[2*i +: 3];
    assign single = triple[1] ^ triple[0];
    assign double = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[i] = triple[2];

    assign magnitude = ({18{single}} & {a_extended[16], a_extended}) | ({18{double}} & {a_extended, 1'b0});
    assign signed_row = magnitude ^ {18{negative[i]}};

    // the previous digit's +1 for negation fills a free column below this row
    if (i == 0) begin : g_first
      assign partial[i] = 32'({~signed_row[17], signed_row[16:0]});
    end else begin : g_next
      assign partial[i] = (32'({~signed_row[17], signed_row[16:0]}) << (2 * i)) | (32'(negative[i-1]) << (2 * i - 2));
    end
  end

  logic [31:0] correction;

  assign correction = SIGN_CORRECTION | (32'(negative[DIGITS-1]) << 16);

  // reduction ahead of the stage register
  logic [31:0] sum_1a, carry_1a, sum_1b, carry_1b, sum_1c, carry_1c;
  logic [31:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [31:0] sum_3, carry_3;

  ixf_carry_save_adder u_level_1a (.in_a(partial[0]), .in_b(partial[1]), .in_c(partial[2]), .sum(sum_1a), .carry(carry_1a));
  ixf_carry_save_adder u_level_1b (.in_a(partial[3]), .in_b(partial[4]), .in_c(partial[5]), .sum(sum_1b), .carry(carry_1b));
  ixf_carry_save_adder u_level_1c (.in_a(partial[6]), .in_b(partial[7]), .in_c(partial[8]), .sum(sum_1c), .carry(carry_1c));

  ixf_carry_save_adder u_level_2a (.in_a(sum_1a), .in_b(carry_1a), .in_c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  ixf_carry_save_adder u_level_2b (.in_a(carry_1b), .in_b(sum_1c), .in_c(carry_1c), .sum(sum_2b), .carry(carry_2b));

  ixf_carry_save_adder u_level_3 (.in_a(sum_2b), .in_b(carry_2b), .in_c(correction), .sum(sum_3), .carry(carry_3));

  // stage register
  logic [3:0][31:0] stage_d;
  logic [3:0][31:0] stage_q;

  assign stage_d = {carry_3, sum_3, carry_2a, sum_2a};

  for (genvar row = 0; row < 4; row++) begin : g_stage_row
    for (genvar column = 0; column < 32; column++) begin : g_column
      if (LIVE[row][column]) begin : g_live
        logic bit_q;

        always_ff @(posedge clk) bit_q <= stage_d[row][column];

        assign stage_q[row][column] = bit_q;
      end else begin : g_empty
        assign stage_q[row][column] = 1'b0;
      end
    end
  end

  // second stage: two more levels and the final adder
  logic [31:0] sum_4, carry_4;
  logic [31:0] sum_5, carry_5;

  ixf_carry_save_adder u_level_4 (.in_a(stage_q[0]), .in_b(stage_q[1]), .in_c(stage_q[2]), .sum(sum_4), .carry(carry_4));
  ixf_carry_save_adder u_level_5 (.in_a(sum_4), .in_b(carry_4), .in_c(stage_q[3]), .sum(sum_5), .carry(carry_5));

  logic [32:0] final_carry;

  ixf_prefix_carry #(
    .WIDTH (32)
  ) u_final_carry (
    .generate_bits  (sum_5 & carry_5),
    .propagate_bits (sum_5 ^ carry_5),
    .carry_in       (1'b0),
    .carry          (final_carry)
  );

  assign product = sum_5 ^ carry_5 ^ final_carry[31:0];

endmodule
