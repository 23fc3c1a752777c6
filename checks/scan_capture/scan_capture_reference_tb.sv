// Expected capture from the RTL: each pattern's state is written into the
// registers that the netlist's flops map to, and one clock edge is taken
`timescale 1ns/1ps

module scan_capture_reference_tb;

  `include "scan_capture_dut.svh"
  `include "rtl_access.svh"

  localparam int MAX_PATTERNS = 64;

  string loads [MAX_PATTERNS];
  int patterns;

  task automatic read_loads();
    string path;
    string kind;
    string bits;
    int table_file;
    int pattern;

    if (!$value$plusargs("load=%s", path)) $fatal(1, "SCAN CAPTURE REFERENCE FAIL: no +load=FILE");
    table_file = $fopen(path, "r");
    if (table_file == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAIL: cannot read %s", path);
    patterns = 0;
    while ($fscanf(table_file, "%s %d %s\n", kind, pattern, bits) == 3) begin
      if (kind != "load" || pattern != patterns || bits.len() != FLOPS || patterns == MAX_PATTERNS) begin
        $fatal(1, "SCAN CAPTURE REFERENCE FAIL: bad line %0d of %s", patterns + 1, path);
      end
      loads[patterns] = bits;
      patterns++;
    end
    $fclose(table_file);
    if (patterns == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAIL: %s holds no pattern", path);
  endtask

  function automatic string state_text(logic state [FLOPS]);
    string text;

    text = {FLOPS{"x"}};
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (state[flop] === 1'b0) text[flop] = "0";
      else if (state[flop] === 1'b1) text[flop] = "1";
    end
    return text;
  endfunction

  function automatic string output_text();
    string text;

    text = {OUTPUT_BITS{"x"}};
    for (int position = 0; position < OUTPUT_BITS; position++) begin
      if (outputs[OUTPUT_BITS-1-position] === 1'b0) text[position] = "0";
      else if (outputs[OUTPUT_BITS-1-position] === 1'b1) text[position] = "1";
    end
    return text;
  endfunction

  initial begin
    string path;
    int result_file;
    int wrong;
    logic loaded [FLOPS];
    logic read_back [FLOPS];
    logic captured [FLOPS];

    read_loads();
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "SCAN CAPTURE REFERENCE FAIL: no +expected=FILE");
    result_file = $fopen(path, "w");
    if (result_file == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAIL: cannot write %s", path);

    // Reset first, so that a register that the netlist does not hold takes
    // the value that synthesis took as its constant.
    rst_n = 1'b0;
`ifdef SCAN_CAPTURE_TOP
    axi_rst_n = 1'b0;
`endif
    drive_inputs(0);
    #10;
    rst_n = 1'b1;
`ifdef SCAN_CAPTURE_TOP
    axi_rst_n = 1'b1;
`endif
    #10;

    for (int pattern = 0; pattern < patterns; pattern++) begin
      scan_en = 1'b1;
      drive_inputs(pattern);
      for (int flop = 0; flop < FLOPS; flop++) begin
        loaded[flop] = loads[pattern][flop] == "1";
      end
      deposit_state(loaded);
      #1;

      // every mapped bit must read back, or the map is wrong
      sample_state(read_back);
      wrong = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (read_back[flop] !== loaded[flop]) begin
          if (wrong < 5) $display("flop %0d reads back %b after %b was written", flop, read_back[flop], loaded[flop]);
          wrong++;
        end
      end
      if (wrong != 0) $fatal(1, "SCAN CAPTURE REFERENCE FAIL: %0d register bits do not read back", wrong);

      // capture: scan enable low, then one edge of both clocks
      scan_en = 1'b0;
      #9;
      $fdisplay(result_file, "outputs %0d %s", pattern, output_text());
      clk = 1'b1;
`ifdef SCAN_CAPTURE_TOP
      axi_clk = 1'b1;
`endif
      #10;
      sample_state(captured);
      $fdisplay(result_file, "state %0d %s", pattern, state_text(captured));
      clk = 1'b0;
`ifdef SCAN_CAPTURE_TOP
      axi_clk = 1'b0;
`endif
      #10;
    end

    $fclose(result_file);
    $display("SCAN CAPTURE REFERENCE DONE: %0d patterns of %0d flops", patterns, FLOPS);
    $finish;
  end

endmodule
