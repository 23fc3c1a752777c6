// The issue unit with every reader of its result slot: the tiles' result
// row registers and result muxes, and the writeback register
//
// Each tile stands here as its result_row_q register and its result mux, with
// the row registers as inputs, because nothing else in a tile reads
// result_row. The issue unit's result_row and source_next reach only these
// readers, so they are left out of the ports.
module retire_path
  import ixf_pkg::*;
#(
  // A dispatch of latency 3 enters slot 2 directly, and the writeback then
  // takes the row that slot 3 named a cycle before. The context rule
  // (latency at least 4) excludes it, so a latency of 3 is read as 4.
  // Latencies 0 to 2, which the rule excludes too, are left in.
  parameter bit CONTEXT_RULE = 1'b1
)
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          core_issue_valid,
  output logic                          core_issue_ready,
  input  logic [7:0]                    core_issue_opcode,
  input  logic [3:0]                    core_issue_rs1,
  input  logic [3:0]                    core_issue_rs2,
  input  logic [3:0]                    core_issue_rs3,
  input  logic [3:0]                    core_issue_rd,
  input  logic                          core_load_valid,
  output logic                          core_load_ready,
  input  logic [3:0]                    core_load_rd,
  input  logic [WORD_BITS-1:0]          core_load_data,
  input  logic                          core_store_valid,
  output logic                          core_store_ready,
  input  logic [3:0]                    core_store_rs,
  output logic                          core_store_data_valid,
  output logic [WORD_BITS-1:0]          core_store_data,
  output logic                          core_done_valid,
  output logic [3:0]                    core_done_rd,

  output logic [TILES-1:0][3:0]         read_addr_a,
  output logic [TILES-1:0][3:0]         read_addr_b,
  output logic [TILES-1:0][3:0]         read_addr_c,
  output logic [3:0]                    store_addr,
  input  logic [WORD_BITS-1:0]          store_read_data,
  output logic                          load_write,
  output logic [3:0]                    load_write_addr,
  output logic [WORD_BITS-1:0]          load_write_data,
  output logic                          fabric_write,
  output logic [3:0]                    fabric_write_addr,

  output logic                          issue_valid,
  output logic [1:0]                    issue_variant,
  input  logic [TILES*ROWS*WORD_BITS-1:0] row_word,
  output logic [WORD_BITS-1:0]          writeback_result,

  output logic                          load_start,
  output logic [3:0]                    load_context,
  input  logic                          loading,
  input  logic [3:0]                    loaded_context,
  input  logic                          loaded_valid,
  input  logic [4*CLASS_BITS-1:0]       class_desc
);

  // class descriptors as the loader would give them
  logic [4*CLASS_BITS-1:0] legal_desc;

  always_comb begin
    legal_desc = class_desc;
    for (int c = 0; c < 4; c++) begin
      if (CONTEXT_RULE && class_desc[CLASS_BITS*c+CLASS_LATENCY +: LATENCY_BITS] == LATENCY_BITS'(3)) begin
        legal_desc[CLASS_BITS*c+CLASS_LATENCY +: LATENCY_BITS] = LATENCY_BITS'(4);
      end
    end
  end

  logic [TILES*3-1:0]         result_row;
  logic                       source_load;
  logic [2*NIBBLES-1:0]       source_next;
  logic                       writeback_capture;
  logic [TILES*WORD_BITS-1:0] tile_result;

  ixf_issue u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_clocked_n         (rst_n),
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
    .class_desc            (legal_desc)
  );

  // each tile's result register and mux, as in ixf_tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [2:0]                     result_row_q;
    logic [ROWS-1:0][WORD_BITS-1:0] rows;

    assign rows = row_word[ROWS*WORD_BITS*t +: ROWS*WORD_BITS];

    always_ff @(posedge clk) begin
      result_row_q <= result_row[3*t +: 3];
    end

    always_comb begin
      tile_result[WORD_BITS*t +: WORD_BITS] = rows[0];
      for (int r = 1; r < ROWS; r++) begin
        if (result_row_q == 3'(r)) tile_result[WORD_BITS*t +: WORD_BITS] = rows[r];
      end
    end
  end

  ixf_writeback u_writeback (
    .clk         (clk),
    .tile_result (tile_result),
    .source_load (source_load),
    .source_next (source_next),
    .capture     (writeback_capture),
    .result      (writeback_result)
  );

endmodule

// the same without the context rule and with every class at latency 3,
// which the rule would read as 4, so that each dispatch enters slot 2
// directly. With only the rule dropped and the latencies left free, the
// difference takes over a hundred cycles and a latency-3 class at the right
// one, and eqcheck's search ended undecided in about half of its runs.
module retire_path_latency_3
  import ixf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_issue_valid,
  output logic                          core_issue_ready,
  input  logic [7:0]                    core_issue_opcode,
  input  logic [3:0]                    core_issue_rs1,
  input  logic [3:0]                    core_issue_rs2,
  input  logic [3:0]                    core_issue_rs3,
  input  logic [3:0]                    core_issue_rd,
  input  logic                          core_load_valid,
  output logic                          core_load_ready,
  input  logic [3:0]                    core_load_rd,
  input  logic [WORD_BITS-1:0]          core_load_data,
  input  logic                          core_store_valid,
  output logic                          core_store_ready,
  input  logic [3:0]                    core_store_rs,
  output logic                          core_store_data_valid,
  output logic [WORD_BITS-1:0]          core_store_data,
  output logic                          core_done_valid,
  output logic [3:0]                    core_done_rd,
  output logic [TILES-1:0][3:0]         read_addr_a,
  output logic [TILES-1:0][3:0]         read_addr_b,
  output logic [TILES-1:0][3:0]         read_addr_c,
  output logic [3:0]                    store_addr,
  input  logic [WORD_BITS-1:0]          store_read_data,
  output logic                          load_write,
  output logic [3:0]                    load_write_addr,
  output logic [WORD_BITS-1:0]          load_write_data,
  output logic                          fabric_write,
  output logic [3:0]                    fabric_write_addr,
  output logic                          issue_valid,
  output logic [1:0]                    issue_variant,
  input  logic [TILES*ROWS*WORD_BITS-1:0] row_word,
  output logic [WORD_BITS-1:0]          writeback_result,
  output logic                          load_start,
  output logic [3:0]                    load_context,
  input  logic                          loading,
  input  logic [3:0]                    loaded_context,
  input  logic                          loaded_valid,
  input  logic [4*CLASS_BITS-1:0]       class_desc
);

  logic [4*CLASS_BITS-1:0] desc;

  always_comb begin
    desc = class_desc;
    for (int c = 0; c < 4; c++) begin
      desc[CLASS_BITS*c+CLASS_LATENCY +: LATENCY_BITS] = LATENCY_BITS'(3);
    end
  end

  retire_path #(.CONTEXT_RULE(1'b0)) u_path (.class_desc(desc), .*);

endmodule
