// One solver step per clk period: the reset is asserted in the first step,
// and every other input is free in every step
module tile_pair_proof (
  input wire clk
);

  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  wire         rst_n = $anyseq;
  wire         test_mode = $anyseq;
  wire [5:0]   scan_in = $anyseq;
  wire [127:0] operand_a = $anyseq;
  wire [127:0] operand_b = $anyseq;
  wire [127:0] operand_c = $anyseq;
  wire         issue_valid = $anyseq;
  wire [1:0]   issue_variant = $anyseq;
  wire [2:0]   result_row = $anyseq;
  wire [132:0] chain_in = $anyseq;
  wire [132:0] chain_in_other = $anyseq;
  wire         config_valid = $anyseq;
  wire [3:0]   config_word = $anyseq;
  wire [63:0]  config_data = $anyseq;

  always @* begin
    if (first) assume (!rst_n);
  end

  tile_pair u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .issue_valid    (issue_valid),
    .issue_variant  (issue_variant),
    .result_row     (result_row),
    .chain_in       (chain_in),
    .chain_in_other (chain_in_other),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .config_data    (config_data)
  );

endmodule
