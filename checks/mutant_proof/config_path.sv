// The context loader with the four tiles' configuration registers
//
// The loader's config_word is read only by its own class enables and by
// ixf_tile_config in each tile, so config_word itself is left out of the
// ports here and every reader of it sits inside this module. The other
// loader outputs and every tile's configuration bits are compared.
module config_path
  import ixf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              load_start,
  input  logic [3:0]                        load_context,
  output logic                              loading,
  output logic [3:0]                        loaded_context,
  output logic                              loaded_valid,

  output logic                              config_valid,
  output logic [TILES*CONFIG_WORD_BITS-1:0] config_data,
  output logic [TILES*CLASS_BITS-1:0]       class_desc,
  output logic [TILES*TILE_CONFIG_BITS-1:0] config_bits,

  output logic [7:0]                        sram_csb,
  output logic                              sram_web,
  output logic [3:0]                        sram_wmask,
  output logic [7:0]                        sram_addr,
  output logic [31:0]                       sram_din,
  input  logic [8*32-1:0]                   sram_dout,

  input  logic                              ctx_req,
  input  logic                              ctx_write,
  input  logic [12:2]                       ctx_addr,
  input  logic [31:0]                       ctx_wdata,
  input  logic [3:0]                        ctx_wstrb,
  output logic                              ctx_ack,
  output logic [31:0]                       ctx_rdata
);

  logic [3:0] config_word;

  ixf_ctx_loader u_ctx_loader (
    .clk            (clk),
    .rst_n          (rst_n),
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

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    ixf_tile_config u_config (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .config_valid (config_valid),
      .config_word  (config_word),
      .config_data  (config_data[CONFIG_WORD_BITS*t +: CONFIG_WORD_BITS]),
      .config_bits  (config_bits[TILE_CONFIG_BITS*t +: TILE_CONFIG_BITS])
    );
  end

endmodule
