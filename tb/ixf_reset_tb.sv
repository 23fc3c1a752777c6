`timescale 1ns/1ps
// Four-state check that no control output of the fabric is unknown after reset
module ixf_reset_tb;
  import ixf_pkg::*;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  bit checking = 0;

  initial begin
    forever begin
      #4.489;
      cycle++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #4.489;
      clk = 1'b0;
    end
  end

  logic [SCAN_CHAINS-1:0] scan_out;
  logic core_issue_ready;
  logic core_load_ready;
  logic core_store_ready;
  logic core_store_data_valid;
  logic [WORD_BITS-1:0] core_store_data;
  logic core_done_valid;
  logic [3:0] core_done_rd;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic sensor_alarm;

  // every input held at a known idle value
  ixf_top dut (
    .clk                   (clk),
    .axi_clk               (axi_clk),
    .rst_n                 (rst_n),
    .axi_rst_n             (axi_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out),
    .core_issue_valid      (1'b0),
    .core_issue_ready      (core_issue_ready),
    .core_issue_opcode     (8'h00),
    .core_issue_rs1        (4'h0),
    .core_issue_rs2        (4'h0),
    .core_issue_rs3        (4'h0),
    .core_issue_rd         (4'h0),
    .core_load_valid       (1'b0),
    .core_load_ready       (core_load_ready),
    .core_load_rd          (4'h0),
    .core_load_data        ('0),
    .core_store_valid      (1'b0),
    .core_store_ready      (core_store_ready),
    .core_store_rs         (4'h0),
    .core_store_data_valid (core_store_data_valid),
    .core_store_data       (core_store_data),
    .core_done_valid       (core_done_valid),
    .core_done_rd          (core_done_rd),
    .s_axi_awvalid         (1'b0),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (16'h0000),
    .s_axi_wvalid          (1'b0),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (32'h0),
    .s_axi_wstrb           (4'h0),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (1'b0),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (1'b0),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (16'h0000),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (1'b0),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .sensor_alarm          (sensor_alarm)
  );

  // control outputs, sampled between edges
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({core_issue_ready, core_load_ready, core_store_ready, core_store_data_valid, core_done_valid})
          || $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, sensor_alarm})) begin
        errors++;
        if (errors <= 5) begin
          $error("cycle %0d: unknown control output: issue_ready %b load_ready %b store_ready %b store_data_valid %b done_valid %b awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b sensor_alarm %b",
                 cycle, core_issue_ready, core_load_ready, core_store_ready, core_store_data_valid, core_done_valid,
                 s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, sensor_alarm);
        end
      end
    end
  end

  // The sensor code stays unknown until its first conversion ends, which
  // is well after the quiet time that follows axi_rst_n.
  initial begin
    repeat (4) @(posedge clk);
    checking = 1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2 * 256 + 2 * 120) @(posedge clk);
    if (errors == 0) $display("RESET CHECK PASS after %0d cycles", cycle);
    else $display("RESET CHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
