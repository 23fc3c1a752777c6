// Behavioral model of the kit's 256x32 SRAM, written from its pin list
//
// Both ports register their inputs at the rising edge of their clock and
// act at the falling edge: a write stores the bytes that wmask0 selects, a
// read drives the word on its dout. A read drives X on dout from just after
// the rising edge that registers it until that falling edge, so a sampler
// that is half a cycle early sees X. Otherwise dout holds the last word read,
// through writes and deselected cycles.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;

  // port 0: inputs at the rising edge, the access at the falling edge
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      if (csb0 !== 1'b1 && web0 !== 1'b0) dout0 <= 'x;
    end else if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b] === 1'b1) memory[addr0_reg][8*b +: 8] <= din0_reg[8*b +: 8];
        else if (wmask0_reg[b] !== 1'b0) memory[addr0_reg][8*b +: 8] <= 'x;
      end
    end else if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      dout0 <= memory[addr0_reg];
    end else if (csb0_reg !== 1'b1) begin
      // A select or write enable that is unknown may have written the word.
      if (web0_reg !== 1'b1) memory[addr0_reg] <= 'x;
      dout0 <= 'x;
    end
  end

  // port 1, read only
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      if (csb1 !== 1'b1) dout1 <= 'x;
    end else if (csb1_reg === 1'b0) begin
      dout1 <= memory[addr1_reg];
    end else if (csb1_reg !== 1'b1) begin
      dout1 <= 'x;
    end
  end

endmodule
