// Synchronous resets taken from the reset ports, a cleared synchronizer stage and its clocked copy
module ixf_top(clk, axi_clk, rst_n, axi_rst_n, test_mode, enable, data, core_issue_ready, reset_state, status);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input test_mode;
  input enable;
  input [3:0] data;
  output core_issue_ready;
  output reset_state;
  output [1:0] status;
  wire tie_low;
  wire tie_high;
  wire reset_first;
  wire reset_second;
  wire rst_sync_n;
  wire reset_first_clocked;
  wire rst_clocked_n;
  wire axi_reset_second;
  wire axi_rst_clocked_n;
  wire addr_cleared;
  wire addr_clocked;
  wire [1:0] sram_addr;
  wire sram_csb;
  wire csb_next;
  wire ready_next;
  wire ready_q;
  wire state_q;
  wire [2:0] sram_din;
  wire [31:0] dout;
  wire tile_result;
  wire request_next;
  wire request_q;
  wire write_next;
  wire write_q;
  wire slot_valid_next;
  wire slot_valid_q;
  wire slot_rd_next;
  wire slot_rd_q;
  wire slot_busy;
  wire write_enable;
  wire register_clk;

  sky130_fd_sc_hd__conb_1 tie (.HI(tie_high), .LO(tie_low));

  // fabric reset synchronizer with its clocked copy
  sky130_fd_sc_hd__dfrtp_1 \u_reset_sync.first$_DFF_PN0_ (.CLK(clk), .D(tie_high), .RESET_B(rst_n), .Q(reset_first));
  sky130_fd_sc_hd__dfrtp_1 \u_reset_sync.second$_DFF_PN0_ (.CLK(clk), .D(reset_first), .RESET_B(rst_n), .Q(reset_second));
  // a cleared stage that drives a port is still no port flip-flop
  assign reset_state = reset_second;
  sky130_fd_sc_hd__mux2_1 reset_mux (.A0(reset_second), .A1(rst_n), .S(test_mode), .X(rst_sync_n));
  sky130_fd_sc_hd__dfxtp_1 \u_reset_sync.first_clocked$_DFF_P_ (.CLK(clk), .D(rst_sync_n), .Q(reset_first_clocked));
  sky130_fd_sc_hd__dfxtp_1 \u_reset_sync.second_clocked$_DFF_P_ (.CLK(clk), .D(reset_first_clocked), .Q(rst_clocked_n));

  // AXI reset synchronizer, clocked copy only
  sky130_fd_sc_hd__dfrtp_1 \u_axi_reset_sync.second$_DFF_PN0_ (.CLK(axi_clk), .D(tie_high), .RESET_B(axi_rst_n), .Q(axi_reset_second));
  sky130_fd_sc_hd__dfxtp_1 \u_axi_reset_sync.second_clocked$_DFF_P_ (.CLK(axi_clk), .D(axi_reset_second), .Q(axi_rst_clocked_n));

  // SRAM address bits reset from the cleared stage (a violation) and from the clocked copy
  sky130_fd_sc_hd__and2_1 addr_reset_0 (.A(data[0]), .B(rst_sync_n), .X(addr_cleared));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_addr[0]$_SDFF_PN0_ (.CLK(clk), .D(addr_cleared), .Q(sram_addr[0]));
  sky130_fd_sc_hd__and2_1 addr_reset_1 (.A(data[1]), .B(rst_clocked_n), .X(addr_clocked));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_addr[1]$_SDFF_PN0_ (.CLK(clk), .D(addr_clocked), .Q(sram_addr[1]));

  // chip select behind the issue port's ready, which the port clears at once (a note)
  sky130_fd_sc_hd__and2_1 ready_reset (.A(enable), .B(rst_clocked_n), .X(ready_next));
  sky130_fd_sc_hd__dfrtp_1 \u_issue.core_issue_ready$_DFF_PN0_ (.CLK(clk), .D(ready_next), .RESET_B(rst_sync_n), .Q(ready_q));
  assign core_issue_ready = ready_q;
  sky130_fd_sc_hd__nand2_1 csb_logic (.A(ready_q), .B(data[2]), .Y(csb_next));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_csb$_DFF_P_ (.CLK(clk), .D(csb_next), .Q(sram_csb));

  // write data from a cleared internal flop (a violation), the SRAM (listed as clocked) and a tile (an error)
  sky130_fd_sc_hd__dfrtp_1 \u_issue.state$_DFF_PN0_ (.CLK(clk), .D(data[3]), .RESET_B(rst_sync_n), .Q(state_q));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_din[0]$_DFF_P_ (.CLK(clk), .D(state_q), .Q(sram_din[0]));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_din[1]$_DFF_P_ (.CLK(clk), .D(dout[0]), .Q(sram_din[1]));
  ixf_tile u_tile0 (.clk(clk), .operand_a(data[0]), .result(tile_result));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.sram_din[2]$_DFF_P_ (.CLK(clk), .D(tile_result), .Q(sram_din[2]));

  sky130_sram_1kbyte_1rw1r_32x256_8 \u_ctx_sram0.u_macro (
    .clk0(clk), .csb0(sram_csb), .web0(tie_low), .wmask0({ tie_high, tie_high, tie_high, tie_high }),
    .addr0({ { 6{tie_low} }, sram_addr }), .din0({ { 29{tie_low} }, sram_din }), .dout0(dout),
    .clk1(clk), .csb1(tie_high), .addr1({ 8{tie_low} }), .dout1());

  // AXI requests reset from the reset port (a violation) and from the clocked copy
  sky130_fd_sc_hd__and2_1 request_reset (.A(data[2]), .B(axi_rst_n), .X(request_next));
  sky130_fd_sc_hd__dfxtp_1 \u_axi_slave.ctx_req$_DFF_P_ (.CLK(axi_clk), .D(request_next), .Q(request_q));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.request_seen$_DFF_P_ (.CLK(clk), .D(request_q), .Q(status[0]));
  sky130_fd_sc_hd__and2_1 write_reset (.A(data[3]), .B(axi_rst_clocked_n), .X(write_next));
  sky130_fd_sc_hd__dfxtp_1 \u_axi_slave.ctx_write$_DFF_P_ (.CLK(axi_clk), .D(write_next), .Q(write_q));
  sky130_fd_sc_hd__dfxtp_1 \u_ctx_loader.write_seen$_DFF_P_ (.CLK(clk), .D(write_q), .Q(status[1]));

  // register clock gate enabled by the reset port itself and by a slot reset from the cleared stage
  sky130_fd_sc_hd__and2_1 slot_valid_reset (.A(data[0]), .B(rst_clocked_n), .X(slot_valid_next));
  sky130_fd_sc_hd__dfxtp_1 \u_issue.u_schedule.slot_valid[1]$_SDFF_PP0_ (.CLK(clk), .D(slot_valid_next), .Q(slot_valid_q));
  sky130_fd_sc_hd__and2_1 slot_rd_reset (.A(data[1]), .B(rst_sync_n), .X(slot_rd_next));
  sky130_fd_sc_hd__dfxtp_1 \u_issue.u_schedule.slot_rd[1][0]$_SDFF_PP0_ (.CLK(clk), .D(slot_rd_next), .Q(slot_rd_q));
  sky130_fd_sc_hd__and2_1 slot_decode (.A(slot_valid_q), .B(slot_rd_q), .X(slot_busy));
  sky130_fd_sc_hd__and2_1 write_decode (.A(slot_busy), .B(rst_n), .X(write_enable));
  sky130_fd_sc_hd__sdlclkp_1 \u_regfile.gen_register[0].u_clock_gate.u_cell (.CLK(clk), .GATE(write_enable), .SCE(tie_low), .GCLK(register_clk));
  sky130_fd_sc_hd__dfxtp_1 \u_regfile.gen_register[0].value[0]$_DFF_P_ (.CLK(register_clk), .D(data[1]), .Q());
endmodule
