`timescale 1ns/1ps
// Top-level self-checking testbench, checked against the reference model
module ixf_tb;
  import ixf_pkg::*;
  import ixf_tb_pkg::*;

  ixf_bench_if bus ();
  ixf_bench bench;

  // clocks from one generator, axi_clk rising on every other clk edge
  real period_ns = 8.978;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      bus.cycle++;
      bus.clk = 1'b1;
      bus.axi_clk = ~bus.axi_clk;
      #(period_ns / 2.0);
      bus.clk = 1'b0;
    end
  end

  // The class drives the dut's inputs through these variables, copied once a
  // cycle. Written straight through the interface, Verilator 5.046 never
  // re-evaluates logic that reads only input ports after time 0.
  logic [0:0] pin_rst_n = '0;
  logic [0:0] pin_axi_rst_n = '0;
  logic [0:0] pin_core_issue_valid = '0;
  logic [7:0] pin_core_issue_opcode = '0;
  logic [3:0] pin_core_issue_rs1 = '0;
  logic [3:0] pin_core_issue_rs2 = '0;
  logic [3:0] pin_core_issue_rs3 = '0;
  logic [3:0] pin_core_issue_rd = '0;
  logic [0:0] pin_core_load_valid = '0;
  logic [3:0] pin_core_load_rd = '0;
  logic [127:0] pin_core_load_data = '0;
  logic [0:0] pin_core_store_valid = '0;
  logic [3:0] pin_core_store_rs = '0;
  logic [0:0] pin_s_axi_awvalid = '0;
  logic [15:0] pin_s_axi_awaddr = '0;
  logic [0:0] pin_s_axi_wvalid = '0;
  logic [31:0] pin_s_axi_wdata = '0;
  logic [3:0] pin_s_axi_wstrb = '0;
  logic [0:0] pin_s_axi_bready = '0;
  logic [0:0] pin_s_axi_arvalid = '0;
  logic [15:0] pin_s_axi_araddr = '0;
  logic [0:0] pin_s_axi_rready = '0;

  ixf_top dut (
    .clk                   (bus.clk),
    .axi_clk               (bus.axi_clk),
    .rst_n                 (pin_rst_n),
    .axi_rst_n             (pin_axi_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (bus.scan_out),
    .core_issue_valid      (pin_core_issue_valid),
    .core_issue_ready      (bus.core_issue_ready),
    .core_issue_opcode     (pin_core_issue_opcode),
    .core_issue_rs1        (pin_core_issue_rs1),
    .core_issue_rs2        (pin_core_issue_rs2),
    .core_issue_rs3        (pin_core_issue_rs3),
    .core_issue_rd         (pin_core_issue_rd),
    .core_load_valid       (pin_core_load_valid),
    .core_load_ready       (bus.core_load_ready),
    .core_load_rd          (pin_core_load_rd),
    .core_load_data        (pin_core_load_data),
    .core_store_valid      (pin_core_store_valid),
    .core_store_ready      (bus.core_store_ready),
    .core_store_rs         (pin_core_store_rs),
    .core_store_data_valid (bus.core_store_data_valid),
    .core_store_data       (bus.core_store_data),
    .core_done_valid       (bus.core_done_valid),
    .core_done_rd          (bus.core_done_rd),
    .s_axi_awvalid         (pin_s_axi_awvalid),
    .s_axi_awready         (bus.s_axi_awready),
    .s_axi_awaddr          (pin_s_axi_awaddr),
    .s_axi_wvalid          (pin_s_axi_wvalid),
    .s_axi_wready          (bus.s_axi_wready),
    .s_axi_wdata           (pin_s_axi_wdata),
    .s_axi_wstrb           (pin_s_axi_wstrb),
    .s_axi_bvalid          (bus.s_axi_bvalid),
    .s_axi_bready          (pin_s_axi_bready),
    .s_axi_bresp           (bus.s_axi_bresp),
    .s_axi_arvalid         (pin_s_axi_arvalid),
    .s_axi_arready         (bus.s_axi_arready),
    .s_axi_araddr          (pin_s_axi_araddr),
    .s_axi_rvalid          (bus.s_axi_rvalid),
    .s_axi_rready          (pin_s_axi_rready),
    .s_axi_rdata           (bus.s_axi_rdata),
    .s_axi_rresp           (bus.s_axi_rresp),
    .sensor_alarm          (bus.sensor_alarm)
  );

  // drivers and checks act once a cycle, between the edges
  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.step();
      pin_rst_n = bus.rst_n;
      pin_axi_rst_n = bus.axi_rst_n;
      pin_core_issue_valid = bus.core_issue_valid;
      pin_core_issue_opcode = bus.core_issue_opcode;
      pin_core_issue_rs1 = bus.core_issue_rs1;
      pin_core_issue_rs2 = bus.core_issue_rs2;
      pin_core_issue_rs3 = bus.core_issue_rs3;
      pin_core_issue_rd = bus.core_issue_rd;
      pin_core_load_valid = bus.core_load_valid;
      pin_core_load_rd = bus.core_load_rd;
      pin_core_load_data = bus.core_load_data;
      pin_core_store_valid = bus.core_store_valid;
      pin_core_store_rs = bus.core_store_rs;
      pin_s_axi_awvalid = bus.s_axi_awvalid;
      pin_s_axi_awaddr = bus.s_axi_awaddr;
      pin_s_axi_wvalid = bus.s_axi_wvalid;
      pin_s_axi_wdata = bus.s_axi_wdata;
      pin_s_axi_wstrb = bus.s_axi_wstrb;
      pin_s_axi_bready = bus.s_axi_bready;
      pin_s_axi_arvalid = bus.s_axi_arvalid;
      pin_s_axi_araddr = bus.s_axi_araddr;
      pin_s_axi_rready = bus.s_axi_rready;
      #1;
      bench.after_inputs();
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

  // watchdog
  initial begin
    while (bus.cycle < 60000) @(posedge bus.clk);
    $display("BENCH FAIL: watchdog at cycle %0d", bus.cycle);
    $finish;
  end

endmodule
