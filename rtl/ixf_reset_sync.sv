// Reset synchronizer: asynchronous assertion, release at a clock edge
//
// The chain first/second is cleared by the raw reset. With CLOCKED set, two
// plain flops sample the chain, so that rst_clocked_n asserts and releases
// at clock edges only and synchronous resets taken from it are timed like
// any other path. It asserts two or three edges after the raw reset and
// releases two edges after rst_sync_n.
module ixf_reset_sync #(
  parameter bit CLOCKED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_clocked_n,
  output logic rst_partition_n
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

  if (CLOCKED) begin : gen_clocked
    logic first_clocked;
    logic second_clocked;

    // first_clocked samples an asynchronously falling signal
    always_ff @(posedge clk) begin
      first_clocked <= second;
      second_clocked <= first_clocked;
    end

    assign rst_clocked_n = second_clocked;
    assign rst_partition_n = test_mode ? rst_n : second_clocked;
  end else begin : gen_plain
    assign rst_clocked_n = 1'b1;
    assign rst_partition_n = 1'b1;
  end

endmodule
