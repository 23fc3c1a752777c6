// Scan capture on the netlist: load every chain, one capture edge, unload
// and compare with the response that the RTL gave for the same state
`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_capture_dut.svh"

  localparam int MAX_PATTERNS = 64;
  localparam int MAX_LENGTH = 1024;
  localparam int HALF_PERIOD_NS = 20;
  localparam int OUTPUT_SAMPLE_NS = 2;
  localparam int REPORTED = 5;

  int length [CHAINS];
  int longest;
  int patterns;
  string load_bits [MAX_PATTERNS][CHAINS];
  string unload_bits [MAX_PATTERNS][CHAINS];
  string output_bits [MAX_PATTERNS];
  string flop_name [CHAINS][MAX_LENGTH];
  logic observed [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  logic [OUTPUT_BITS-1:0] observed_outputs [MAX_PATTERNS];

  // The clocks rise together at the 40 ns shift period, and the capture
  // edge comes at the same period. Every sample and every new scan_in bit
  // falls on the falling edge.
  always #HALF_PERIOD_NS clk = ~clk;
`ifdef SCAN_CAPTURE_TOP
  always #HALF_PERIOD_NS axi_clk = ~axi_clk;
`endif

  function automatic int open_plusarg(string name);
    string path;
    int handle;

    if (!$value$plusargs({name, "=%s"}, path)) $fatal(1, "SCAN CAPTURE FAIL: no +%s=FILE", name);
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "SCAN CAPTURE FAIL: cannot read %s", path);
    return handle;
  endfunction

  task automatic read_files();
    int handle;
    int index;
    int chain;
    int chain_length;
    int inverted;
    int count;
    int pattern;
    int number;
    int position;
    int parity;
    string kind;
    string bits;
    string path;
    string rtl;
    int limit;

    // chains: "index length inverted"
    handle = open_plusarg("chains");
    count = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d %d\n", index, chain_length, inverted) == 3) begin
      if (index != count || count == CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "SCAN CAPTURE FAIL: bad chain line %0d", count + 1);
      end
      length[index] = chain_length;
      if (chain_length > longest) longest = chain_length;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) $fatal(1, "SCAN CAPTURE FAIL: %0d chains listed, the netlist has %0d", count, CHAINS);

    // flop names, for the report
    handle = open_plusarg("flops");
    void'($fgets(kind, handle));
    while ($fscanf(handle, "%d %d %d %d %s %s\n", number, chain, position, parity, path, rtl) == 6) begin
      flop_name[chain][position] = path;
    end
    $fclose(handle);

    // vectors: "load P C bits", "unload P C bits", "outputs P bits"
    handle = open_plusarg("vectors");
    patterns = 0;
    while ($fscanf(handle, "%s %d", kind, pattern) == 2) begin
      if (pattern < 0 || pattern >= MAX_PATTERNS) $fatal(1, "SCAN CAPTURE FAIL: pattern %0d out of range", pattern);
      if (kind == "outputs") begin
        void'($fscanf(handle, "%s\n", bits));
        if (bits.len() != OUTPUT_BITS) $fatal(1, "SCAN CAPTURE FAIL: outputs of pattern %0d", pattern);
        output_bits[pattern] = bits;
        if (pattern + 1 > patterns) patterns = pattern + 1;
      end else begin
        void'($fscanf(handle, "%d %s\n", chain, bits));
        if (chain < 0 || chain >= CHAINS || bits.len() != length[chain]) begin
          $fatal(1, "SCAN CAPTURE FAIL: %s line of pattern %0d chain %0d", kind, pattern, chain);
        end
        if (kind == "load") load_bits[pattern][chain] = bits;
        else if (kind == "unload") unload_bits[pattern][chain] = bits;
        else $fatal(1, "SCAN CAPTURE FAIL: line kind %s", kind);
      end
    end
    $fclose(handle);
    if (patterns == 0) $fatal(1, "SCAN CAPTURE FAIL: no pattern in the vectors");
    if ($value$plusargs("patterns=%d", limit) && limit > 0 && limit < patterns) patterns = limit;
    for (pattern = 0; pattern < patterns; pattern++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        if (load_bits[pattern][chain].len() == 0 || unload_bits[pattern][chain].len() == 0) begin
          $fatal(1, "SCAN CAPTURE FAIL: pattern %0d chain %0d has no vector", pattern, chain);
        end
      end
    end
  endtask

  // Chains shorter than the longest take filler bits first, so that every
  // chain holds its whole load after the same number of shifts.
  function automatic logic load_bit(int pattern, int chain, int cycle);
    int lead;

    lead = longest - length[chain];
    if (pattern >= patterns || cycle < lead) return 1'b0;
    return load_bits[pattern][chain][cycle - lead] == "1";
  endfunction

  task automatic judge(output int failed, output int compared);
    int wrong;
    int unknown;
    int reported;
    logic expected;
    logic value;

    failed = 0;
    compared = 0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        wrong = 0;
        unknown = 0;
        reported = 0;
        for (int cycle = 0; cycle < length[chain]; cycle++) begin
          value = observed[pattern][chain][cycle];
          expected = unload_bits[pattern][chain][cycle] == "1";
          compared++;
          if (value === expected) continue;
          if (value !== 1'b0 && value !== 1'b1) unknown++;
          else wrong++;
          if (reported < REPORTED) begin
            $display("  pattern %0d chain %0d: %s captured %b, expected %b", pattern, chain,
                     flop_name[chain][length[chain] - 1 - cycle], value, expected);
            reported++;
          end
        end
        if (wrong != 0 || unknown != 0) begin
          $display("FAIL pattern %0d chain %0d: %0d of %0d bits wrong and %0d unknown", pattern, chain,
                   wrong, length[chain], unknown);
          failed++;
        end
      end

      wrong = 0;
      for (int position = 0; position < OUTPUT_BITS; position++) begin
        expected = output_bits[pattern][position] == "1";
        if (observed_outputs[pattern][OUTPUT_BITS-1-position] !== expected) wrong++;
      end
      compared += OUTPUT_BITS;
      if (wrong != 0) begin
        $display("FAIL pattern %0d outputs: %0d of %0d bits differ before the capture edge", pattern, wrong,
                 OUTPUT_BITS);
        failed++;
      end
    end
  endtask

  initial begin
    int failed;
    int compared;

    read_files();

    @(negedge clk);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      scan_en = 1'b1;
      if (pattern < patterns) drive_inputs(pattern);

      // unload the last capture while the next load goes in
      for (int cycle = 0; cycle < longest; cycle++) begin
        if (cycle > 0) @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern > 0 && cycle < length[chain]) observed[pattern - 1][chain][cycle] = scan_out[chain];
          scan_in[chain] = load_bit(pattern, chain, cycle);
        end
      end
      if (pattern == patterns) break;

      // capture
      @(negedge clk);
      scan_en = 1'b0;
      #(HALF_PERIOD_NS - OUTPUT_SAMPLE_NS);
      observed_outputs[pattern] = outputs;
      @(posedge clk);
      @(negedge clk);
    end

    judge(failed, compared);
    if (failed != 0) begin
      $display("SCAN CAPTURE FAIL: %0d of %0d chain unloads and output samples differ, %0d patterns",
               failed, patterns * (CHAINS + 1), patterns);
      $fatal(1);
    end
    $display("SCAN CAPTURE PASS: %0d patterns, %0d chains, %0d bits compared", patterns, CHAINS, compared);
    $finish;
  end

endmodule
