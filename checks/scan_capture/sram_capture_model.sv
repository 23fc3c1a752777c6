// Context SRAM for the capture runs: both read ports hold a word of the pattern
module sky130_sram_1kbyte_1rw1r_32x256_8 (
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

  // The instance number comes from the name (u_ctx_sram0 to u_ctx_sram7),
  // which the RTL and the netlist share, so that a swapped data bus shows.
  int index = -1;

  initial begin
    string path;

    path = $sformatf("%m");
    for (int position = 0; position + 11 <= path.len(); position++) begin
      if (path.substr(position, position + 9) == "u_ctx_sram" && path[position + 10] inside {["0":"7"]}) begin
        index = path[position + 10] - "0";
      end
    end
    if (index < 0) $fatal(1, "SRAM model: no SRAM number in %s", path);
  end

  logic [255:0] port0_value;
  logic [255:0] port1_value;

  assign port0_value = scan_capture_pkg::draw(scan_capture_pkg::pattern, scan_capture_pkg::SRAM_FIELD + 2 * index);
  assign port1_value = scan_capture_pkg::draw(scan_capture_pkg::pattern, scan_capture_pkg::SRAM_FIELD + 2 * index + 1);
  assign dout0 = port0_value[31:0];
  assign dout1 = port1_value[31:0];

endmodule
