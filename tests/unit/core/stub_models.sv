// Idle AXI slave and SRAM wrapper for the core unit test
module ixf_axi_slave
  import ixf_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     axi_rst_clocked_n,
  input  logic                     scan_en,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     sensor_alarm,
  output logic                     ctx_req,
  output logic                     ctx_write,
  output logic [12:2]              ctx_addr,
  output logic [31:0]              ctx_wdata,
  output logic [3:0]               ctx_wstrb,
  input  logic                     ctx_ack,
  input  logic [31:0]              ctx_rdata,
  input  logic                     fabric_in_reset,
  input  logic [3:0]               loaded_context,
  input  logic                     loaded_valid,
  input  logic                     loading,
  output logic                     sensor_enable,
  output logic                     sensor_select,
  output logic                     sensor_start,
  input  logic [9:0]               sensor_code,
  input  logic                     sensor_done
);

  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = '0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;
  assign sensor_alarm = 1'b0;
  assign ctx_req = 1'b0;
  assign ctx_write = 1'b0;
  assign ctx_addr = '0;
  assign ctx_wdata = '0;
  assign ctx_wstrb = '0;
  assign sensor_enable = 1'b0;
  assign sensor_select = 1'b0;
  assign sensor_start = 1'b0;

endmodule

module ixf_sram (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  assign dout = '0;

endmodule
