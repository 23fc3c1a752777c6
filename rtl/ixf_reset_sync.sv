// Reset synchronizer: asynchronous assertion, release after two edges
module ixf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // test mode hands the reset to the tester
  assign rst_sync_n = test_mode ? rst_n : second;

endmodule
