// Fabric top: register file, issue, writeback, contexts, AXI4-Lite and sensor
module ixf_top
  import ixf_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                  core_issue_valid,
  output logic                  core_issue_ready,
  input  logic [7:0]            core_issue_opcode,
  input  logic [3:0]            core_issue_rs1,
  input  logic [3:0]            core_issue_rs2,
  input  logic [3:0]            core_issue_rs3,
  input  logic [3:0]            core_issue_rd,
  input  logic                  core_load_valid,
  output logic                  core_load_ready,
  input  logic [3:0]            core_load_rd,
  input  logic [WORD_BITS-1:0]  core_load_data,
  input  logic                  core_store_valid,
  output logic                  core_store_ready,
  input  logic [3:0]            core_store_rs,
  output logic                  core_store_data_valid,
  output logic [WORD_BITS-1:0]  core_store_data,
  output logic                  core_done_valid,
  output logic [3:0]            core_done_rd,

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  sensor_alarm
);

  // resets
  logic rst_sync_n;
  logic rst_clocked_n;
  logic tile_rst_n;
  logic axi_rst_sync_n;
  logic axi_rst_clocked_n;
  logic fabric_reset_n;
  logic fabric_running;
  logic fabric_in_reset;

  ixf_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .rst_sync_n      (rst_sync_n),
    .rst_clocked_n   (rst_clocked_n),
    .rst_partition_n (tile_rst_n)
  );

  ixf_reset_sync u_axi_reset_sync (
    .clk             (axi_clk),
    .rst_n           (axi_rst_n),
    .test_mode       (test_mode),
    .rst_sync_n      (axi_rst_sync_n),
    .rst_clocked_n   (axi_rst_clocked_n),
    .rst_partition_n ()
  );

  // The fabric's reset state on axi_clk: set at once by either reset, and
  // released through two axi_clk stages once the whole fabric runs, that
  // is once its clocked reset has released too, together with the AXI
  // reset's own synchronizer after an AXI reset alone. In test mode both
  // fabric resets are rst_n.
  assign fabric_reset_n = rst_sync_n && tile_rst_n && axi_rst_n;

  ixf_reset_sync #(
    .CLOCKED (1'b0)
  ) u_fabric_reset_sync (
    .clk             (axi_clk),
    .rst_n           (fabric_reset_n),
    .test_mode       (test_mode),
    .rst_sync_n      (fabric_running),
    .rst_clocked_n   (),
    .rst_partition_n ()
  );

  assign fabric_in_reset = !fabric_running;

  // issue and interlocks
  logic [TILES-1:0][3:0]         read_addr_a;
  logic [TILES-1:0][3:0]         read_addr_b;
  logic [TILES-1:0][3:0]         read_addr_c;
  logic [3:0]                    store_addr;
  logic [WORD_BITS-1:0]          read_data_a;
  logic [WORD_BITS-1:0]          read_data_b;
  logic [WORD_BITS-1:0]          read_data_c;
  logic [WORD_BITS-1:0]          store_read_data;
  logic                          load_write;
  logic [3:0]                    load_write_addr;
  logic [WORD_BITS-1:0]          load_write_data;
  logic                          fabric_write;
  logic [3:0]                    fabric_write_addr;
  logic [WORD_BITS-1:0]          writeback_result;
  logic                          issue_valid;
  logic [1:0]                    issue_variant;
  logic [TILES*3-1:0]            result_row;
  logic                          source_load;
  logic [2*NIBBLES-1:0]          source_next;
  logic                          writeback_capture;
  logic                          load_start;
  logic [3:0]                    load_context;
  logic                          loading;
  logic [3:0]                    loaded_context;
  logic                          loaded_valid;
  logic [4*CLASS_BITS-1:0]       class_desc;

  ixf_issue u_issue (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .rst_clocked_n         (rst_clocked_n),
    .core_issue_valid      (core_issue_valid),
    .core_issue_ready      (core_issue_ready),
    .core_issue_opcode     (core_issue_opcode),
    .core_issue_rs1        (core_issue_rs1),
    .core_issue_rs2        (core_issue_rs2),
    .core_issue_rs3        (core_issue_rs3),
    .core_issue_rd         (core_issue_rd),
    .core_load_valid       (core_load_valid),
    .core_load_ready       (core_load_ready),
    .core_load_rd          (core_load_rd),
    .core_load_data        (core_load_data),
    .core_store_valid      (core_store_valid),
    .core_store_ready      (core_store_ready),
    .core_store_rs         (core_store_rs),
    .core_store_data_valid (core_store_data_valid),
    .core_store_data       (core_store_data),
    .core_done_valid       (core_done_valid),
    .core_done_rd          (core_done_rd),
    .read_addr_a           (read_addr_a),
    .read_addr_b           (read_addr_b),
    .read_addr_c           (read_addr_c),
    .store_addr            (store_addr),
    .store_read_data       (store_read_data),
    .load_write            (load_write),
    .load_write_addr       (load_write_addr),
    .load_write_data       (load_write_data),
    .fabric_write          (fabric_write),
    .fabric_write_addr     (fabric_write_addr),
    .issue_valid           (issue_valid),
    .issue_variant         (issue_variant),
    .result_row            (result_row),
    .source_load           (source_load),
    .source_next           (source_next),
    .writeback_capture     (writeback_capture),
    .load_start            (load_start),
    .load_context          (load_context),
    .loading               (loading),
    .loaded_context        (loaded_context),
    .loaded_valid          (loaded_valid),
    .class_desc            (class_desc)
  );

  // register file
  ixf_regfile u_regfile (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_addr_a       (read_addr_a),
    .read_addr_b       (read_addr_b),
    .read_addr_c       (read_addr_c),
    .store_addr        (store_addr),
    .read_data_a       (read_data_a),
    .read_data_b       (read_data_b),
    .read_data_c       (read_data_c),
    .store_data        (store_read_data),
    .fabric_write      (fabric_write),
    .fabric_write_addr (fabric_write_addr),
    .fabric_write_data (writeback_result),
    .load_write        (load_write),
    .load_write_addr   (load_write_addr),
    .load_write_data   (load_write_data)
  );

  // Operand lanes and the chain. Tile t sees core nibble (i + 8t) mod 32 as
  // its local nibble i, and the chain word turns by one lane per hop so
  // that it arrives in the receiving tile's frame.
  logic [WORD_BITS-1:0]          tile_operand_a [TILES];
  logic [WORD_BITS-1:0]          tile_operand_b [TILES];
  logic [WORD_BITS-1:0]          tile_operand_c [TILES];
  logic [CHAIN_BITS-1:0]         tile_chain_in [TILES];
  logic [CHAIN_BITS-1:0]         tile_chain_out [TILES];
  logic [TILES*WORD_BITS-1:0]    tile_result;
  logic                          config_valid;
  logic [3:0]                    config_word;
  logic [TILES*CONFIG_WORD_BITS-1:0] config_data;

  for (genvar t = 0; t < TILES; t++) begin : gen_lane
    localparam int PREVIOUS = (t + TILES - 1) % TILES;
    logic [2*WORD_BITS-1:0] doubled_a;
    logic [2*WORD_BITS-1:0] doubled_b;
    logic [2*WORD_BITS-1:0] doubled_c;
    logic [WORD_BITS-1:0]   chain_word;

    assign doubled_a = {read_data_a, read_data_a};
    assign doubled_b = {read_data_b, read_data_b};
    assign doubled_c = {read_data_c, read_data_c};
    assign tile_operand_a[t] = doubled_a[32*t +: WORD_BITS];
    assign tile_operand_b[t] = doubled_b[32*t +: WORD_BITS];
    assign tile_operand_c[t] = doubled_c[32*t +: WORD_BITS];

    assign chain_word = tile_chain_out[PREVIOUS][WORD_BITS-1:0];
    assign tile_chain_in[t] = {tile_chain_out[PREVIOUS][CHAIN_BITS-1:WORD_BITS], chain_word[31:0], chain_word[WORD_BITS-1:32]};
  end

  // tiles, west to east
  ixf_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: TILE_SCAN_CHAINS]),
    .operand_a     (tile_operand_a[0]),
    .operand_b     (tile_operand_b[0]),
    .operand_c     (tile_operand_c[0]),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row[0 +: 3]),
    .result        (tile_result[0 +: WORD_BITS]),
    .chain_in      (tile_chain_in[0]),
    .chain_out     (tile_chain_out[0]),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data[0 +: CONFIG_WORD_BITS])
  );

  ixf_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .operand_a     (tile_operand_a[1]),
    .operand_b     (tile_operand_b[1]),
    .operand_c     (tile_operand_c[1]),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row[3 +: 3]),
    .result        (tile_result[WORD_BITS +: WORD_BITS]),
    .chain_in      (tile_chain_in[1]),
    .chain_out     (tile_chain_out[1]),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data[CONFIG_WORD_BITS +: CONFIG_WORD_BITS])
  );

  ixf_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .operand_a     (tile_operand_a[2]),
    .operand_b     (tile_operand_b[2]),
    .operand_c     (tile_operand_c[2]),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row[6 +: 3]),
    .result        (tile_result[2*WORD_BITS +: WORD_BITS]),
    .chain_in      (tile_chain_in[2]),
    .chain_out     (tile_chain_out[2]),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data[2*CONFIG_WORD_BITS +: CONFIG_WORD_BITS])
  );

  ixf_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .operand_a     (tile_operand_a[3]),
    .operand_b     (tile_operand_b[3]),
    .operand_c     (tile_operand_c[3]),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row[9 +: 3]),
    .result        (tile_result[3*WORD_BITS +: WORD_BITS]),
    .chain_in      (tile_chain_in[3]),
    .chain_out     (tile_chain_out[3]),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data[3*CONFIG_WORD_BITS +: CONFIG_WORD_BITS])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // writeback
  ixf_writeback u_writeback (
    .clk         (clk),
    .tile_result (tile_result),
    .source_load (source_load),
    .source_next (source_next),
    .capture     (writeback_capture),
    .result      (writeback_result)
  );

  // context loader and memories
  logic                          ctx_req;
  logic                          ctx_write;
  logic [12:2]                   ctx_addr;
  logic [31:0]                   ctx_wdata;
  logic [3:0]                    ctx_wstrb;
  logic                          ctx_ack;
  logic [31:0]                   ctx_rdata;
  logic [7:0]                    sram_csb;
  logic                          sram_web;
  logic [3:0]                    sram_wmask;
  logic [7:0]                    sram_addr;
  logic [31:0]                   sram_din;
  logic [8*32-1:0]               sram_dout;

  ixf_ctx_loader u_ctx_loader (
    .clk            (clk),
    .rst_n          (rst_clocked_n),
    .scan_en        (scan_en),
    .load_start     (load_start),
    .load_context   (load_context),
    .loading        (loading),
    .loaded_context (loaded_context),
    .loaded_valid   (loaded_valid),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .config_data    (config_data),
    .class_desc     (class_desc),
    .sram_csb       (sram_csb),
    .sram_web       (sram_web),
    .sram_wmask     (sram_wmask),
    .sram_addr      (sram_addr),
    .sram_din       (sram_din),
    .sram_dout      (sram_dout),
    .ctx_req        (ctx_req),
    .ctx_write      (ctx_write),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_wstrb      (ctx_wstrb),
    .ctx_ack        (ctx_ack),
    .ctx_rdata      (ctx_rdata)
  );

  ixf_sram u_ctx_sram0 (
    .clk   (clk),
    .csb   (sram_csb[0]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[0 +: 32])
  );

  ixf_sram u_ctx_sram1 (
    .clk   (clk),
    .csb   (sram_csb[1]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[32 +: 32])
  );

  ixf_sram u_ctx_sram2 (
    .clk   (clk),
    .csb   (sram_csb[2]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[64 +: 32])
  );

  ixf_sram u_ctx_sram3 (
    .clk   (clk),
    .csb   (sram_csb[3]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[96 +: 32])
  );

  ixf_sram u_ctx_sram4 (
    .clk   (clk),
    .csb   (sram_csb[4]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[128 +: 32])
  );

  ixf_sram u_ctx_sram5 (
    .clk   (clk),
    .csb   (sram_csb[5]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[160 +: 32])
  );

  ixf_sram u_ctx_sram6 (
    .clk   (clk),
    .csb   (sram_csb[6]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[192 +: 32])
  );

  ixf_sram u_ctx_sram7 (
    .clk   (clk),
    .csb   (sram_csb[7]),
    .web   (sram_web),
    .wmask (sram_wmask),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout[224 +: 32])
  );

  // AXI4-Lite slave and sensor
  logic                          sensor_enable;
  logic                          sensor_select;
  logic                          sensor_start;
  logic [SENSOR_CODE_BITS-1:0]   sensor_code;
  logic                          sensor_done;

  ixf_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_sync_n),
    .axi_rst_clocked_n (axi_rst_clocked_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .sensor_alarm    (sensor_alarm),
    .ctx_req         (ctx_req),
    .ctx_write       (ctx_write),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_wstrb       (ctx_wstrb),
    .ctx_ack         (ctx_ack),
    .ctx_rdata       (ctx_rdata),
    .fabric_in_reset (fabric_in_reset),
    .loaded_context  (loaded_context),
    .loaded_valid    (loaded_valid),
    .loading         (loading),
    .sensor_enable   (sensor_enable),
    .sensor_select   (sensor_select),
    .sensor_start    (sensor_start),
    .sensor_code     (sensor_code),
    .sensor_done     (sensor_done)
  );

  thermal_sensor u_sensor (
    .clk    (axi_clk),
    .enable (sensor_enable),
    .select (sensor_select),
    .start  (sensor_start),
    .code   (sensor_code),
    .done   (sensor_done)
  );

endmodule
