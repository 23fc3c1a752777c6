// Behavioral context loader for the core unit test, with the loader's timing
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

  import core_test_pkg::*;

  logic [4:0] step;
  logic [3:0] target;
  int         count_starts;

  assign sram_csb = '1;
  assign sram_web = 1'b1;
  assign sram_wmask = '0;
  assign sram_addr = '0;
  assign sram_din = '0;
  assign ctx_ack = 1'b0;
  assign ctx_rdata = '0;

  // Decided in cycle c: loading from edge c+1, word w on the configuration
  // bus in cycle c+3+w, class registers at edge c+18, loaded at edge c+20.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      loaded_valid <= 1'b0;
      loaded_context <= '0;
      step <= '0;
      target <= '0;
      config_valid <= 1'b0;
      config_word <= '0;
      config_data <= '0;
      class_desc <= '0;
    end else begin
      config_valid <= 1'b0;
      if (load_start && !loading) begin
        loading <= 1'b1;
        loaded_valid <= 1'b0;
        target <= load_context;
        step <= 5'd1;
      end else if (loading) begin
        step <= step + 1'b1;
        if (step + 1 >= 3 && step + 1 <= 18) begin
          config_valid <= 1'b1;
          config_word <= 4'(step + 1 - 3);
          for (int t = 0; t < TILES; t++) begin
            config_data[CONFIG_WORD_BITS*t +: CONFIG_WORD_BITS] <= tile_image(target, t) >> (CONFIG_WORD_BITS * (step + 1 - 3));
          end
        end
        if (step + 1 == 18) begin
          for (int k = 0; k < 4; k++) begin
            class_desc[CLASS_BITS*k +: CLASS_BITS] <= class_descriptor(target, k);
          end
        end
        if (step + 1 == 20) begin
          loading <= 1'b0;
          loaded_valid <= 1'b1;
          loaded_context <= target;
        end
      end
    end
  end

endmodule
