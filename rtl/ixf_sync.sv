// Two-stage synchronizer
module ixf_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      out <= 1'b0;
    end else begin
      first <= in;
      out <= first;
    end
  end

endmodule
