// Scan shift through every chain of the tile or the top netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 6;
`endif
  localparam int WALKING_BITS = 64;
  localparam int EXTRA_BITS = 128;
  localparam int MAX_CYCLES = 4096;
  localparam int LATENCY_SEARCH = 8;
  localparam int HALF_PERIOD_NS = 20;

  // shift mode as the tester holds it
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The clocks rise together at the 40 ns shift period. Every sample and
  // every new scan_in bit falls on the falling edge, half a period from
  // the capturing edge.
  always #HALF_PERIOD_NS clk = ~clk;

`ifdef SCAN_SHIFT_TOP
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b1;

  always #HALF_PERIOD_NS axi_clk = ~axi_clk;

  ixf_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_issue_valid(1'b0),
    .core_issue_opcode(8'h00),
    .core_issue_rs1(4'h0),
    .core_issue_rs2(4'h0),
    .core_issue_rs3(4'h0),
    .core_issue_rd(4'h0),
    .core_issue_ready(),
    .core_load_valid(1'b0),
    .core_load_rd(4'h0),
    .core_load_data(128'h0),
    .core_load_ready(),
    .core_store_valid(1'b0),
    .core_store_rs(4'h0),
    .core_store_ready(),
    .core_store_data_valid(),
    .core_store_data(),
    .core_done_valid(),
    .core_done_rd(),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(16'h0000),
    .s_axi_awready(),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wready(),
    .s_axi_bvalid(),
    .s_axi_bresp(),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(16'h0000),
    .s_axi_arready(),
    .s_axi_rvalid(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rready(1'b0),
    .sensor_alarm()
  );
`else
  ixf_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .operand_a(128'h0),
    .operand_b(128'h0),
    .operand_c(128'h0),
    .chain_in(133'h0),
    .chain_out(),
    .result(),
    .result_row(3'h0),
    .issue_valid(1'b0),
    .issue_variant(2'h0),
    .config_valid(1'b0),
    .config_word(4'h0),
    .config_data(64'h0)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;

  // The chain table comes from tracing the same netlist, one line
  // "index length inverted" per chain.
  task automatic read_chains();
    string path;
    int table_file;
    int index;
    int chain_length;
    int chain_inverted;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $fatal(1);
    end
    table_file = $fopen(path, "r");
    if (table_file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", path);
      $fatal(1);
    end
    count = 0;
    while ($fscanf(table_file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index != count || chain_length < 1 || chain_length > MAX_CYCLES / 4) begin
        $display("SCAN SHIFT FAIL: bad line %0d of %s", count + 1, path);
        $fatal(1);
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted != 0;
      count++;
    end
    $fclose(table_file);
    if (count != CHAINS) begin
      $display("SCAN SHIFT FAIL: %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
      $fatal(1);
    end
  endtask

  // Each stream is longer than twice its chain. The walking part has runs
  // of n zeros and n ones for n = 1, 2, 3 and so on, so that a shift by a
  // few bits shows. The rest is one xorshift sequence per chain, so that
  // two chains swapped also show.
  task automatic make_streams();
    int longest;
    int run;
    int position;
    bit [31:0] state;

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + EXTRA_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      run = 1;
      position = 0;
      for (int bit_index = 0; bit_index < WALKING_BITS; bit_index++) begin
        stream[chain][bit_index] = position >= run;
        position++;
        if (position == 2 * run) begin
          run++;
          position = 0;
        end
      end
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0f0f);
      for (int bit_index = WALKING_BITS; bit_index < cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][bit_index] = state[0];
      end
    end
  endtask

  function automatic bit expected(int chain, int cycle, int latency);
    return stream[chain][cycle - latency] ^ inverted[chain];
  endfunction

  // The shift latency at which the stream matches scan_out in full, near
  // the chain's length, or -1 where none does.
  function automatic int seen_latency(int chain);
    bit matched;

    for (int latency = length[chain] - LATENCY_SEARCH; latency <= length[chain] + LATENCY_SEARCH; latency++) begin
      if (latency < 1) continue;
      matched = 1'b1;
      for (int cycle = latency; cycle < cycles && matched; cycle++) begin
        if (observed[chain][cycle] !== logic'(expected(chain, cycle, latency))) matched = 1'b0;
      end
      if (matched) return latency;
    end
    return -1;
  endfunction

  task automatic judge(output int failed, output int unflushed);
    logic value;
    int wrong;
    int unknown;
    int first;
    int latency;

    failed = 0;
    unflushed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        value = observed[chain][cycle];
        if (value !== 1'b0 && value !== 1'b1) unflushed++;
      end

      wrong = 0;
      unknown = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        value = observed[chain][cycle];
        if (value !== 1'b0 && value !== 1'b1) unknown++;
        else if (value !== logic'(expected(chain, cycle, length[chain]))) wrong++;
        else continue;
        if (first < 0) first = cycle;
      end

      if (wrong == 0 && unknown == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out after %0d cycles", chain, length[chain],
                 cycles - length[chain], length[chain]);
      end else begin
        failed++;
        latency = seen_latency(chain);
        if (latency >= 0) begin
          $display("FAIL chain %0d: %0d flops, %0d bits wrong and %0d unknown from cycle %0d; the pattern comes out after %0d cycles",
                   chain, length[chain], wrong, unknown, first, latency);
        end else begin
          $display("FAIL chain %0d: %0d flops, %0d bits wrong and %0d unknown from cycle %0d; no latency near %0d matches",
                   chain, length[chain], wrong, unknown, first, length[chain]);
        end
      end
    end
  endtask

  initial begin
    int failed;
    int unflushed;

    read_chains();
    make_streams();

    // shift: sample, then present the next bit, at every falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // The unknown bits that leave a chain before it is flushed show that
    // the flops started unknown, as they do in silicon.
    judge(failed, unflushed);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d cycles, %0d unknown bits before the chains were flushed",
               failed, CHAINS, cycles, unflushed);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d unknown bits before the chains were flushed",
             CHAINS, cycles, unflushed);
    $finish;
  end

endmodule
