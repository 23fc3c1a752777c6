// Tile configuration registers, written one 64-bit image word at a time
module ixf_tile_config
  import ixf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        config_valid,
  input  logic [3:0]                  config_word,
  input  logic [CONFIG_WORD_BITS-1:0] config_data,
  output logic [TILE_CONFIG_BITS-1:0] config_bits
);

  // Image words from IMAGE_CLASS up hold the class descriptors, which the top keeps
  localparam int STORED_WORDS = (TILE_CONFIG_BITS + CONFIG_WORD_BITS - 1) / CONFIG_WORD_BITS;

  // bus capture
  logic                        write_valid;
  logic [3:0]                  write_word;
  logic [CONFIG_WORD_BITS-1:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_valid <= 1'b0;
    else write_valid <= config_valid;
  end

  always_ff @(posedge clk) begin
    write_word <= config_word;
    write_data <= config_data;
  end

  // one clock gate per image word
  for (genvar w = 0; w < STORED_WORDS; w++) begin : g_word
    localparam int BASE = w * CONFIG_WORD_BITS;
    localparam int WIDTH = (TILE_CONFIG_BITS - BASE < CONFIG_WORD_BITS) ? TILE_CONFIG_BITS - BASE : CONFIG_WORD_BITS;

    logic             word_clock;
    logic [WIDTH-1:0] word_q;

    ixf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_word == 4'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) word_q <= '0;
      else word_q <= write_data[WIDTH-1:0];
    end

    assign config_bits[BASE +: WIDTH] = word_q;
  end

endmodule
