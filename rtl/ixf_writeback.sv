// Writeback register: each result nibble from the tile that the class names
module ixf_writeback
  import ixf_pkg::*;
(
  input  logic                       clk,

  input  logic [TILES*WORD_BITS-1:0] tile_result,
  input  logic                       source_load,
  input  logic [2*NIBBLES-1:0]       source_next,
  input  logic                       capture,
  output logic [WORD_BITS-1:0]       result
);

  logic [2*NIBBLES-1:0] source;
  logic [WORD_BITS-1:0] selected;

  always_ff @(posedge clk) begin
    if (source_load) begin
      source <= source_next;
    end
  end

  // Tile t holds core nibble g at its local nibble (g - 8t) mod 32, so each
  // candidate is taken back out of the tile's lane rotation here.
  for (genvar g = 0; g < NIBBLES; g++) begin : gen_nibble
    logic [3:0] candidate [TILES];

    for (genvar t = 0; t < TILES; t++) begin : gen_tile
      localparam int LOCAL = (g - 8 * t + NIBBLES) % NIBBLES;
      assign candidate[t] = tile_result[WORD_BITS*t + 4*LOCAL +: 4];
    end

    assign selected[4*g +: 4] = candidate[source[2*g +: 2]];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      result <= selected;
    end
  end

endmodule
