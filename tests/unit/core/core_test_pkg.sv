// Test contexts for the core unit test, read by the models and the checker
package core_test_pkg;
  import ixf_pkg::*;

  // The model tile reads image bit 0 as chained and bits 4:1 as a nibble
  // constant that row 0 adds. Context 1 chains tile 1 behind tile 0.
  function automatic logic [3:0] tile_constant(int context_number, int tile);
    return 4'((context_number + 3 * tile + 1) % 16);
  endfunction

  function automatic logic tile_chained(int context_number, int tile);
    return context_number == 1 && tile == 1;
  endfunction

  function automatic int class_latency(int context_number, int class_number);
    int table_plain[4] = '{4, 4, 5, ROWS + 3};
    int table_chained[4] = '{ROWS + 5, 4, 5, ROWS + 6};
    return context_number == 1 ? table_chained[class_number] : table_plain[class_number];
  endfunction

  function automatic int class_source(int context_number, int class_number, int nibble);
    if (context_number == 1) begin
      case (class_number)
        0: return 1;
        1: return 0;
        2: return (nibble % 3 == 0) ? 0 : (nibble % 3 == 1) ? 2 : 3;
        default: return 1;
      endcase
    end
    case (class_number)
      0: return nibble / 8;
      1: return nibble % 4;
      2: return (nibble / 8 + 1) % 4;
      default: return 3 - nibble % 4;
    endcase
  endfunction

  // depth of row r is 4 + r in a plain tile and ROWS + 5 + r in the chained one
  function automatic int class_row(int context_number, int class_number, int tile);
    int latency = class_latency(context_number, class_number);
    if (tile_chained(context_number, tile)) begin
      return latency - ROWS - 5;
    end
    return latency - 4;
  endfunction

  function automatic logic [CLASS_BITS-1:0] class_descriptor(int context_number, int class_number);
    logic [CLASS_BITS-1:0] descriptor = '0;
    descriptor[CLASS_LATENCY +: LATENCY_BITS] = LATENCY_BITS'(class_latency(context_number, class_number));
    // tiles that supply no nibble get a row that exists
    for (int u = 0; u < TILES; u++) begin
      int row = class_row(context_number, class_number, u);
      descriptor[CLASS_RESULT_ROW + 3*u +: 3] = (row < 0 || row >= ROWS) ? 3'd0 : 3'(row);
    end
    for (int g = 0; g < NIBBLES; g++) begin
      descriptor[CLASS_SOURCE + 2*g +: 2] = 2'(class_source(context_number, class_number, g));
    end
    return descriptor;
  endfunction

  function automatic logic [IMAGE_BITS-1:0] tile_image(int context_number, int tile);
    logic [IMAGE_BITS-1:0] image = '0;
    image[0] = tile_chained(context_number, tile);
    image[4:1] = tile_constant(context_number, tile);
    image[IMAGE_CLASS +: CLASS_BITS] = class_descriptor(context_number, tile);
    return image;
  endfunction

  // row 0 of a plain tile, nibble by nibble
  function automatic logic [3:0] row0_nibble(logic [1:0] variant, logic [3:0] a, logic [3:0] b, logic [3:0] c);
    case (variant)
      2'd0: return a ^ b ^ c;
      2'd1: return a;
      2'd2: return b;
      default: return c;
    endcase
  endfunction

  function automatic logic [WORD_BITS-1:0] expected_result(int context_number, int class_number, logic [1:0] variant,
                                                           logic [WORD_BITS-1:0] a, logic [WORD_BITS-1:0] b,
                                                           logic [WORD_BITS-1:0] c);
    logic [WORD_BITS-1:0] result;
    for (int g = 0; g < NIBBLES; g++) begin
      int u = class_source(context_number, class_number, g);
      int row = class_row(context_number, class_number, u);
      logic [3:0] value = row0_nibble(variant, a[4*g +: 4], b[4*g +: 4], c[4*g +: 4]);
      if (tile_chained(context_number, u)) begin
        value = value + tile_constant(context_number, 0) + 4'(ROWS - 1) + tile_constant(context_number, u) + 4'(row);
      end else begin
        value = value + tile_constant(context_number, u) + 4'(row);
      end
      result[4*g +: 4] = value;
    end
    return result;
  endfunction

endpackage
