// Four 4-bit ALU slices on one 16-bit carry chain
module ixf_slice_chain
  import ixf_pkg::*;
(
  input  logic [15:0]     x,
  input  logic [15:0]     y,
  input  logic [3:0][2:0] operation,
  input  logic            carry_in,
  output logic [15:0]     result,
  output logic            carry_out
);

  logic [15:0] generate_bits;
  logic [15:0] propagate_bits;
  logic [15:0] logic_result;
  logic [15:0] arithmetic;
  logic [16:0] carry;

  // per bit, with the slice's operation
  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic [2:0] op;
    logic       y_operand;
    logic       half_sum;

    assign op = operation[i / 4];
    assign arithmetic[i] = (op == OP_ADD) || (op == OP_SUB);
    assign y_operand = y[i] ^ (op == OP_SUB);
    assign half_sum = x[i] ^ y_operand;

    // logical slices propagate and never generate, so a carry crosses them unchanged
    assign generate_bits[i] = arithmetic[i] & x[i] & y_operand;
    assign propagate_bits[i] = ~arithmetic[i] | half_sum;

    always_comb begin
      case (op)
        OP_AND:    logic_result[i] = x[i] & y[i];
        OP_OR:     logic_result[i] = x[i] | y[i];
        OP_XOR:    logic_result[i] = x[i] ^ y[i];
        OP_ANDN:   logic_result[i] = x[i] & ~y[i];
        OP_PASS_X: logic_result[i] = x[i];
        default:   logic_result[i] = y[i];
      endcase
    end

    assign result[i] = arithmetic[i] ? (half_sum ^ carry[i]) : logic_result[i];
  end

  ixf_prefix_carry #(
    .WIDTH (16)
  ) u_carry (
    .generate_bits  (generate_bits),
    .propagate_bits (propagate_bits),
    .carry_in       (carry_in),
    .carry          (carry)
  );

  assign carry_out = carry[16];

endmodule
