// Kogge-Stone carry network
module ixf_prefix_carry #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] generate_bits,
  input  logic [WIDTH-1:0] propagate_bits,
  input  logic             carry_in,
  output logic [WIDTH:0]   carry
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  // bit 0 absorbs the carry-in, so every group that reaches it is final
  assign group_generate[0][0] = generate_bits[0] | (propagate_bits[0] & carry_in);
  assign group_generate[0][WIDTH-1:1] = generate_bits[WIDTH-1:1];
  assign group_propagate[0] = propagate_bits;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end else begin : g_done
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  assign carry = {group_generate[LEVELS], carry_in};

endmodule
