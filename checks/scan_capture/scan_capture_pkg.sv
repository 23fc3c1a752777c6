// Values that the capture benches drive, the same in the RTL and netlist runs
package scan_capture_pkg;

  // pattern whose inputs and macro outputs are driven now
  int pattern = 0;

  // 256 bits drawn from (pattern, field) by xorshift, so that both benches
  // get exactly the same values without sharing a file
  function automatic logic [255:0] draw(int pattern_number, int field);
    logic [31:0] state;
    logic [255:0] value;

    state = 32'h2545_f491 ^ (32'(pattern_number + 1) * 32'h9e37_79b9) ^ (32'(field + 1) * 32'h85eb_ca6b);
    for (int word = 0; word < 8; word++) begin
      for (int round = 0; round < 3; round++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
      end
      value[32*word +: 32] = state;
    end
    return value;
  endfunction

  // fields of the macro models
  localparam int SRAM_FIELD = 1000;
  localparam int SENSOR_FIELD = 2000;

endpackage
