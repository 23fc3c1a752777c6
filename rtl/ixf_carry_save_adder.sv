// Row of full adders, carries moved up one column
module ixf_carry_save_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = in_a ^ in_b ^ in_c;
  assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
