// Asynchronously reset flip-flops that feed an SRAM, the other domain and a register clock gate
module ixf_top(clk, axi_clk, rst_n, axi_rst_n, scan_en, enable, data, status);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input scan_en;
  input enable;
  input [1:0] data;
  output status;
  wire clk_buffered;
  wire axi_gated;
  wire [7:0] sram_addr;
  wire addr_q;
  wire addr_buffered;
  wire csb_q;
  wire request_q;
  wire request_n;
  wire reset_second;
  wire reset_n;
  wire state_q;
  wire state_next;
  wire scan_q;
  wire tie_low;
  wire tie_high;
  wire [31:0] dout;
  wire slot_valid_q;
  wire slot_rd_q;
  wire write_hit;
  wire write_enable;
  wire register_clk;

  // clocks
  sky130_fd_sc_hd__clkbuf_1 clock_buffer (.A(clk), .X(clk_buffered));
  sky130_fd_sc_hd__sdlclkp_1 axi_clock_gate (.CLK(axi_clk), .GATE(enable), .SCE(tie_low), .GCLK(axi_gated));
  sky130_fd_sc_hd__conb_1 tie (.HI(tie_high), .LO(tie_low));

  // asynchronous reset into the SRAM address, through a buffer and an assign
  sky130_fd_sc_hd__dfrtp_1 \u_ctx_loader.sram_addr[0]$_DFF_PN0_ (.CLK(clk_buffered), .D(data[0]), .RESET_B(rst_n), .Q(addr_q));
  sky130_fd_sc_hd__buf_1 address_buffer (.A(addr_q), .X(addr_buffered));
  assign sram_addr[0] = addr_buffered;
  assign sram_addr[7:1] = 7'b0;

  // synchronous chip select, accepted
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_csb$_DFF_P_ (.CLK(clk), .D(data[1]), .Q(csb_q));

  sky130_sram_1kbyte_1rw1r_32x256_8 \u_ctx_sram0.u_macro (
    .clk0(clk), .csb0(csb_q), .web0(tie_high), .wmask0({ tie_high, tie_high, tie_high, tie_high }),
    .addr0(sram_addr), .din0({ 32{tie_low} }), .dout0(dout),
    .clk1(clk), .csb1(tie_high), .addr1({ 8{tie_low} }), .dout1());

  // asynchronous reset on the AXI side read by the fabric
  sky130_fd_sc_hd__dfrtp_1 \u_axi_slave.ctx_req$_DFF_PN0_ (.CLK(axi_gated), .D(data[0]), .RESET_B(axi_rst_n), .Q(request_q));
  sky130_fd_sc_hd__inv_1 request_inverter (.A(request_q), .Y(request_n));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.request_seen$_DFF_P_ (.CLK(clk_buffered), .D(request_n), .Q(status));

  // a synchronizer stage, accepted
  sky130_fd_sc_hd__dfrtp_1 \u_reset_sync.second$_DFF_PN0_ (.CLK(clk), .D(tie_high), .RESET_B(rst_n), .Q(reset_second));
  sky130_fd_sc_hd__inv_1 reset_inverter (.A(reset_second), .Y(reset_n));
  sky130_fd_sc_hd__dfrtp_1 \u_fabric_reset_sync.first$_DFF_PN0_ (.CLK(axi_clk), .D(reset_n), .RESET_B(axi_rst_n), .Q());

  // a scan chain across the domains, accepted
  sky130_fd_sc_hd__sdfrtp_1 \u_axi_slave.ctx_ack$_DFF_PN0_ (.CLK(axi_clk), .D(data[1]), .SCD(tie_low), .SCE(tie_low), .RESET_B(axi_rst_n), .Q(scan_q));
  sky130_fd_sc_hd__sdfxtp_1 \u_issue.head$_DFF_P_ (.CLK(clk), .D(data[0]), .SCD(scan_q), .SCE(tie_low), .Q());

  // asynchronous reset within one domain, accepted
  sky130_fd_sc_hd__dfrtp_1 \u_issue.state$_DFF_PN0_ (.CLK(clk), .D(state_next), .RESET_B(rst_n), .Q(state_q));
  sky130_fd_sc_hd__nand2_1 state_logic (.A(state_q), .B(data[1]), .Y(state_next));

  // register clock gate enabled from an asynchronously and a synchronously reset slot, the first a violation
  sky130_fd_sc_hd__dfrtp_1 \u_issue.u_schedule.slot_valid[1]$_DFF_PN0_ (.CLK(clk), .D(data[0]), .RESET_B(rst_n), .Q(slot_valid_q));
  sky130_fd_sc_hd__dfxtp_1 \u_issue.u_schedule.slot_rd[1][0]$_DFF_P_ (.CLK(clk), .D(data[1]), .Q(slot_rd_q));
  sky130_fd_sc_hd__nor2b_1 write_decode (.A(slot_rd_q), .B_N(slot_valid_q), .Y(write_hit));
  assign write_enable = write_hit;
  sky130_fd_sc_hd__sdlclkp_1 \u_regfile.gen_register[0].u_clock_gate.u_cell (.CLK(clk), .GATE(write_enable), .SCE(scan_en), .GCLK(register_clk));
  sky130_fd_sc_hd__dfxtp_1 \u_regfile.gen_register[0].value[0]$_DFF_P_ (.CLK(register_clk), .D(data[1]), .Q());
endmodule
