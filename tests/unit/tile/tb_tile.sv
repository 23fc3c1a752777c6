// Unit testbench of ixf_tile against a row model written from the context image
module tb_tile;
  import ixf_pkg::*;

  localparam int HISTORY = 64;
  localparam int PHASE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 12;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic                        clk = 1'b0;
  logic                        rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [WORD_BITS-1:0]        operand_a;
  logic [WORD_BITS-1:0]        operand_b;
  logic [WORD_BITS-1:0]        operand_c;
  logic                        issue_valid;
  logic [1:0]                  issue_variant;
  logic [2:0]                  result_row;
  logic [WORD_BITS-1:0]        result;
  logic [CHAIN_BITS-1:0]       chain_in;
  logic [CHAIN_BITS-1:0]       chain_out;
  logic                        config_valid;
  logic [3:0]                  config_word;
  logic [CONFIG_WORD_BITS-1:0] config_data;

  ixf_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .operand_c     (operand_c),
    .issue_valid   (issue_valid),
    .issue_variant (issue_variant),
    .result_row    (result_row),
    .result        (result),
    .chain_in      (chain_in),
    .chain_out     (chain_out),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .config_data   (config_data)
  );

  always #5 clk = ~clk;

  // Rising edges so far. Stimulus and checks run at falling edges, so in cycle c
  // the outputs show the state after edge c and new inputs are taken at edge c+1.
  int now = 0;

  always @(posedge clk) now <= now + 1;

  // xorshift, so that every simulator draws the same stimulus
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % limit);
  endfunction

  // row model
  function automatic logic [3:0] nibble_of(input logic [WORD_BITS-1:0] word, input int index);
    return word[4 * (index % NIBBLES) +: 4];
  endfunction

  function automatic logic [3:0] pick_nibble(input int row, input logic [2:0] select, input int slice,
                                             input logic [WORD_BITS-1:0] word, input logic [3:0][WORD_BITS-1:0] sources);
    if (row == 0) return nibble_of(sources[select[1:0]], slice + 8 * select[2]);
    return nibble_of(word, slice + 4 * select);
  endfunction

  function automatic logic [15:0] pick_halfword(input int row, input logic [2:0] select,
                                                input logic [WORD_BITS-1:0] word, input logic [3:0][WORD_BITS-1:0] sources);
    if (row == 0) return sources[select[1:0]][16 * select[2] +: 16];
    return word[16 * select +: 16];
  endfunction

  function automatic logic [CHAIN_BITS-1:0] model_row(input logic [IMAGE_BITS-1:0] image, input int row,
                                                      input logic [CHAIN_BITS-1:0] previous,
                                                      input logic [3:0][WORD_BITS-1:0] sources,
                                                      input logic [CHAIN_BITS-1:0] chain,
                                                      input logic valid_issue, input logic [1:0] variant_issue);
    logic [ROW_BITS-1:0]  fields;
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] out;
    logic [1:0]           carries_in;
    logic [1:0]           carries_out;
    logic [1:0]           variant;
    logic                 valid;
    logic [7:0][3:0]      slice_result;
    logic [15:0]          a;
    logic [15:0]          b;
    longint               a_value;
    longint               b_value;
    logic [63:0]          product;
    /*verilator no_inline_task*/

    fields = image[IMAGE_ROW0 + row * ROW_BITS +: ROW_BITS];
    if (row == 0) begin
      word = '0;
      carries_in = chain[CHAIN_CARRY1:CHAIN_CARRY0];
      valid = image[IMAGE_CHAINED] ? chain[CHAIN_VALID] : valid_issue;
      variant = image[IMAGE_CHAINED] ? chain[CHAIN_VARIANT +: 2] : variant_issue;
    end else begin
      word = previous[WORD_BITS-1:0];
      carries_in = previous[CHAIN_CARRY1:CHAIN_CARRY0];
      valid = previous[CHAIN_VALID];
      variant = previous[CHAIN_VARIANT +: 2];
    end

    // slices, rippling through each chain
    for (int chain_index = 0; chain_index < 2; chain_index++) begin
      int carry;
      case (fields[ROW_CARRY0 + 2 * chain_index +: 2])
        2'd0: carry = 0;
        2'd1: carry = 1;
        2'd2: carry = int'(carries_in[chain_index]);
        default: carry = int'(carries_in[1 - chain_index]);
      endcase
      for (int s = 4 * chain_index; s < 4 * chain_index + 4; s++) begin
        logic [2:0] op;
        int x;
        int y;
        int total;
        op = ((variant & fields[ROW_VARIANT_MASK +: 2]) != 0) ? fields[12 * s + 3 +: 3] : fields[12 * s +: 3];
        x = int'(pick_nibble(row, fields[12 * s + 6 +: 3], s, word, sources));
        y = int'(pick_nibble(row, fields[12 * s + 9 +: 3], s, word, sources));
        case (op)
          3'd0: begin
            total = x + y + carry;
            slice_result[s] = 4'(total);
            carry = total / 16;
          end
          3'd1: begin
            total = x + (15 - y) + carry;
            slice_result[s] = 4'(total);
            carry = total / 16;
          end
          3'd2: slice_result[s] = 4'(x & y);
          3'd3: slice_result[s] = 4'(x | y);
          3'd4: slice_result[s] = 4'(x ^ y);
          3'd5: slice_result[s] = 4'(x & ~y);
          3'd6: slice_result[s] = 4'(x);
          default: slice_result[s] = 4'(y);
        endcase
      end
      carries_out[chain_index] = carry[0];
    end

    // multiplier
    a = pick_halfword(row, fields[ROW_MUL_A_SELECT +: 3], word, sources);
    b = pick_halfword(row, fields[ROW_MUL_B_SELECT +: 3], word, sources);
    a_value = fields[ROW_MUL_A_SIGNED] ? longint'($signed(a)) : longint'(a);
    b_value = fields[ROW_MUL_B_SIGNED] ? longint'($signed(b)) : longint'(b);
    product = 64'(a_value * b_value);

    // output word
    for (int i = 0; i < NIBBLES; i++) begin
      case (fields[ROW_OUTPUT + 2 * i +: 2])
        2'd0: out[4 * i +: 4] = 4'h0;
        2'd1: out[4 * i +: 4] = (row == 0) ? nibble_of(sources[image[IMAGE_PASS + 2 * i +: 2]], i) : nibble_of(word, i);
        2'd2: out[4 * i +: 4] = slice_result[i % 8];
        default: out[4 * i +: 4] = product[4 * (i % 8) +: 4];
      endcase
    end

    return {variant, valid, carries_out, out};
  endfunction

  // images
  logic [IMAGE_BITS-1:0] image;

  function automatic int mul_rows_through(input int row);
    int count = 0;
    for (int r = 0; r <= row; r++) count += int'(image[IMAGE_ROW0 + r * ROW_BITS + ROW_MUL_ENABLE]);
    return count;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      case (below(6))
        0: word[32 * lane +: 32] = 32'h0;
        1: word[32 * lane +: 32] = 32'hFFFF_FFFF;
        2: word[32 * lane +: 32] = draw() | 32'hFFF0_FFF0;
        3: word[32 * lane +: 32] = 32'h0000_0001 << below(32);
        default: word[32 * lane +: 32] = draw();
      endcase
    end
    return word;
  endfunction

  // A random image that keeps the rules for a context
  function automatic logic [IMAGE_BITS-1:0] random_image(input bit chained);
    logic [IMAGE_BITS-1:0] result_image;
    result_image = '0;
    result_image[IMAGE_CHAINED] = chained;
    for (int i = 0; i < NIBBLES; i++) result_image[IMAGE_PASS + 2 * i +: 2] = chained ? 2'd3 : 2'(below(4));
    for (int r = 0; r < ROWS; r++) begin
      int  base;
      bit  mul;
      bit  chain_only;
      base = IMAGE_ROW0 + r * ROW_BITS;
      mul = below(2) == 1;
      chain_only = chained && r == 0;
      for (int s = 0; s < 8; s++) begin
        result_image[base + 12 * s +: 3] = 3'(below(8));
        result_image[base + 12 * s + 3 +: 3] = 3'(below(8));
        result_image[base + 12 * s + 6 +: 3] = chain_only ? {1'(below(2)), 2'd3} : 3'(below(8));
        result_image[base + 12 * s + 9 +: 3] = chain_only ? {1'(below(2)), 2'd3} : 3'(below(8));
      end
      for (int i = 0; i < NIBBLES; i++) result_image[base + ROW_OUTPUT + 2 * i +: 2] = 2'(below(mul ? 4 : 3));
      result_image[base + ROW_VARIANT_MASK +: 2] = 2'(below(4));
      result_image[base + ROW_CARRY0 +: 2] = (r == 0 && !chained) ? 2'(below(2)) : 2'(below(4));
      result_image[base + ROW_CARRY1 +: 2] = (r == 0 && !chained) ? 2'(below(2)) : 2'(below(4));
      result_image[base + ROW_MUL_ENABLE] = mul;
      result_image[base + ROW_MUL_A_SIGNED] = 1'(below(2));
      result_image[base + ROW_MUL_B_SIGNED] = 1'(below(2));
      result_image[base + ROW_MUL_A_SELECT +: 3] = chain_only ? {1'(below(2)), 2'd3} : 3'(below(8));
      result_image[base + ROW_MUL_B_SELECT +: 3] = chain_only ? {1'(below(2)), 2'd3} : 3'(below(8));
    end
    // the class descriptor is the top's and must not reach the rows
    for (int b = IMAGE_CLASS; b < IMAGE_BITS; b++) result_image[b] = 1'(below(2));
    return result_image;
  endfunction

  function automatic void set_slice(inout logic [IMAGE_BITS-1:0] target, input int row, input int s,
                                    input logic [2:0] op0, input logic [2:0] op1,
                                    input logic [2:0] x_select, input logic [2:0] y_select);
    int base;
    base = IMAGE_ROW0 + row * ROW_BITS + 12 * s;
    target[base +: 12] = {y_select, x_select, op1, op0};
  endfunction

  function automatic void set_output(inout logic [IMAGE_BITS-1:0] target, input int row, input int first, input int last,
                                     input logic [1:0] select);
    for (int i = first; i <= last; i++) target[IMAGE_ROW0 + row * ROW_BITS + ROW_OUTPUT + 2 * i +: 2] = select;
  endfunction

  // A 32-bit A + B + 1 over two rows: row 0 adds the halves, row 1 adds chain 0's
  // carry into the upper half, and rows 2 and 3 keep moving the carries along.
  function automatic logic [IMAGE_BITS-1:0] carry_image();
    logic [IMAGE_BITS-1:0] result_image;
    result_image = '0;
    for (int s = 0; s < 8; s++) set_slice(result_image, 0, s, OP_ADD, OP_ADD, 3'd0, 3'd1);
    set_output(result_image, 0, 0, 7, OUT_SLICE);
    result_image[IMAGE_ROW0 + ROW_CARRY0 +: 2] = CARRY_ONE;
    result_image[IMAGE_ROW0 + ROW_CARRY1 +: 2] = CARRY_ZERO;
    for (int s = 0; s < 4; s++) set_slice(result_image, 1, s, OP_PASS_X, OP_PASS_X, 3'd0, 3'd0);
    for (int s = 4; s < 8; s++) set_slice(result_image, 1, s, OP_ADD, OP_ADD, 3'd0, 3'd1);
    set_output(result_image, 1, 0, 7, OUT_SLICE);
    result_image[IMAGE_ROW0 + ROW_BITS + ROW_CARRY0 +: 2] = CARRY_OTHER;
    result_image[IMAGE_ROW0 + ROW_BITS + ROW_CARRY1 +: 2] = CARRY_OTHER;
    for (int r = 2; r < ROWS; r++) begin
      for (int s = 0; s < 8; s++) set_slice(result_image, r, s, OP_ADD, OP_XOR, 3'd0, 3'd2);
      set_output(result_image, r, 0, NIBBLES - 1, OUT_PASS);
      set_output(result_image, r, 8, 15, OUT_SLICE);
      result_image[IMAGE_ROW0 + r * ROW_BITS + ROW_VARIANT_MASK +: 2] = 2'b10;
      result_image[IMAGE_ROW0 + r * ROW_BITS + ROW_CARRY0 +: 2] = CARRY_OTHER;
      result_image[IMAGE_ROW0 + r * ROW_BITS + ROW_CARRY1 +: 2] = CARRY_SAME;
    end
    return result_image;
  endfunction

  // Row 0 multiplies A[15:0] by B[15:0] into nibbles 0 to 7 and passes C above them
  function automatic logic [IMAGE_BITS-1:0] multiply_image(input bit a_signed, input bit b_signed);
    logic [IMAGE_BITS-1:0] result_image;
    int base;
    result_image = random_image(1'b0);
    base = IMAGE_ROW0;
    for (int i = 0; i < NIBBLES; i++) result_image[IMAGE_PASS + 2 * i +: 2] = 2'd2;
    set_output(result_image, 0, 0, 7, OUT_PRODUCT);
    set_output(result_image, 0, 8, NIBBLES - 1, OUT_PASS);
    result_image[base + ROW_MUL_ENABLE] = 1'b1;
    result_image[base + ROW_MUL_A_SIGNED] = a_signed;
    result_image[base + ROW_MUL_B_SIGNED] = b_signed;
    result_image[base + ROW_MUL_A_SELECT +: 3] = 3'd0;
    result_image[base + ROW_MUL_B_SELECT +: 3] = 3'd1;
    return result_image;
  endfunction

  // A chained tile: ADD with variant bit 0 clear, SUB with it set, on chain nibbles
  function automatic logic [IMAGE_BITS-1:0] chained_image();
    logic [IMAGE_BITS-1:0] result_image;
    result_image = random_image(1'b1);
    for (int s = 0; s < 8; s++) set_slice(result_image, 0, s, OP_ADD, OP_SUB, 3'd3, 3'd7);
    set_output(result_image, 0, 0, 7, OUT_SLICE);
    set_output(result_image, 0, 8, NIBBLES - 1, OUT_PASS);
    result_image[IMAGE_ROW0 + ROW_VARIANT_MASK +: 2] = 2'b01;
    result_image[IMAGE_ROW0 + ROW_CARRY0 +: 2] = CARRY_SAME;
    result_image[IMAGE_ROW0 + ROW_CARRY1 +: 2] = CARRY_OTHER;
    result_image[IMAGE_ROW0 + ROW_MUL_ENABLE] = 1'b0;
    return result_image;
  endfunction

  // expected row registers of each presented cycle
  logic [CHAIN_BITS-1:0] expected [HISTORY][ROWS];
  int                    expected_cycle [HISTORY];
  logic [2:0]            presented_row [HISTORY];
  int                    model_start = 1 << 30;
  int                    shift = 0;
  int                    passed = 0;
  int                    failed = 0;

  function automatic void compare(input string what, input int cycle, input logic [CHAIN_BITS-1:0] seen,
                                  input logic [CHAIN_BITS-1:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) $display("MISMATCH %s in cycle %0d: got %h, expected %h", what, cycle, seen, wanted);
    end
  endfunction

  function automatic bit modeled(input int cycle);
    return cycle >= model_start && expected_cycle[cycle % HISTORY] == cycle;
  endfunction

  // outputs after edge `now`
  task automatic check_outputs();
    int last;
    int source_cycle;
    int row;
    last = ROWS - 1;
    source_cycle = now - 2 - last - mul_rows_through(last) - shift;
    if (modeled(source_cycle)) begin
      logic [CHAIN_BITS-1:0] wanted;
      wanted = expected[source_cycle % HISTORY][last];
      if (wanted[CHAIN_VALID]) compare("chain_out", now, chain_out, wanted);
      else compare("chain_out valid", now, CHAIN_BITS'(chain_out[CHAIN_VALID]), '0);
    end
    row = int'(presented_row[(now - 1) % HISTORY]);
    if (row < ROWS) begin
      source_cycle = now - 2 - row - mul_rows_through(row) - shift;
      if (modeled(source_cycle) && expected[source_cycle % HISTORY][row][CHAIN_VALID]) begin
        compare($sformatf("result row %0d", row), now, CHAIN_BITS'(result), CHAIN_BITS'(expected[source_cycle % HISTORY][row][WORD_BITS-1:0]));
      end
    end
  endtask

  // Inputs for cycle `now`, one draw a statement so that every simulator draws them
  // in the same order
  task automatic present(input bit active, input int row_choice);
    int row_draw;
    operand_a = random_word();
    operand_b = random_word();
    operand_c = random_word();
    chain_in[WORD_BITS-1:0] = random_word();
    chain_in[CHAIN_CARRY1:CHAIN_CARRY0] = 2'(below(4));
    chain_in[CHAIN_VALID] = below(4) != 0;
    chain_in[CHAIN_VALID] &= active;
    chain_in[CHAIN_VARIANT +: 2] = 2'(below(4));
    issue_valid = below(4) != 0;
    issue_valid &= active;
    issue_variant = 2'(below(4));
    row_draw = below(ROWS + 1);
    result_row = (row_choice >= 0) ? 3'(row_choice) : 3'(row_draw);
    present_modeled();
  endtask

  task automatic present_modeled();
    logic [3:0][WORD_BITS-1:0] sources;
    logic [CHAIN_BITS-1:0]     row_state;
    sources = {chain_in[WORD_BITS-1:0], operand_c, operand_b, operand_a};
    row_state = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_state = model_row(image, r, row_state, sources, chain_in, issue_valid, issue_variant);
      expected[now % HISTORY][r] = row_state;
    end
    expected_cycle[now % HISTORY] = now;
    presented_row[now % HISTORY] = result_row;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      next_cycle();
      present(1'b0, -1);
    end
  endtask

  // Drain the rows, then write every image word, then run traffic under the new image
  task automatic load_image(input logic [IMAGE_BITS-1:0] new_image);
    idle_cycles(DRAIN_CYCLES);
    model_start = 1 << 30;
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      next_cycle();
      present(1'b0, -1);
      config_valid = 1'b1;
      config_word = 4'(w);
      config_data = new_image[CONFIG_WORD_BITS * w +: CONFIG_WORD_BITS];
    end
    next_cycle();
    config_valid = 1'b0;
    config_word = 4'(below(16));
    config_data[31:0] = draw();
    config_data[63:32] = draw();
    image = new_image;
    model_start = now;
    present(1'b0, -1);
  endtask

  task automatic run_traffic(input int cycles, input int row_choice);
    repeat (cycles) begin
      next_cycle();
      present(1'b1, row_choice);
    end
  endtask

  // hand-worked products of the corner operands
  task automatic multiply_corners(input bit a_signed, input bit b_signed);
    logic [15:0] corner [6];
    logic [31:0] wanted;
    bit          known;
    corner = '{16'h8000, 16'hFFFF, 16'h0000, 16'h0001, 16'h7FFF, 16'h8001};
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        next_cycle();
        present(1'b1, 0);
        issue_valid = 1'b1;
        operand_a[15:0] = corner[i];
        operand_b[15:0] = corner[j];
        present_modeled();
        wanted = '0;
        known = 1'b0;
        if (corner[i] == 16'h8000 && corner[j] == 16'h8000) begin
          wanted = (a_signed == b_signed) ? 32'h4000_0000 : 32'hC000_0000;
          known = 1'b1;
        end
        if (corner[i] == 16'hFFFF && corner[j] == 16'hFFFF) begin
          known = 1'b1;
          case ({a_signed, b_signed})
            2'b00: wanted = 32'hFFFE_0001;
            2'b11: wanted = 32'h0000_0001;
            default: wanted = 32'hFFFF_0001;
          endcase
        end
        if (known) compare("model product", now, CHAIN_BITS'(expected[now % HISTORY][0][31:0]), CHAIN_BITS'(wanted));
      end
    end
  endtask

  // The carry image's row 1 must hold A + B + 1 over 32 bits. The carry out is row 0's
  // chain 1 carry, passed on by row 1's chain 0, or else row 1's chain 1 carry.
  task automatic carry_traffic(input int cycles);
    logic [32:0]           sum;
    logic [CHAIN_BITS-1:0] row_state;
    repeat (cycles) begin
      next_cycle();
      present(1'b1, below(2) == 0 ? 1 : -1);
      issue_valid = 1'b1;
      if (below(2) == 0) operand_b[31:0] = ~operand_a[31:0];
      present_modeled();
      sum = {1'b0, operand_a[31:0]} + {1'b0, operand_b[31:0]} + 33'd1;
      row_state = expected[now % HISTORY][1];
      compare("model sum", now, CHAIN_BITS'({row_state[CHAIN_CARRY0] | row_state[CHAIN_CARRY1], row_state[31:0]}), CHAIN_BITS'(sum));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) << 1);

    // +shift=1 expects every row one cycle late, which must fail
    if ($value$plusargs("shift=%d", shift)) $display("expected cycles moved by %0d", shift);
    for (int i = 0; i < HISTORY; i++) expected_cycle[i] = -1;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    config_valid = 1'b0;
    config_word = '0;
    config_data = '0;
    rst_n = 1'b0;
    present(1'b1, -1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset leaves an all-zero image
    image = '0;
    model_start = now;
    run_traffic(PHASE_CYCLES / 4, -1);

    load_image(carry_image());
    carry_traffic(PHASE_CYCLES);

    for (int flags = 0; flags < 4; flags++) begin
      load_image(multiply_image(flags[1], flags[0]));
      multiply_corners(flags[1], flags[0]);
      run_traffic(PHASE_CYCLES / 4, 0);
    end

    load_image(chained_image());
    run_traffic(PHASE_CYCLES, -1);

    for (int phase = 0; phase < 12; phase++) begin
      load_image(random_image(phase % 3 == 2));
      run_traffic(PHASE_CYCLES, -1);
    end

    // reset in mid-traffic clears the valid bits and the image
    next_cycle();
    rst_n = 1'b0;
    model_start = 1 << 30;
    #1;
    compare("valid in reset", now, CHAIN_BITS'(chain_out[CHAIN_VALID]), '0);
    repeat (2) begin
      @(negedge clk);
      compare("valid in reset", now, CHAIN_BITS'(chain_out[CHAIN_VALID]), '0);
    end
    rst_n = 1'b1;
    image = '0;
    present(1'b0, -1);
    model_start = now;
    run_traffic(PHASE_CYCLES / 4, -1);
    idle_cycles(DRAIN_CYCLES);

    $display("tile: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000) $fatal(1, "tile unit test failed");
    $finish;
  end

endmodule
