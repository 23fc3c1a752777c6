// Register file: 16 x 128 bits, four read ports and two write ports
module ixf_regfile
  import ixf_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [TILES-1:0][3:0] read_addr_a,
  input  logic [TILES-1:0][3:0] read_addr_b,
  input  logic [TILES-1:0][3:0] read_addr_c,
  input  logic [3:0]           store_addr,
  output logic [WORD_BITS-1:0] read_data_a,
  output logic [WORD_BITS-1:0] read_data_b,
  output logic [WORD_BITS-1:0] read_data_c,
  output logic [WORD_BITS-1:0] store_data,

  input  logic                 fabric_write,
  input  logic [3:0]           fabric_write_addr,
  input  logic [WORD_BITS-1:0] fabric_write_data,
  input  logic                 load_write,
  input  logic [3:0]           load_write_addr,
  input  logic [WORD_BITS-1:0] load_write_data
);

  logic [WORD_BITS-1:0] registers [REGS];

  // The interlocks never let both ports write one register at one edge,
  // so the data mux follows the fabric port alone. Its select then comes
  // from the schedule's flops and not from the late load decision.
  for (genvar r = 0; r < REGS; r++) begin : gen_register
    logic                 fabric_hit;
    logic                 load_hit;
    logic                 gated_clk;
    logic [WORD_BITS-1:0] value;

    assign fabric_hit = fabric_write && fabric_write_addr == 4'(r);
    assign load_hit = load_write && load_write_addr == 4'(r);

    ixf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fabric_hit || load_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= fabric_hit ? fabric_write_data : load_write_data;
    end

    assign registers[r] = value;
  end

  // Operand read ports, each lane of 32 bits with its own copy of the
  // addresses
  localparam int LANE_BITS = WORD_BITS / TILES;

  for (genvar lane = 0; lane < TILES; lane++) begin : gen_read_lane
    assign read_data_a[LANE_BITS*lane +: LANE_BITS] = registers[read_addr_a[lane]][LANE_BITS*lane +: LANE_BITS];
    assign read_data_b[LANE_BITS*lane +: LANE_BITS] = registers[read_addr_b[lane]][LANE_BITS*lane +: LANE_BITS];
    assign read_data_c[LANE_BITS*lane +: LANE_BITS] = registers[read_addr_c[lane]][LANE_BITS*lane +: LANE_BITS];
  end

  // store port
  assign store_data = registers[store_addr];

endmodule
