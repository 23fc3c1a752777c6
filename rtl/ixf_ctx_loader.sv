// Context loader and the fabric side of AXI context accesses
//
// A load reads word {context, w} of all eight SRAMs for w = 0 to 15 on
// consecutive cycles, registers the read data and hands each 256-bit word to
// the tiles' configuration bus, copying the class descriptors out of image
// words 14 and 15 as they pass. Between loads the SRAMs' port 0 serves one
// AXI context access per four-phase request. A load decided in cycle c
// presents word w at edge c+1+w, registers its data at edge c+3+w, and shows
// the context as loaded in cycle c+20.
module ixf_ctx_loader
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
  output logic [3:0]                        config_word,
  output logic [TILES*CONFIG_WORD_BITS-1:0] config_data,
  output logic [TILES*CLASS_BITS-1:0]       class_desc,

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

  localparam int LOAD_CYCLES = CONFIG_WORDS + 3;
  localparam int CLASS_LOW_BITS = CONFIG_WORD_BITS - (IMAGE_CLASS % CONFIG_WORD_BITS);
  localparam int CLASS_HIGH_BITS = CLASS_BITS - CLASS_LOW_BITS;
  localparam int CLASS_LOW_WORD = IMAGE_CLASS / CONFIG_WORD_BITS;

  logic       load_begin;
  logic [4:0] step;
  logic       access_busy;
  logic       access_begin;
  logic [2:0] access_sram;
  logic       access_stale;

  // A load is taken only when none runs, and an AXI access only when no
  // load runs or begins in the same cycle.
  assign load_begin = load_start && !loading;
  assign access_begin = ctx_req && !access_busy && !loading && !load_start;

  // load sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      step <= '0;
      loaded_context <= '0;
      loaded_valid <= 1'b0;
    end else if (load_begin) begin
      loading <= 1'b1;
      step <= '0;
      loaded_context <= load_context;
      loaded_valid <= 1'b0;
    end else if (loading) begin
      step <= step + 1'b1;
      if (step == 5'(LOAD_CYCLES - 1)) begin
        loading <= 1'b0;
        loaded_valid <= 1'b1;
      end
    end else if (access_stale) begin
      loaded_valid <= 1'b0;
    end
  end

  // SRAM input flops, reset synchronously so the pins change only at edges
  assign access_sram = ctx_addr[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_csb <= '1;
      sram_web <= 1'b1;
      sram_wmask <= '0;
      sram_addr <= '0;
      sram_din <= '0;
    end else if (load_begin) begin
      sram_csb <= '0;
      sram_web <= 1'b1;
      sram_addr <= {load_context, 4'd0};
    end else if (loading && step < 5'(CONFIG_WORDS - 1)) begin
      sram_csb <= '0;
      sram_web <= 1'b1;
      sram_addr <= {loaded_context, step[3:0] + 4'd1};
    end else if (access_begin) begin
      sram_csb <= ~(8'd1 << access_sram);
      sram_web <= !ctx_write;
      sram_wmask <= ctx_wstrb;
      sram_addr <= ctx_addr[12:5];
      sram_din <= ctx_wdata;
    end else begin
      sram_csb <= '1;
      sram_web <= 1'b1;
    end
  end

  // Access pipeline. Stage 0 is the cycle in which the SRAM input flops
  // hold the access, stage 1 the SRAM's read cycle, stage 2 the cycle in
  // which the read data register holds the word.
  logic       stage0_load;
  logic       stage0_read;
  logic       stage0_write;
  logic [2:0] stage0_sram;
  logic       stage1_load;
  logic       stage1_read;
  logic [2:0] stage1_sram;
  logic [3:0] stage1_word;
  logic       stage2_access_read;
  logic [2:0] stage2_sram;

  assign stage0_read = sram_csb != '1 && sram_web;
  assign stage0_write = sram_csb != '1 && !sram_web;
  assign access_stale = stage0_write && sram_addr[7:4] == loaded_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_load <= 1'b0;
      stage0_sram <= '0;
      stage1_load <= 1'b0;
      stage1_read <= 1'b0;
      stage1_sram <= '0;
      stage1_word <= '0;
      stage2_access_read <= 1'b0;
      stage2_sram <= '0;
      config_valid <= 1'b0;
      config_word <= '0;
    end else begin
      stage0_load <= load_begin || (loading && step < 5'(CONFIG_WORDS - 1));
      if (access_begin) stage0_sram <= access_sram;
      stage1_load <= stage0_load;
      stage1_read <= stage0_read;
      stage1_sram <= stage0_sram;
      stage1_word <= sram_addr[3:0];
      stage2_access_read <= stage1_read && !stage1_load;
      stage2_sram <= stage1_sram;
      config_valid <= stage1_load;
      config_word <= stage1_word;
    end
  end

  // read data register, which the tiles' configuration bus takes directly
  logic read_data_clk;
  logic [8*32-1:0] read_data;

  ixf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (stage1_read),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= sram_dout;
  end

  assign config_data = read_data;

  // class descriptors: image bits 942 to 1023 of tile t give class t
  logic class_low_clk;
  logic class_high_clk;
  logic class_low_enable;
  logic class_high_enable;

  assign class_low_enable = config_valid && config_word == 4'(CLASS_LOW_WORD);
  assign class_high_enable = config_valid && config_word == 4'(CLASS_LOW_WORD + 1);

  ixf_clock_gate u_class_low_gate (
    .clk         (clk),
    .enable      (class_low_enable),
    .test_enable (scan_en),
    .gated_clk   (class_low_clk)
  );

  ixf_clock_gate u_class_high_gate (
    .clk         (clk),
    .enable      (class_high_enable),
    .test_enable (scan_en),
    .gated_clk   (class_high_clk)
  );

  logic [CLASS_LOW_BITS-1:0]  class_low [TILES];
  logic [CLASS_HIGH_BITS-1:0] class_high [TILES];

  always_ff @(posedge class_low_clk) begin
    for (int t = 0; t < TILES; t++) begin
      class_low[t] <= read_data[CONFIG_WORD_BITS*t + CONFIG_WORD_BITS - CLASS_LOW_BITS +: CLASS_LOW_BITS];
    end
  end

  always_ff @(posedge class_high_clk) begin
    for (int t = 0; t < TILES; t++) begin
      class_high[t] <= read_data[CONFIG_WORD_BITS*t +: CLASS_HIGH_BITS];
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      class_desc[CLASS_BITS*t +: CLASS_BITS] = {class_high[t], class_low[t]};
    end
  end

  // Acknowledge. A write is acknowledged at the edge at which the SRAM
  // registers it, a read one cycle after its data are registered. An access
  // whose request was dropped meanwhile (AXI reset) ends without one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      ctx_ack <= 1'b0;
      ctx_rdata <= '0;
    end else if (access_begin) begin
      access_busy <= 1'b1;
    end else if (ctx_ack) begin
      if (!ctx_req) begin
        ctx_ack <= 1'b0;
        access_busy <= 1'b0;
      end
    end else if (access_busy && (stage0_write || stage2_access_read)) begin
      ctx_ack <= ctx_req;
      access_busy <= ctx_req;
      if (stage2_access_read) ctx_rdata <= read_data[32*stage2_sram +: 32];
    end
  end

endmodule
