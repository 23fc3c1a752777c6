// Bench interface, request records, context images and the bench itself

// signals shared by the testbench module and its bench class
interface ixf_bench_if;
  import ixf_pkg::*;

  int cycle = 0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic core_issue_valid = 1'b0;
  logic core_issue_ready;
  logic [7:0] core_issue_opcode = '0;
  logic [3:0] core_issue_rs1 = '0;
  logic [3:0] core_issue_rs2 = '0;
  logic [3:0] core_issue_rs3 = '0;
  logic [3:0] core_issue_rd = '0;
  logic core_load_valid = 1'b0;
  logic core_load_ready;
  logic [3:0] core_load_rd = '0;
  logic [WORD_BITS-1:0] core_load_data = '0;
  logic core_store_valid = 1'b0;
  logic core_store_ready;
  logic [3:0] core_store_rs = '0;
  logic core_store_data_valid;
  logic [WORD_BITS-1:0] core_store_data;
  logic core_done_valid;
  logic [3:0] core_done_rd;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic sensor_alarm;

endinterface

package ixf_tb_pkg;
  import ixf_pkg::*;
  import ixf_model_pkg::*;

  localparam int ISSUE = 0;
  localparam int LOAD = 1;
  localparam int STORE = 2;

  // one request on a core port
  class core_request;
    int kind;
    bit [7:0] opcode;
    int rs1;
    int rs2;
    int rs3;
    int rd;
    bit [127:0] data;
    int not_before;
    int handshake_edge = -1;

    function new(int kind, int not_before = 0);
      this.kind = kind;
      this.not_before = not_before;
    endfunction
  endclass

  // one AXI4-Lite transaction
  class axi_transfer;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobes = 4'hF;
    int address_delay = 0;
    int data_delay = 0;
    int response_delay = 0;
    bit done = 0;
    bit dropped = 0;
    bit [1:0] response;
    bit [31:0] read_data;
    int address_edge = -1;
    int response_edge = -1;
  endclass

  function automatic bit [7:0] make_opcode(int context_id, int variant, int class_id);
    bit [7:0] opcode;
    opcode[7:4] = 4'(context_id);
    opcode[3:2] = 2'(variant);
    opcode[1:0] = 2'(class_id);
    return opcode;
  endfunction

  function automatic bit [15:0] context_address(int context_id, int w, int sram);
    bit [15:0] address;
    address = '0;
    address[12:9] = 4'(context_id);
    address[8:5] = 4'(w);
    address[4:2] = 3'(sram);
    return address;
  endfunction

  function automatic bit [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // operand values that reach carry and sign corners more often than plain random ones
  function automatic bit [127:0] corner_word();
    bit [127:0] value;
    case ($urandom_range(0, 9))
      0: value = '0;
      1: value = '1;
      2: value = {4{32'h8000_7FFF}};
      3: value = {16{8'hF0}};
      4: value = 128'd1;
      5: value = random_word() | random_word() | random_word();
      6: value = random_word() & random_word() & random_word();
      default: value = random_word();
    endcase
    return value;
  endfunction

  // ADD or SUB about half of the time, so logical slices sit between adders
  function automatic bit [2:0] random_operation();
    if ($urandom_range(0, 1) == 0) return $urandom_range(0, 1) == 0 ? OP_ADD : OP_SUB;
    return 3'($urandom_range(2, 7));
  endfunction

  // row depths as the rules for a context define them
  function automatic void row_depths(ixf_image image, output int depth [TILES][ROWS]);
    bit done [TILES];
    int remaining;
    foreach (done[t]) done[t] = 0;
    remaining = TILES;
    while (remaining > 0) begin
      for (int t = 0; t < TILES; t++) begin
        int previous;
        int base;
        int multipliers;
        previous = (t + TILES - 1) % TILES;
        if (done[t]) continue;
        if (image.chained[t] && !done[previous]) continue;
        base = image.chained[t] ? depth[previous][ROWS-1] + 2 : 4;
        multipliers = 0;
        for (int r = 0; r < ROWS; r++) begin
          multipliers += image.mul_en[t][r];
          depth[t][r] = base + r + multipliers;
        end
        done[t] = 1;
        remaining--;
      end
    end
  endfunction

  // random fields for one row, kept within the rules
  function automatic void random_row(ixf_image image, int t, int r, int multiplier_percent);
    bit chained_input;
    bit adders;
    chained_input = image.chained[t] && r == 0;
    image.variant_mask[t][r] = 2'($urandom_range(0, 3));

    // Some rows are all adders, so that carries run the whole chain. Elsewhere
    // the variant often turns a slice from arithmetic to logical or back.
    adders = $urandom_range(0, 9) < 3;
    for (int s = 0; s < 8; s++) begin
      image.op0[t][r][s] = adders ? 3'($urandom_range(0, 1)) : random_operation();
      if (image.variant_mask[t][r] == 0) image.op1[t][r][s] = 3'd0;
      else if (adders) image.op1[t][r][s] = 3'($urandom_range(0, 1));
      else if ($urandom_range(0, 1) == 0) image.op1[t][r][s] = random_operation();
      else if (image.op0[t][r][s] <= OP_SUB) image.op1[t][r][s] = 3'($urandom_range(2, 7));
      else image.op1[t][r][s] = 3'($urandom_range(0, 1));
      image.x_sel[t][r][s] = 3'($urandom_range(0, 7));
      image.y_sel[t][r][s] = 3'($urandom_range(0, 7));
      if (r == 0) begin
        // Row 0 of a tile that is not chained never reads CH, because CH then
        // belongs to another instruction.
        if (chained_input) begin
          image.x_sel[t][r][s][1:0] = 2'd3;
          image.y_sel[t][r][s][1:0] = 2'd3;
        end else begin
          image.x_sel[t][r][s][1:0] = 2'($urandom_range(0, 2));
          image.y_sel[t][r][s][1:0] = 2'($urandom_range(0, 2));
        end
      end
    end
    image.mul_en[t][r] = $urandom_range(1, 100) <= multiplier_percent;
    if (image.mul_en[t][r]) begin
      image.a_signed[t][r] = 1'($urandom_range(0, 1));
      image.b_signed[t][r] = 1'($urandom_range(0, 1));
      image.a_sel[t][r] = 3'($urandom_range(0, 7));
      image.b_sel[t][r] = 3'($urandom_range(0, 7));
      if (r == 0) begin
        image.a_sel[t][r][1:0] = chained_input ? 2'd3 : 2'($urandom_range(0, 2));
        image.b_sel[t][r][1:0] = chained_input ? 2'd3 : 2'($urandom_range(0, 2));
      end
    end else begin
      image.a_signed[t][r] = 0;
      image.b_signed[t][r] = 0;
      image.a_sel[t][r] = chained_input ? 3'd3 : 3'd0;
      image.b_sel[t][r] = chained_input ? 3'd3 : 3'd0;
    end

    // zero nibbles hide the row, so they are rare
    for (int i = 0; i < NIBBLES; i++) begin
      if ($urandom_range(0, 9) == 0) image.out_sel[t][r][i] = OUT_ZERO;
      else image.out_sel[t][r][i] = 2'($urandom_range(1, image.mul_en[t][r] ? 3 : 2));
    end

    // Carries come from the row above or the chain, of the same or the other
    // chain, most of the time, and always across a hop between tiles.
    for (int chain = 0; chain < 2; chain++) begin
      if (r == 0 && !image.chained[t]) image.carry_sel[t][r][chain] = 2'($urandom_range(0, 1));
      else if (chained_input || $urandom_range(0, 3) != 0) image.carry_sel[t][r][chain] = 2'($urandom_range(2, 3));
      else image.carry_sel[t][r][chain] = 2'($urandom_range(0, 1));
    end
  endfunction

  // class descriptor: a random row sets the latency, and every tile with a
  // row of that depth may supply nibbles
  function automatic void random_class(ixf_image image, int class_id, int depth [TILES][ROWS], int latency = 0);
    int tile;
    int row;
    int candidates [$];
    int candidate_row [TILES];
    if (latency == 0) begin
      do begin
        tile = $urandom_range(0, TILES - 1);
        row = $urandom_range(0, ROWS - 1);
      end while (depth[tile][row] > 63);
      latency = depth[tile][row];
    end
    for (int t = 0; t < TILES; t++) begin
      int rows_at_depth [$];
      for (int r = 0; r < ROWS; r++) begin
        if (depth[t][r] == latency) rows_at_depth.push_back(r);
      end
      if (rows_at_depth.size() != 0) begin
        candidates.push_back(t);
        candidate_row[t] = rows_at_depth[$urandom_range(0, rows_at_depth.size() - 1)];
      end
    end
    image.latency[class_id] = 6'(latency);
    for (int t = 0; t < TILES; t++) image.result_row[class_id][t] = 0;
    foreach (candidates[k]) image.result_row[class_id][candidates[k]] = 3'(candidate_row[candidates[k]]);
    for (int g = 0; g < NIBBLES; g++) begin
      image.source[class_id][g] = 2'(candidates[$urandom_range(0, candidates.size() - 1)]);
    end
  endfunction

  // a legal random context; one_row keeps every class at latency 4
  function automatic ixf_image random_image(bit one_row = 0, int chain_percent = 30, int multiplier_percent = 25);
    ixf_image image;
    int depth [TILES][ROWS];
    int chained_count;
    image = new();
    chained_count = 0;
    for (int t = 0; t < TILES; t++) begin
      image.chained[t] = !one_row && chained_count < TILES - 1 && $urandom_range(1, 100) <= chain_percent;
      chained_count += image.chained[t];
    end
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < NIBBLES; i++) begin
        image.pass_sel[t][i] = image.chained[t] ? 2'd3 : 2'($urandom_range(0, 2));
      end
      for (int r = 0; r < ROWS; r++) random_row(image, t, r, one_row && r == 0 ? 0 : multiplier_percent);
    end
    row_depths(image, depth);
    for (int k = 0; k < 4; k++) random_class(image, k, depth, one_row ? 4 : 0);
    return image;
  endfunction

  // A context whose classes between them read every tile. Tiles that are not
  // chained share one multiplier pattern, so a class takes the same row from
  // each of them. Chained tiles follow one another from a first tile that is
  // not chained, and three of them reach latencies in the forties.
  function automatic ixf_image varied_image(int chained_tiles = -1, int first_tile = -1, int multiplier_percent = 40);
    ixf_image image;
    int depth [TILES][ROWS];
    int order [$];
    bit pattern [ROWS];
    image = new();
    if (chained_tiles < 0) chained_tiles = $urandom_range(0, TILES - 1);
    if (first_tile < 0) first_tile = $urandom_range(0, TILES - 1);
    for (int t = 0; t < TILES; t++) image.chained[t] = 0;
    for (int k = 1; k <= chained_tiles; k++) image.chained[(first_tile + k) % TILES] = 1;
    for (int r = 0; r < ROWS; r++) pattern[r] = $urandom_range(1, 100) <= multiplier_percent;

    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < NIBBLES; i++) begin
        image.pass_sel[t][i] = image.chained[t] ? 2'd3 : 2'($urandom_range(0, 2));
      end
      for (int r = 0; r < ROWS; r++) begin
        int percent;
        if (image.chained[t]) percent = multiplier_percent;
        else percent = pattern[r] ? 100 : 0;
        random_row(image, t, r, percent);
      end
    end

    // each class aims at its own tile, mostly at rows 2 and up
    row_depths(image, depth);
    for (int t = 0; t < TILES; t++) order.push_back(t);
    order.shuffle();
    for (int k = 0; k < 4; k++) begin
      int row;
      row = $urandom_range(0, 9) < 7 ? $urandom_range(2, ROWS - 1) : $urandom_range(0, 1);
      random_class(image, k, depth, depth[order[k]][row]);
    end
    return image;
  endfunction

  // every row of tile 0 feeds chained tile 1, whose row 0 has depth ROWS + 5
  function automatic ixf_image chain_image();
    ixf_image image;
    int depth [TILES][ROWS];
    image = random_image(0, 0, 20);
    image.chained[1] = 1;
    for (int i = 0; i < NIBBLES; i++) image.pass_sel[1][i] = 2'd3;
    for (int r = 0; r < ROWS; r++) begin
      random_row(image, 1, r, r == 0 ? 0 : 20);
      image.mul_en[0][r] = 0;
      image.a_signed[0][r] = 0;
      image.b_signed[0][r] = 0;
      image.a_sel[0][r] = 0;
      image.b_sel[0][r] = 0;
      for (int i = 0; i < NIBBLES; i++) begin
        if (image.out_sel[0][r][i] == OUT_PRODUCT) image.out_sel[0][r][i] = OUT_SLICE;
      end
    end

    // adders in the last row of tile 0 so that its carries reach the hop
    for (int s = 0; s < 8; s++) begin
      image.op0[0][ROWS-1][s] = OP_ADD;
      image.op1[0][ROWS-1][s] = OP_SUB;
      image.op0[1][0][s] = s % 2 == 0 ? OP_ADD : OP_XOR;
      image.op1[1][0][s] = OP_SUB;
    end
    image.variant_mask[0][ROWS-1] = 2'd1;
    image.variant_mask[1][0] = 2'd2;
    image.carry_sel[1][0][0] = CARRY_SAME;
    image.carry_sel[1][0][1] = CARRY_OTHER;
    for (int i = 0; i < 8; i++) image.out_sel[1][0][i] = OUT_SLICE;

    row_depths(image, depth);
    random_class(image, 0, depth, depth[1][0]);
    random_class(image, 1, depth, 4);
    random_class(image, 2, depth, depth[0][ROWS-1]);
    random_class(image, 3, depth);
    for (int g = 0; g < NIBBLES; g++) image.source[0][g] = 2'd1;
    return image;
  endfunction

  // Class 0 gives A xor B xor C, class 1 the products of the four signedness
  // pairs (lane j from tile j+2), classes 2 and 3 add and subtract across
  // rows under the variant.
  function automatic ixf_image datapath_image();
    ixf_image image;
    int depth [TILES][ROWS];
    image = new();
    for (int t = 0; t < TILES; t++) begin

      // row 0: C passed, A xor B, product of A halfword 0 and B halfword 1
      for (int i = 0; i < 8; i++) image.pass_sel[t][i] = 2'd2;
      for (int s = 0; s < 8; s++) begin
        image.op0[t][0][s] = OP_XOR;
        image.x_sel[t][0][s] = 3'd0;
        image.y_sel[t][0][s] = 3'd1;
      end
      for (int i = 0; i < 8; i++) begin
        image.out_sel[t][0][i] = OUT_PASS;
        image.out_sel[t][0][i + 8] = OUT_SLICE;
        image.out_sel[t][0][i + 16] = OUT_PRODUCT;
      end
      image.mul_en[t][0] = 1;
      image.a_signed[t][0] = t == 0 || t == 2;
      image.b_signed[t][0] = t == 0 || t == 3;
      image.a_sel[t][0] = 3'd0;
      image.b_sel[t][0] = 3'd5;
      image.carry_sel[t][0][0] = CARRY_ONE;
      image.carry_sel[t][0][1] = CARRY_ZERO;

      // row 1: C xor (A xor B), products passed on
      for (int s = 0; s < 8; s++) begin
        image.op0[t][1][s] = OP_XOR;
        image.x_sel[t][1][s] = 3'd0;
        image.y_sel[t][1][s] = 3'd2;
      end
      for (int i = 0; i < 8; i++) begin
        image.out_sel[t][1][i] = OUT_SLICE;
        image.out_sel[t][1][i + 8] = OUT_PASS;
        image.out_sel[t][1][i + 16] = OUT_PASS;
      end
      image.carry_sel[t][1][0] = CARRY_SAME;
      image.carry_sel[t][1][1] = CARRY_OTHER;

      // row 2: add or subtract the two 32-bit fields, carry-in from row 1
      image.variant_mask[t][2] = 2'd1;
      for (int s = 0; s < 8; s++) begin
        image.op0[t][2][s] = OP_ADD;
        image.op1[t][2][s] = OP_SUB;
        image.x_sel[t][2][s] = 3'd0;
        image.y_sel[t][2][s] = 3'd4;
      end
      for (int i = 0; i < NIBBLES; i++) image.out_sel[t][2][i] = i < 8 ? OUT_SLICE : OUT_PASS;
      image.carry_sel[t][2][0] = CARRY_OTHER;
      image.carry_sel[t][2][1] = CARRY_SAME;

      // row 3: second product of row 2's halves, ANDN or OR on the variant
      image.variant_mask[t][3] = 2'd2;
      for (int s = 0; s < 8; s++) begin
        image.op0[t][3][s] = OP_ANDN;
        image.op1[t][3][s] = OP_OR;
        image.x_sel[t][3][s] = 3'(s % 8);
        image.y_sel[t][3][s] = 3'd2;
      end
      image.mul_en[t][3] = 1;
      image.a_signed[t][3] = t[0];
      image.b_signed[t][3] = t[1];
      image.a_sel[t][3] = 3'(2 * t);
      image.b_sel[t][3] = 3'd1;
      for (int i = 0; i < NIBBLES; i++) image.out_sel[t][3][i] = 2'(i / 8);
      image.carry_sel[t][3][0] = CARRY_SAME;
      image.carry_sel[t][3][1] = CARRY_ONE;
    end
    row_depths(image, depth);
    for (int k = 0; k < 4; k++) begin
      int row;
      row = k == 0 ? 1 : (k == 1 ? 0 : k);
      image.latency[k] = 6'(depth[0][row]);
      for (int t = 0; t < TILES; t++) image.result_row[k][t] = 3'(row);
      for (int g = 0; g < NIBBLES; g++) image.source[k][g] = 2'(k == 1 ? (g / 8 + 2) % 4 : g / 8);
    end
    return image;
  endfunction

  // the expected class 1 lane j of the datapath image
  function automatic bit [31:0] datapath_product(bit [127:0] a, bit [127:0] b, int lane);
    int t;
    bit [15:0] x;
    bit [15:0] y;
    logic signed [32:0] wide_x;
    logic signed [32:0] wide_y;
    logic signed [65:0] product;
    t = (lane + 2) % 4;
    x = a[32*t +: 16];
    y = b[32*t + 16 +: 16];
    wide_x = (t == 0 || t == 2) ? 33'(signed'(x)) : 33'({1'b0, x});
    wide_y = (t == 0 || t == 3) ? 33'(signed'(y)) : 33'({1'b0, y});
    product = wide_x * wide_y;
    return product[31:0];
  endfunction

  // the bench's state, drivers, checks and runs
  class ixf_bench;
    virtual ixf_bench_if bus;

    // run state
    ixf_model model;
    string test_name = "workload";
    int seed = 1;
    bit checking = 0;
    bit trace = 0;
    bit finished = 0;

    task fail(string reason);
      $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, bus.cycle);
      $finish;
    endtask

    // Reset requests are applied by the cycle process below, at a falling
    // edge and before the ports are read, so a handshake is never counted in
    // the cycle in which a reset asserts.
    bit rst_n_request = 1'b0;
    bit axi_rst_n_request = 1'b0;
    int rst_n_low_from = 0;
    int rst_n_high_from = -1;
    int axi_rst_n_low_from = 0;
    int axi_rst_n_high_from = -1;

    // edges at which the fabric and the AXI slave take a reset that fell in
    // mid-traffic (both are in reset from time zero)
    int rst_n_take_edge = 0;
    int axi_take_edge = 0;

    // While set, the AXI master keeps its valids through axi_rst_n until
    // the slave takes the reset.
    bit axi_keep_valids = 0;

    // issue and load requests wait while registers left open by a reset
    // are read back
    bit core_hold = 0;

    // core port queues, served in order
    core_request issue_queue [$];
    core_request load_queue [$];
    core_request store_queue [$];
    int issued_count = 0;
    int issue_handshake_first = -1;
    int issue_handshake_last = -1;
    bit issue_enable = 1;

    // AXI queues, one transaction at a time on each channel
    axi_transfer write_queue [$];
    axi_transfer read_queue [$];
    axi_transfer write_current = null;
    bit write_busy = 0;
    bit read_busy = 0;
    axi_transfer read_current = null;
    bit aw_open = 0;
    bit w_open = 0;
    bit b_open = 0;
    bit aw_fire = 0;
    bit w_fire = 0;
    bit b_fire = 0;
    bit ar_open = 0;
    bit r_open = 0;
    bit ar_fire = 0;
    bit r_fire = 0;
    int address_wait = 0;
    int data_wait = 0;
    int response_wait = 0;
    int read_wait = 0;

    // seen outputs and the model's expectation
    typedef struct { int cycle; int rd; bit [127:0] value; } seen_event_t;
    seen_event_t seen_done [$];
    seen_event_t seen_stores [$];
    seen_event_t expected_done [$];
    store_event_t expected_stores [$];
    int model_write_index = 0;
    int model_store_index = 0;
    int seen_done_index = 0;
    int seen_store_index = 0;
    bit compare_enable = 1;

    // core_store_data as last taken
    logic [127:0] held_store_data;
    bit held_store_known = 0;

    // AXI outputs at the previous falling edge
    logic previous_awready;
    logic previous_wready;
    logic previous_arready;
    logic previous_bvalid;
    logic [1:0] previous_bresp;
    logic previous_rvalid;
    logic [31:0] previous_rdata;
    logic [1:0] previous_rresp;
    logic previous_alarm;
    bit previous_b_fire = 0;
    bit previous_r_fire = 0;
    bit awready_last_point = 0;
    logic point_bvalid = 1'b0;
    logic [1:0] point_bresp;
    logic point_rvalid = 1'b0;
    logic [31:0] point_rdata;
    logic [1:0] point_rresp;

    // The fabric's reset state as the AXI side must see it, for each cycle
    // just before the next clk edge: set at once by either reset, clear from
    // the second axi_clk edge after the fabric has left reset (the fourth clk
    // edge after rst_n rises) and axi_rst_n has risen. The AXI reset's
    // synchronizer is kept beside it.
    bit fabric_running_stages [2] = '{0, 0};
    bit axi_running_stages [2] = '{0, 0};
    bit fabric_released_before = 0;
    bit axi_released_before = 0;
    bit fabric_in_reset_at [int];
    bit axi_held_at [int];

    function void track_reset_state();
      bit fabric_released;
      if (bus.cycle % 2 == 1) begin
        if (fabric_released_before) begin
          fabric_running_stages[1] = fabric_running_stages[0];
          fabric_running_stages[0] = 1;
        end
        if (axi_released_before) begin
          axi_running_stages[1] = axi_running_stages[0];
          axi_running_stages[0] = 1;
        end
      end
      fabric_released = bus.rst_n && rst_n_high_from >= 0 && bus.cycle >= rst_n_high_from + 4 && bus.axi_rst_n;
      if (!fabric_released) fabric_running_stages = '{0, 0};
      if (!bus.axi_rst_n) axi_running_stages = '{0, 0};
      fabric_released_before = fabric_released;
      axi_released_before = bus.axi_rst_n;
      fabric_in_reset_at[bus.cycle] = !fabric_running_stages[1];
      axi_held_at[bus.cycle] = !axi_running_stages[1];
    endfunction

    function bit in_reset_before(int clk_edge);
      return !fabric_in_reset_at.exists(clk_edge - 1) || fabric_in_reset_at[clk_edge - 1];
    endfunction

    // A context ready may rise at axi_clk edge e only if the fabric was out of
    // reset just before e and, unless the AXI side was itself held then, just
    // before the axi_clk edge ahead of it.
    function bit context_ready_allowed(int clk_edge);
      if (in_reset_before(clk_edge)) return 0;
      if (in_reset_before(clk_edge - 2) && axi_held_at.exists(clk_edge - 3) && !axi_held_at[clk_edge - 3]) return 0;
      return 1;
    endfunction

    // handshake edge of a context access that waits alone, shown at axi point shown_cycle
    function int first_context_handshake(int shown_cycle);
      for (int clk_edge = shown_cycle + 3; clk_edge < bus.cycle; clk_edge += 2) begin
        if (context_ready_allowed(clk_edge)) return clk_edge + 2;
      end
      return -1;
    endfunction

    // the count-th axi_clk edge after the middle of a clk cycle (or after a
    // clk edge, given as its cycle)
    function int axi_edge_after(int cycle, int count);
      return (cycle % 2 == 0 ? cycle + 1 : cycle + 2) + 2 * (count - 1);
    endfunction

    // Core readies must be low from the edge at which the fabric takes the
    // reset until the fifth clk edge after rst_n rises.
    function bit core_held();
      if (!bus.rst_n) return bus.cycle >= rst_n_take_edge;
      return rst_n_high_from >= 0 && bus.cycle < rst_n_high_from + 5;
    endfunction

    function void insert_sorted(ref seen_event_t events [$], input seen_event_t item);
      int position;
      position = events.size();
      while (position > 0 && events[position-1].cycle > item.cycle) position--;
      events.insert(position, item);
    endfunction

    // Compare everything up to and including cycle limit. The model may list
    // writes of different latencies out of order, so they are sorted first.
    task compare_through(int limit);
      seen_event_t item;
      while (model_write_index < model.fabric_writes.size()) begin
        item.cycle = model.fabric_writes[model_write_index].edge_ - 1;
        item.rd = model.fabric_writes[model_write_index].rd;
        item.value = model.fabric_writes[model_write_index].value;
        insert_sorted(expected_done, item);
        model_write_index++;
      end
      while (model_store_index < model.stores.size()) begin
        expected_stores.push_back(model.stores[model_store_index]);
        model_store_index++;
      end
      while (1) begin
        bit have_expected;
        bit have_seen;
        have_expected = expected_done.size() != 0 && expected_done[0].cycle <= limit;
        have_seen = seen_done_index < seen_done.size() && seen_done[seen_done_index].cycle <= limit;
        if (!have_expected && !have_seen) break;
        if (!have_seen) fail($sformatf("core_done_valid missing in cycle %0d (rd r%0d)", expected_done[0].cycle, expected_done[0].rd));
        if (!have_expected) fail($sformatf("core_done_valid unexpected in cycle %0d (rd r%0d)", seen_done[seen_done_index].cycle, seen_done[seen_done_index].rd));
        if (expected_done[0].cycle != seen_done[seen_done_index].cycle || expected_done[0].rd != seen_done[seen_done_index].rd) begin
          fail($sformatf("core_done_valid in cycle %0d with r%0d, model says cycle %0d with r%0d",
                         seen_done[seen_done_index].cycle, seen_done[seen_done_index].rd, expected_done[0].cycle, expected_done[0].rd));
        end
        void'(expected_done.pop_front());
        seen_done_index++;
      end
      while (1) begin
        bit have_expected;
        bit have_seen;
        have_expected = expected_stores.size() != 0 && expected_stores[0].cycle <= limit;
        have_seen = seen_store_index < seen_stores.size() && seen_stores[seen_store_index].cycle <= limit;
        if (!have_expected && !have_seen) break;
        if (!have_seen) fail($sformatf("core_store_data_valid missing in cycle %0d", expected_stores[0].cycle));
        if (!have_expected) fail($sformatf("core_store_data_valid unexpected in cycle %0d", seen_stores[seen_store_index].cycle));

        // A register whose write due one edge after the reset's may or may
        // not have taken place shows either value, and the model keeps the one seen.
        if (expected_stores[0].cycle != seen_stores[seen_store_index].cycle
            || (expected_stores[0].value != seen_stores[seen_store_index].value
                && !(expected_stores[0].open && expected_stores[0].other == seen_stores[seen_store_index].value))) begin
          fail($sformatf("store data %h in cycle %0d, model says %h%s in cycle %0d",
                         seen_stores[seen_store_index].value, seen_stores[seen_store_index].cycle, expected_stores[0].value,
                         expected_stores[0].open ? $sformatf(" or %h", expected_stores[0].other) : "", expected_stores[0].cycle));
        end
        if (expected_stores[0].open) model.settle_register(expected_stores[0].rs, seen_stores[seen_store_index].value);
        void'(expected_stores.pop_front());
        seen_store_index++;
      end
    endtask

    // monitors and drivers, once a cycle at the falling edge of clk
    task step();
      bit axi_point;
      bit reset_now;
      bit release_now;
      bit axi_reset_now;
      axi_point = bus.cycle % 2 == 0;

      // resets
      reset_now = 0;
      release_now = 0;
      axi_reset_now = 0;
      if (rst_n_request != bus.rst_n) begin
        bus.rst_n = rst_n_request;
        if (!bus.rst_n) begin
          rst_n_low_from = bus.cycle;
          rst_n_take_edge = bus.cycle + 3;
          reset_now = 1;
        end else begin
          rst_n_high_from = bus.cycle;
          release_now = 1;
        end
      end
      if (axi_rst_n_request != bus.axi_rst_n) begin
        bus.axi_rst_n = axi_rst_n_request;
        if (!bus.axi_rst_n) begin
          axi_rst_n_low_from = bus.cycle;
          axi_take_edge = axi_edge_after(bus.cycle, 3);
          axi_reset_now = 1;
        end else begin
          axi_rst_n_high_from = bus.cycle;
        end
      end

      // Core outputs. They are read before a reset that falls in this cycle
      // reaches the fabric, so its done and store data valids are not kept.
      if (checking) begin
        if ($isunknown({bus.core_issue_ready, bus.core_load_ready, bus.core_store_ready, bus.core_done_valid, bus.core_store_data_valid})) begin
          fail("core control output unknown");
        end
        if (core_held() && (bus.core_issue_ready || bus.core_load_ready || bus.core_store_ready)) begin
          if (!bus.rst_n) fail($sformatf("a core ready is high after the fabric took the reset at edge %0d (rst_n fell in cycle %0d)", rst_n_take_edge, rst_n_low_from));
          else fail($sformatf("a core ready rose before the fifth clk edge after rst_n rose in cycle %0d", rst_n_high_from));
        end
        if (!bus.rst_n && !reset_now && (bus.core_done_valid || bus.core_store_data_valid)) fail("core_done_valid or core_store_data_valid during rst_n");
        if (!reset_now && bus.core_done_valid) seen_done.push_back('{bus.cycle, int'(bus.core_done_rd), '0});
        if (!reset_now && bus.core_store_data_valid) seen_stores.push_back('{bus.cycle, 0, bus.core_store_data});
      end
      track_reset_state();

      if (trace) begin
        $display("%0d rst %b%b issue %b%b %h %0d %0d %0d %0d load %b%b %0d store %b%b %0d done %b %0d sdv %b aw %b%b %h w %b%b b %b%b%0d ar %b%b %h r %b%b%0d %h",
                 bus.cycle, bus.rst_n, bus.axi_rst_n, bus.core_issue_valid, bus.core_issue_ready, bus.core_issue_opcode, bus.core_issue_rs1, bus.core_issue_rs2, bus.core_issue_rs3, bus.core_issue_rd,
                 bus.core_load_valid, bus.core_load_ready, bus.core_load_rd, bus.core_store_valid, bus.core_store_ready, bus.core_store_rs,
                 bus.core_done_valid, bus.core_done_rd, bus.core_store_data_valid, bus.s_axi_awvalid, bus.s_axi_awready, bus.s_axi_awaddr, bus.s_axi_wvalid, bus.s_axi_wready,
                 bus.s_axi_bvalid, bus.s_axi_bready, bus.s_axi_bresp, bus.s_axi_arvalid, bus.s_axi_arready, bus.s_axi_araddr, bus.s_axi_rvalid, bus.s_axi_rready, bus.s_axi_rresp, bus.s_axi_rdata);
      end

      // model, and the readies it expects in this cycle
      if (checking) begin
        if (reset_now) model.fabric_reset(bus.cycle);
        model.advance(bus.cycle);
        if (compare_enable && bus.core_issue_ready != model.issue_ready(bus.cycle)) fail($sformatf("core_issue_ready is %0d, model says %0d", bus.core_issue_ready, !bus.core_issue_ready));
        if (compare_enable && bus.core_load_ready != model.load_ready(bus.cycle)) fail($sformatf("core_load_ready is %0d, model says %0d", bus.core_load_ready, !bus.core_load_ready));
        if (compare_enable && bus.core_store_ready != model.store_ready(bus.cycle)) fail($sformatf("core_store_ready is %0d, model says %0d", bus.core_store_ready, !bus.core_store_ready));
        if (release_now) begin
          model.fabric_release(bus.cycle);
          read_back_open_registers();
        end
        if (compare_enable) compare_through(bus.cycle - 1);
        if (model.errors != 0) fail("the model saw a request that the rules do not allow");
        check_store_data(reset_now);
        if (core_hold && model.unsure_registers().size() == 0) core_hold = 0;
      end

      // core ports
      readies_before = {bus.core_issue_ready, bus.core_load_ready, bus.core_store_ready, bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_arready};
      drive_core();

      // AXI protocol and master
      if (checking) check_axi(axi_point, axi_reset_now);
      if (axi_point) drive_axi();
    endtask

    // After an rst_n whose last writes are not fixed, the registers that
    // they may have written are stored first, and no instruction or load is
    // shown until the model knows their values.
    function void read_back_open_registers();
      ixf_model::register_list_t open_registers;
      open_registers = model.unsure_registers();
      foreach (open_registers[k]) void'(push_store(open_registers[k]));
      if (open_registers.size() != 0) core_hold = 1;
    endfunction

    // core_store_data changes with its valid, or without it only at the
    // edges at which the reset lets it take a store's data, and holds
    // otherwise
    task check_store_data(bit reset_now);
      bit taken;
      if (!reset_now && bus.core_store_data_valid) begin
        held_store_data = bus.core_store_data;
        held_store_known = 1;
        return;
      end
      if (!held_store_known) begin
        held_store_data = bus.core_store_data;
        held_store_known = !$isunknown(bus.core_store_data);
        return;
      end
      if (bus.core_store_data === held_store_data) return;
      taken = 0;
      if (bus.cycle >= rst_n_low_from && bus.cycle <= rst_n_low_from + 4) begin
        foreach (model.quiet_store_data[k]) begin
          if (model.quiet_store_data[k].cycle == bus.cycle && model.quiet_store_data[k].value == bus.core_store_data) taken = 1;
        end
      end
      if (!taken) begin
        fail($sformatf("core_store_data changed from %h to %h without its valid (rst_n last fell in cycle %0d)", held_store_data,
                       bus.core_store_data, rst_n_low_from));
      end
      held_store_data = bus.core_store_data;
    endtask

    // Readies read before the valids were set, and again once the valids
    // have settled: a ready that follows its own valid, or falls at once
    // with a reset, fails here. The valids that a reset clears at once
    // must be low by then.
    logic [5:0] readies_before;

    task after_inputs();
      if (!checking) return;
      if (!bus.rst_n && (bus.core_done_valid || bus.core_store_data_valid)) fail("core_done_valid or core_store_data_valid still high after rst_n fell");
      if (!bus.axi_rst_n && (bus.s_axi_bvalid || bus.s_axi_rvalid)) fail("an AXI response valid still high after axi_rst_n fell");
      if (!bus.axi_rst_n && bus.sensor_alarm) fail("sensor_alarm still high after axi_rst_n fell");
      if ({bus.core_issue_ready, bus.core_load_ready, bus.core_store_ready, bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_arready} != readies_before) begin
        fail($sformatf("a ready changed between edges (issue, load, store, aw, w, ar: %b before, %b after)", readies_before,
                       {bus.core_issue_ready, bus.core_load_ready, bus.core_store_ready, bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_arready}));
      end
    endtask

    // Requests are shown while rst_n is low too: the readies alone decide
    // when they are taken.
    task drive_core();
      bit open;
      open = checking;

      // store, instruction, load: the order of one edge
      if (open && store_queue.size() != 0 && store_queue[0].not_before <= bus.cycle) begin
        bus.core_store_valid = 1'b1;
        bus.core_store_rs = 4'(store_queue[0].rs1);
        if (bus.core_store_ready) begin
          store_queue[0].handshake_edge = bus.cycle + 1;
          model.store(bus.cycle + 1, store_queue[0].rs1);
          void'(store_queue.pop_front());
        end
      end else begin
        bus.core_store_valid = 1'b0;
        bus.core_store_rs = 4'($urandom());
      end

      if (open && !core_hold && issue_enable && issue_queue.size() != 0 && issue_queue[0].not_before <= bus.cycle) begin
        bus.core_issue_valid = 1'b1;
        bus.core_issue_opcode = issue_queue[0].opcode;
        bus.core_issue_rs1 = 4'(issue_queue[0].rs1);
        bus.core_issue_rs2 = 4'(issue_queue[0].rs2);
        bus.core_issue_rs3 = 4'(issue_queue[0].rs3);
        bus.core_issue_rd = 4'(issue_queue[0].rd);
        if (bus.core_issue_ready) begin
          issue_queue[0].handshake_edge = bus.cycle + 1;
          model.issue(bus.cycle + 1, issue_queue[0].opcode, issue_queue[0].rs1, issue_queue[0].rs2, issue_queue[0].rs3, issue_queue[0].rd);
          if (issue_handshake_first < 0) issue_handshake_first = bus.cycle + 1;
          issue_handshake_last = bus.cycle + 1;
          issued_count++;
          void'(issue_queue.pop_front());
        end
      end else begin
        bus.core_issue_valid = 1'b0;
        {bus.core_issue_opcode, bus.core_issue_rs1, bus.core_issue_rs2, bus.core_issue_rs3, bus.core_issue_rd} = 24'($urandom());
      end

      if (open && !core_hold && load_queue.size() != 0 && load_queue[0].not_before <= bus.cycle) begin
        bus.core_load_valid = 1'b1;
        bus.core_load_rd = 4'(load_queue[0].rd);
        bus.core_load_data = load_queue[0].data;
        if (bus.core_load_ready) begin
          load_queue[0].handshake_edge = bus.cycle + 1;
          model.load(bus.cycle + 1, load_queue[0].rd, load_queue[0].data);
          void'(load_queue.pop_front());
        end
      end else begin
        bus.core_load_valid = 1'b0;
        bus.core_load_rd = 4'($urandom());
      end
    endtask

    task check_axi(bit axi_point, bit axi_reset_now);
      bit in_reset;
      in_reset = !bus.axi_rst_n && !axi_reset_now;
      if ($isunknown({bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_arready, bus.s_axi_bvalid, bus.s_axi_rvalid, bus.sensor_alarm})) begin
        fail("AXI control output or sensor_alarm unknown");
      end
      if (bus.s_axi_bvalid && $isunknown(bus.s_axi_bresp)) fail("s_axi_bresp unknown with s_axi_bvalid");
      if (bus.s_axi_rvalid && $isunknown(bus.s_axi_rresp)) fail("s_axi_rresp unknown with s_axi_rvalid");
      if (in_reset) begin
        if (bus.cycle >= axi_take_edge && (bus.s_axi_awready || bus.s_axi_wready || bus.s_axi_arready)) begin
          fail($sformatf("an AXI ready is high after the slave took the reset at edge %0d (axi_rst_n fell in cycle %0d)", axi_take_edge, axi_rst_n_low_from));
        end
        if (bus.s_axi_bvalid || bus.s_axi_rvalid) fail("an AXI response is valid while axi_rst_n is asserted");
        if (bus.sensor_alarm) fail("sensor_alarm is high while axi_rst_n is asserted");
      end
      if (bus.axi_rst_n && axi_rst_n_high_from >= 0 && bus.cycle < axi_edge_after(axi_rst_n_high_from, 5)
          && (bus.s_axi_awready || bus.s_axi_wready || bus.s_axi_arready)) begin
        fail($sformatf("an AXI ready rose before the fifth axi_clk edge after axi_rst_n rose in cycle %0d", axi_rst_n_high_from));
      end
      if (axi_point && bus.axi_rst_n && !axi_reset_now && !context_ready_allowed(bus.cycle - 1)) begin
        if (bus.s_axi_awready && bus.s_axi_awaddr < ADDR_CONTROL) fail($sformatf("s_axi_awready rose for a context write to 0x%04h with the fabric in reset", bus.s_axi_awaddr));
        if (bus.s_axi_arready && bus.s_axi_araddr < ADDR_CONTROL) fail($sformatf("s_axi_arready rose for a context read of 0x%04h with the fabric in reset", bus.s_axi_araddr));
      end

      // outputs change only at axi_clk edges
      if (axi_point && bus.axi_rst_n && !axi_reset_now && bus.cycle - axi_rst_n_low_from > 2) begin
        if ({bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_arready, bus.s_axi_bvalid, bus.s_axi_bresp, bus.s_axi_rvalid, bus.s_axi_rdata, bus.s_axi_rresp, bus.sensor_alarm}
            != {previous_awready, previous_wready, previous_arready, previous_bvalid, previous_bresp, previous_rvalid, previous_rdata, previous_rresp, previous_alarm}) begin
          fail("an AXI output changed between axi_clk edges");
        end
      end

      if (axi_point && bus.axi_rst_n && !axi_reset_now) begin
        if (bus.s_axi_awready != bus.s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
        if (bus.s_axi_awready && !(bus.s_axi_awvalid && bus.s_axi_wvalid)) fail("s_axi_awready without both write channels valid");
        if (bus.s_axi_arready && !bus.s_axi_arvalid) fail("s_axi_arready without s_axi_arvalid");
        if (bus.s_axi_awready && awready_last_point) fail("s_axi_awready high in two axi_clk cycles in a row");
        if (bus.s_axi_bvalid && !(write_busy && !aw_open && !w_open && b_open)) fail("s_axi_bvalid without an outstanding write");
        if (bus.s_axi_rvalid && !(read_busy && !ar_open && r_open)) fail("s_axi_rvalid without an outstanding read");
        if (bus.s_axi_rvalid && bus.s_axi_rresp == RESP_SLVERR && bus.s_axi_rdata != 0) fail("read data not 0 with SLVERR");
        if (bus.s_axi_bvalid && bus.s_axi_bresp != RESP_OKAY && bus.s_axi_bresp != RESP_SLVERR) fail("s_axi_bresp neither OKAY nor SLVERR");
        if (bus.s_axi_rvalid && bus.s_axi_rresp != RESP_OKAY && bus.s_axi_rresp != RESP_SLVERR) fail("s_axi_rresp neither OKAY nor SLVERR");
        if (point_bvalid && !previous_b_fire && (!bus.s_axi_bvalid || bus.s_axi_bresp != point_bresp)) begin
          fail("s_axi_bvalid or s_axi_bresp changed before the response was taken");
        end
        if (point_rvalid && !previous_r_fire && (!bus.s_axi_rvalid || bus.s_axi_rdata != point_rdata || bus.s_axi_rresp != point_rresp)) begin
          fail("s_axi_rvalid or its data changed before the response was taken");
        end
        awready_last_point = bus.s_axi_awready;
      end
      if (axi_point) begin
        point_bvalid = bus.s_axi_bvalid && bus.axi_rst_n;
        point_bresp = bus.s_axi_bresp;
        point_rvalid = bus.s_axi_rvalid && bus.axi_rst_n;
        point_rdata = bus.s_axi_rdata;
        point_rresp = bus.s_axi_rresp;
      end
      if (!bus.axi_rst_n) awready_last_point = 0;

      previous_awready = bus.s_axi_awready;
      previous_wready = bus.s_axi_wready;
      previous_arready = bus.s_axi_arready;
      previous_bvalid = bus.s_axi_bvalid;
      previous_bresp = bus.s_axi_bresp;
      previous_rvalid = bus.s_axi_rvalid;
      previous_rdata = bus.s_axi_rdata;
      previous_rresp = bus.s_axi_rresp;
      previous_alarm = bus.sensor_alarm;
    endtask

    // STATUS bit 10 is taken at the read's handshake edge, directly or from a
    // register one axi_clk edge older, so it is judged where those two agree.
    task check_status_reset_bit(int handshake_edge, bit seen);
      bit newer;
      bit older;
      newer = in_reset_before(handshake_edge);
      older = in_reset_before(handshake_edge - 2);
      if (newer == older && seen != newer) fail($sformatf("STATUS bit 10 is %0d at a read handshaken at edge %0d, with the fabric %s", seen, handshake_edge, newer ? "in reset" : "running"));
    endtask

    // AXI master: valids are set at a point and each handshake is counted at the
    // axi_clk edge that follows it
    task drive_axi();
      if (!bus.axi_rst_n && !(axi_keep_valids && bus.cycle < axi_take_edge)) begin
        if (write_busy) begin
          write_current.dropped = 1;
          write_current.done = 1;
          write_busy = 0;
        end
        if (read_busy) begin
          read_current.dropped = 1;
          read_current.done = 1;
          read_busy = 0;
        end
        {bus.s_axi_awvalid, bus.s_axi_wvalid, bus.s_axi_bready, bus.s_axi_arvalid, bus.s_axi_rready} = '0;
        {aw_open, w_open, b_open, aw_fire, w_fire, b_fire, ar_open, r_open, ar_fire, r_fire} = '0;
        previous_b_fire = 0;
        previous_r_fire = 0;
        return;
      end

      // write channels
      if (aw_fire) bus.s_axi_awvalid = 1'b0;
      if (w_fire) bus.s_axi_wvalid = 1'b0;
      if (b_fire) begin
        bus.s_axi_bready = 1'b0;
        write_current.done = 1;
        write_busy = 0;
      end
      {aw_fire, w_fire, b_fire} = '0;
      if (!write_busy && write_queue.size() != 0 && checking) begin
        write_current = write_queue.pop_front();
        write_busy = 1;
        aw_open = 1;
        w_open = 1;
        b_open = 1;
        address_wait = write_current.address_delay;
        data_wait = write_current.data_delay;
        response_wait = write_current.response_delay;
      end
      if (write_busy) begin
        if (aw_open && !bus.s_axi_awvalid) begin
          if (address_wait == 0) begin
            bus.s_axi_awvalid = 1'b1;
            bus.s_axi_awaddr = write_current.address;
          end else begin
            address_wait--;
          end
        end
        if (w_open && !bus.s_axi_wvalid) begin
          if (data_wait == 0) begin
            bus.s_axi_wvalid = 1'b1;
            bus.s_axi_wdata = write_current.data;
            bus.s_axi_wstrb = write_current.strobes;
          end else begin
            data_wait--;
          end
        end
        if (!aw_open && !w_open && b_open && !bus.s_axi_bready) begin
          if (response_wait == 0) bus.s_axi_bready = 1'b1;
          else response_wait--;
        end
        if (bus.s_axi_awvalid && bus.s_axi_awready) begin
          aw_fire = 1;
          aw_open = 0;
          write_current.address_edge = bus.cycle + 1;
        end
        if (bus.s_axi_wvalid && bus.s_axi_wready) begin
          w_fire = 1;
          w_open = 0;
        end
        if (bus.s_axi_bready && bus.s_axi_bvalid) begin
          b_fire = 1;
          b_open = 0;
          write_current.response = bus.s_axi_bresp;
          write_current.response_edge = bus.cycle + 1;

          // the model takes a context word at the edge of its response
          if (bus.s_axi_bresp == RESP_OKAY && write_current.address < 16'h2000) begin
            model.write_context_word(write_current.address[12:9], write_current.address[4:2], write_current.address[8:5],
                                     write_current.data, write_current.strobes, bus.cycle + 1);
          end
        end
      end

      // read channels
      if (ar_fire) bus.s_axi_arvalid = 1'b0;
      if (r_fire) begin
        bus.s_axi_rready = 1'b0;
        read_current.done = 1;
        read_busy = 0;
      end
      {ar_fire, r_fire} = '0;
      if (!read_busy && read_queue.size() != 0 && checking) begin
        read_current = read_queue.pop_front();
        read_busy = 1;
        bus.s_axi_arvalid = 1'b1;
        bus.s_axi_araddr = read_current.address;
        ar_open = 1;
        r_open = 1;
        read_wait = read_current.response_delay;
      end
      if (read_busy) begin
        if (!ar_open && r_open && !bus.s_axi_rready) begin
          if (read_wait == 0) bus.s_axi_rready = 1'b1;
          else read_wait--;
        end
        if (bus.s_axi_arvalid && bus.s_axi_arready) begin
          ar_fire = 1;
          ar_open = 0;
          read_current.address_edge = bus.cycle + 1;
        end
        if (bus.s_axi_rready && bus.s_axi_rvalid) begin
          r_fire = 1;
          r_open = 0;
          read_current.response = bus.s_axi_rresp;
          read_current.read_data = bus.s_axi_rdata;
          read_current.response_edge = bus.cycle + 1;
          if (checking && read_current.address[15:2] == ADDR_STATUS[15:2] && bus.s_axi_rresp == RESP_OKAY) check_status_reset_bit(read_current.address_edge, bus.s_axi_rdata[10]);
        end
      end
      previous_b_fire = b_fire;
      previous_r_fire = r_fire;
    endtask


    // ------------------------------------------------------------------
    // test helpers

    bit [127:0] shadow [REGS];
    ixf_image images [CONTEXTS];
    bit [31:0] scratch [int];

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    task wait_until_cycle(int target);
      while (bus.cycle < target) @(posedge bus.clk);
    endtask

    function core_request push_issue(int context_id, int variant, int class_id, int rs1, int rs2, int rs3, int rd, int not_before = 0);
      core_request request;
      request = new(ISSUE, not_before);
      request.opcode = make_opcode(context_id, variant, class_id);
      request.rs1 = rs1;
      request.rs2 = rs2;
      request.rs3 = rs3;
      request.rd = rd;
      issue_queue.push_back(request);
      return request;
    endfunction

    function core_request push_load(int rd, bit [127:0] data, int not_before = 0);
      core_request request;
      request = new(LOAD, not_before);
      request.rd = rd;
      request.data = data;
      load_queue.push_back(request);
      return request;
    endfunction

    function core_request push_store(int rs, int not_before = 0);
      core_request request;
      request = new(STORE, not_before);
      request.rs1 = rs;
      store_queue.push_back(request);
      return request;
    endfunction

    function axi_transfer push_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
      axi_transfer transfer;
      transfer = new();
      transfer.write = 1;
      transfer.address = address;
      transfer.data = data;
      transfer.strobes = strobes;
      transfer.data_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      transfer.address_delay = transfer.data_delay == 0 && $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      transfer.response_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      write_queue.push_back(transfer);
      return transfer;
    endfunction

    function axi_transfer push_read(bit [15:0] address);
      axi_transfer transfer;
      transfer = new();
      transfer.write = 0;
      transfer.address = address;
      transfer.response_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      read_queue.push_back(transfer);
      return transfer;
    endfunction

    task wait_transfer(axi_transfer transfer, int limit = 400);
      int start;
      start = bus.cycle;
      while (!transfer.done) begin
        if (bus.cycle - start > limit) fail($sformatf("AXI %s of 0x%04h got no response", transfer.write ? "write" : "read", transfer.address));
        @(posedge bus.clk);
      end
    endtask

    task axi_write(bit [15:0] address, bit [31:0] data, bit [1:0] expected, bit [3:0] strobes = 4'hF);
      axi_transfer transfer;
      transfer = push_write(address, data, strobes);
      wait_transfer(transfer);
      if (transfer.response != expected) fail($sformatf("write of 0x%04h answered %0d, expected %0d", address, transfer.response, expected));
    endtask

    task axi_read(bit [15:0] address, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
      axi_transfer transfer;
      transfer = push_read(address);
      wait_transfer(transfer);
      if (transfer.response != expected) fail($sformatf("read of 0x%04h answered %0d, expected %0d", address, transfer.response, expected));
      data = transfer.read_data;
    endtask

    task expect_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
      bit [31:0] data;
      axi_read(address, data);
      if ((data & mask) != (expected & mask)) fail($sformatf("read of 0x%04h gave %h, expected %h", address, data & mask, expected & mask));
    endtask

    // whole context through AXI
    task write_context(int context_id, ixf_image image);
      string why;
      axi_transfer transfers [$];
      if (!image.legal(why)) fail($sformatf("generated context %0d is not legal: %s", context_id, why));
      images[context_id] = image;
      for (int w = 0; w < CONFIG_WORDS; w++) begin
        for (int sram = 0; sram < 8; sram++) transfers.push_back(push_write(context_address(context_id, w, sram), image.sram_word(sram, w)));
      end
      foreach (transfers[k]) begin
        wait_transfer(transfers[k]);
        if (transfers[k].response != RESP_OKAY) fail($sformatf("context write of 0x%04h refused", transfers[k].address));
      end
    endtask

    // a word whose write was refused or dropped, as read back afterwards
    function void model_context_word(bit [15:0] address, bit [31:0] data);
      model.write_context_word(address[12:9], address[4:2], address[8:5], data, 4'hF, bus.cycle + 1);
    endfunction

    function bit idle();
      return issue_queue.size() == 0 && load_queue.size() == 0 && store_queue.size() == 0
          && write_queue.size() == 0 && read_queue.size() == 0 && !write_busy && !read_busy;
    endfunction

    // until every request is answered and the model has nothing in flight
    task drain(int limit = 3000);
      int start;
      start = bus.cycle;
      while (!idle() || model.busy() != 0) begin
        if (bus.cycle - start > limit) fail("requests still waiting after the drain limit");
        @(posedge bus.clk);
      end
      wait_cycles(8);
    endtask

    task load_registers(bit corners = 0);
      for (int r = 0; r < REGS; r++) begin
        shadow[r] = corners ? corner_word() : random_word();
        void'(push_load(r, shadow[r]));
      end
      drain();
    endtask

    // store one register from an idle fabric and return the value seen
    task read_register(int r, output bit [127:0] value);
      int count;
      int start;
      start = bus.cycle;
      count = seen_stores.size();
      void'(push_store(r));
      while (seen_stores.size() == count) begin
        if (bus.cycle - start > 2000) fail($sformatf("store of r%0d returned nothing", r));
        @(posedge bus.clk);
      end
      value = seen_stores[$].value;
    endtask

    // context reads checked once answered
    axi_transfer pending_reads [$];
    bit [31:0] pending_expected [$];

    function void push_context_read(int context_id, int w, int sram);
      pending_reads.push_back(push_read(context_address(context_id, w, sram)));
      pending_expected.push_back(images[context_id].sram_word(sram, w));
    endfunction

    task check_pending_reads();
      while (pending_reads.size() != 0) begin
        wait_transfer(pending_reads[0], 4000);
        if (pending_reads[0].response != RESP_OKAY || pending_reads[0].read_data != pending_expected[0]) begin
          fail($sformatf("context read of 0x%04h gave %h (response %0d), expected %h", pending_reads[0].address,
                         pending_reads[0].read_data, pending_reads[0].response, pending_expected[0]));
        end
        void'(pending_reads.pop_front());
        void'(pending_expected.pop_front());
      end
    endtask

    function int done_cycle(int rd, int after);
      foreach (seen_done[k]) begin
        if (seen_done[k].rd == rd && seen_done[k].cycle >= after) return seen_done[k].cycle;
      end
      return -1;
    endfunction

    function int store_cycle(int after);
      foreach (seen_stores[k]) begin
        if (seen_stores[k].cycle >= after) return k;
      end
      return -1;
    endfunction

    task expect_done(int rd, int after, int expected, string what);
      int seen;
      seen = done_cycle(rd, after);
      if (seen != expected) fail($sformatf("%s: core_done_valid for r%0d in cycle %0d, expected %0d", what, rd, seen, expected));
    endtask

    task expect_store(int after, int expected_cycle, bit [127:0] expected, string what);
      int index;
      index = store_cycle(after);
      if (index < 0) fail($sformatf("%s: no store data", what));
      if (seen_stores[index].cycle != expected_cycle || seen_stores[index].value != expected) begin
        fail($sformatf("%s: store data %h in cycle %0d, expected %h in cycle %0d", what, seen_stores[index].value,
                       seen_stores[index].cycle, expected, expected_cycle));
      end
    endtask

    function bit [127:0] result_of(int context_id, int variant, int class_id, int rs1, int rs2, int rs3);
      return images[context_id].compute(class_id, 2'(variant), shadow[rs1], shadow[rs2], shadow[rs3]);
    endfunction

    task expect_register(int r, bit [127:0] expected, string what);
      bit [127:0] value;
      read_register(r, value);
      if (value != expected) fail($sformatf("%s: r%0d holds %h, expected %h", what, r, value, expected));
    endtask

    // the first instruction of a context loads it
    task touch_context(int context_id);
      void'(push_issue(context_id, 0, 0, 0, 1, 2, 15));
      drain();
      shadow[15] = result_of(context_id, 0, 0, 0, 1, 2);
    endtask

    task reset_fabric(int low_cycles);
      rst_n_request = 1'b0;
      wait_cycles(low_cycles);
      rst_n_request = 1'b1;
    endtask

    task finish_run();
      check_pending_reads();
      drain();
      for (int r = 0; r < REGS; r++) void'(push_store(r));
      drain();
      wait_cycles(4);
      compare_through(bus.cycle - 1);
      if (expected_done.size() != 0 || expected_stores.size() != 0) fail("the model expects outputs that never came");
      $display("checked %0d results and %0d stores in %0d cycles", seen_done.size(), seen_stores.size(), bus.cycle);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    endtask

    // ------------------------------------------------------------------
    // runs

    // steady one-row stream: throughput, latency and the power workload
    task run_workload();
      int rng;
      int stream;
      int first_edge;
      int last_done;
      int window_start;
      int window_end;
      int accepted;
      int done_before;
      int loads_at [int];
      core_request requests [$];
      core_request probe;
      write_context(0, random_image(1));
      load_registers();
      touch_context(0);

      // one instruction alone
      probe = push_issue(0, 1, 2, 3, 4, 5, 8, bus.cycle + 2);
      drain();
      if (done_cycle(8, probe.handshake_edge) < 0) fail("latency probe never completed");
      $display("FIGURE alu_latency_cycles %0d", done_cycle(8, probe.handshake_edge) + 1 - probe.handshake_edge);
      if (done_cycle(8, probe.handshake_edge) + 1 - probe.handshake_edge > 5) fail("one-row latency above 5 cycles");
      shadow[8] = result_of(0, 1, 2, 3, 4, 5);

      // Sources come from r0 to r7 and destinations rotate over r8 to r15, so
      // no instruction waits on another. A load refreshes one source every 16
      // cycles, and that register is left out of sources near it.
      stream = 3000;
      rng = bus.cycle + 4;
      done_before = seen_done.size();
      for (int i = 0; i < stream; i++) begin
        if (i % 16 == 8) begin
          loads_at[i] = (i / 16) % 8;
          void'(push_load(loads_at[i], random_word(), rng + i));
        end
      end
      for (int i = 0; i < stream; i++) begin
        int sources [3];
        foreach (sources[k]) begin
          bit near;
          do begin
            sources[k] = $urandom_range(0, 7);
            near = 0;
            for (int j = i - 8; j <= i + 8; j++) if (loads_at.exists(j) && loads_at[j] == sources[k]) near = 1;
          end while (near);
        end
        requests.push_back(push_issue(0, $urandom_range(0, 3), $urandom_range(0, 3), sources[0], sources[1], sources[2], 8 + i % 8, rng));
        if (i % 4 == 3) void'(push_store(8 + i % 8, rng + i + 1));
      end
      drain(stream + 500);
      first_edge = requests[0].handshake_edge;
      last_done = seen_done[$].cycle;
      if (seen_done.size() - done_before != stream) fail($sformatf("%0d of %0d instructions completed", seen_done.size() - done_before, stream));

      // steady window, away from the ends of the stream
      window_start = first_edge + 100;
      window_end = first_edge + stream - 100;
      accepted = 0;
      foreach (requests[k]) if (requests[k].handshake_edge >= window_start && requests[k].handshake_edge < window_end) accepted++;
      $display("FIGURE issue_rate %0.3f", real'(accepted) / real'(window_end - window_start));
      $display("FIGURE cycles %0d", last_done + 1 - (first_edge - 1));
      if (last_done + 1 - (first_edge - 1) != stream + 4) fail($sformatf("%0d instructions took %0d cycles, not N + 4", stream, last_done + 2 - first_edge));
      if (accepted != window_end - window_start) fail("issue rate below one instruction per cycle");
    endtask

    // the interface page's example table and the ordering cases
    task run_hazards();
      int b;
      int after;
      bit [127:0] old_value;
      bit [127:0] loaded;
      bit [127:0] expected;
      int ready_low [$];
      write_context(0, random_image(1));
      write_context(1, random_image(1));
      load_registers();
      touch_context(0);

      // I1 (rd r1) at edge b, store r1 at edge b+1
      b = bus.cycle + 3;
      void'(push_issue(0, 1, 0, 2, 3, 4, 1, b - 1));
      void'(push_store(1, b));
      drain();
      expected = result_of(0, 1, 0, 2, 3, 4);
      expect_done(1, b, b + 3, "instruction then store");
      expect_store(b, b + 6, expected, "instruction then store");
      shadow[1] = expected;

      // store r5 and I1 (rd r5) at edge b
      b = bus.cycle + 3;
      void'(push_store(5, b - 1));
      void'(push_issue(0, 2, 1, 6, 7, 8, 5, b - 1));
      drain();
      expect_store(b, b + 2, shadow[5], "store and instruction at one edge");
      expect_done(5, b, b + 4, "store and instruction at one edge");
      shadow[5] = result_of(0, 2, 1, 6, 7, 8);

      // I1 (rs1 r5) and load r5 at edge b, twice as the table has it
      repeat (2) begin
        b = bus.cycle + 3;
        loaded = random_word();
        void'(push_issue(0, 0, 3, 5, 6, 7, 9, b - 1));
        void'(push_load(5, loaded, b - 1));
        drain();
        expect_done(9, b, b + 3, "instruction and load at one edge");
        shadow[9] = result_of(0, 0, 3, 5, 6, 7);
        shadow[5] = loaded;
        expect_register(9, shadow[9], "instruction and load at one edge");
        expect_register(5, loaded, "instruction and load at one edge");
      end

      // load r5 at edge b, I1 (rs1 r5) at edge b+1
      b = bus.cycle + 3;
      loaded = random_word();
      void'(push_load(5, loaded, b - 1));
      void'(push_issue(0, 3, 2, 5, 5, 1, 10, b));
      drain();
      shadow[5] = loaded;
      expect_done(10, b, b + 4, "load then instruction");
      shadow[10] = result_of(0, 3, 2, 5, 5, 1);
      expect_register(10, shadow[10], "load then instruction");

      // I0 (rs1 r5, context miss) at b, load r5 at b+1, I1 (rs1 r5) at b+2
      b = bus.cycle + 3;
      loaded = random_word();
      void'(push_issue(1, 1, 1, 5, 2, 3, 11, b - 1));
      void'(push_load(5, loaded, b));
      void'(push_issue(1, 2, 3, 5, 4, 6, 12, b + 1));
      drain();
      expect_done(11, b, b + 23, "context miss then load");
      expected = result_of(1, 1, 1, 5, 2, 3);
      shadow[5] = loaded;
      shadow[11] = expected;
      shadow[12] = result_of(1, 2, 3, 5, 4, 6);
      expect_register(11, shadow[11], "context miss then load, I0");
      expect_register(12, shadow[12], "context miss then load, I1");
      expect_register(5, loaded, "context miss then load");

      // Store r7 waits on the write of r7, and I2 (rd r7), younger, waits for
      // the store, so it dispatches one cycle after the store executes.
      touch_context(0);
      b = bus.cycle + 3;
      void'(push_issue(0, 0, 0, 1, 2, 3, 7, b - 1));
      void'(push_store(7, b));
      void'(push_issue(0, 1, 1, 4, 5, 6, 7, b + 1));
      drain();
      expect_store(b, b + 6, result_of(0, 0, 0, 1, 2, 3), "store waiting on a write");
      expect_done(7, b, b + 3, "store waiting on a write, I1");
      expect_done(7, b + 4, b + 8, "younger writer behind a waiting store");
      shadow[7] = result_of(0, 1, 1, 4, 5, 6);

      // I1, I2 behind I1 and I3 in the skid entry
      b = bus.cycle + 3;
      void'(push_issue(0, 0, 1, 2, 3, 4, 1, b - 1));
      void'(push_issue(0, 1, 2, 1, 3, 4, 2, b));
      void'(push_issue(0, 2, 3, 5, 6, 8, 3, b + 1));
      void'(push_issue(0, 3, 0, 6, 8, 9, 4, b + 2));
      for (int k = b; k < b + 8; k++) begin
        wait_until_cycle(k);
        @(negedge bus.clk);
        #1;
        if (!bus.core_issue_ready) ready_low.push_back(k);
      end
      drain();
      if (ready_low.size() != 3 || ready_low[0] != b + 2 || ready_low[2] != b + 4) fail("core_issue_ready not low in exactly cycles b+2 to b+4 of the skid case");
      expect_done(1, b, b + 3, "skid case, I1");
      expect_done(2, b, b + 7, "skid case, I2");
      expect_done(3, b, b + 8, "skid case, I3");
      expect_done(4, b, b + 9, "skid case, I4");
      if (seen_done[$].cycle != b + 9 || seen_done[$-1].cycle != b + 8 || seen_done[$-2].cycle != b + 7) fail("skid case retired out of order or twice");
      shadow[1] = result_of(0, 0, 1, 2, 3, 4);
      shadow[2] = result_of(0, 1, 2, 1, 3, 4);
      shadow[3] = result_of(0, 2, 3, 5, 6, 8);
      shadow[4] = result_of(0, 3, 0, 6, 8, 9);

      // A load waits on an older instruction behind a context miss. The
      // younger writer I1 waits for the load, and the youngest, a store of the
      // same register, waits for I1 and returns its result.
      b = bus.cycle + 3;
      loaded = random_word();
      void'(push_issue(1, 0, 0, 3, 4, 5, 6, b - 1));
      void'(push_load(3, loaded, b));
      void'(push_issue(1, 1, 2, 1, 2, 4, 3, b + 1));
      void'(push_store(3, b + 2));
      drain();
      expected = result_of(1, 0, 0, 3, 4, 5);
      shadow[6] = expected;
      shadow[3] = result_of(1, 1, 2, 1, 2, 4);
      if (done_cycle(3, b) < 0) fail("writer behind a waiting load never completed");
      expect_store(b, done_cycle(3, b) + 3, shadow[3], "store behind a writer behind a waiting load");
      expect_register(3, shadow[3], "writer behind a waiting load");
      expect_register(6, shadow[6], "context miss reading the old value");

      // a store waiting on a write is not overtaken by a younger load
      b = bus.cycle + 3;
      loaded = random_word();
      void'(push_issue(1, 2, 1, 7, 8, 9, 13, b - 1));
      void'(push_store(13, b));
      void'(push_load(13, loaded, b + 1));
      drain();
      expect_store(b, b + 6, result_of(1, 2, 1, 7, 8, 9), "store ahead of a younger load");
      shadow[13] = loaded;
      expect_register(13, loaded, "load behind a waiting store");

      // all four kinds of dependence at random, checked by the model
      for (int i = 0; i < 400; i++) begin
        if ($urandom_range(0, 3) != 0) void'(push_issue($urandom_range(0, 20) == 0 ? 1 : 0, $urandom_range(0, 3), $urandom_range(0, 3),
                                                      $urandom_range(0, 5), $urandom_range(0, 5), $urandom_range(0, 5), $urandom_range(0, 5), bus.cycle + i));
        if ($urandom_range(0, 3) == 0) void'(push_load($urandom_range(0, 5), random_word(), bus.cycle + i));
        if ($urandom_range(0, 3) == 0) void'(push_store($urandom_range(0, 5), bus.cycle + i));
      end
    endtask

    // random traffic through a chained class and its neighbours
    task run_chain();
      core_request probe;
      write_context(0, chain_image());

      // Seven contexts of three chained tiles, starting from every tile in turn,
      // so every hop carries a word and its carries.
      for (int c = 1; c < 8; c++) write_context(c, varied_image(3, (c - 1) % TILES, 50));
      load_registers(1);
      touch_context(0);
      probe = push_issue(0, 2, 0, 1, 2, 3, 4, bus.cycle + 2);
      drain();
      if (done_cycle(4, probe.handshake_edge) + 1 - probe.handshake_edge != images[0].latency[0]) begin
        fail($sformatf("chained class does not write %0d cycles after its handshake", images[0].latency[0]));
      end
      for (int i = 0; i < 1040; i++) begin
        int gap;
        core_request request;
        gap = $urandom_range(0, 4) == 0 ? $urandom_range(1, 5) : 0;
        repeat (gap) begin
          @(posedge bus.clk);
          store_followed();
        end
        while (issue_queue.size() > 2) begin
          @(posedge bus.clk);
          store_followed();
        end
        request = push_issue(i < 200 ? 0 : 1 + (i - 200) / 120, $urandom_range(0, 3), i < 200 && $urandom_range(0, 5) < 3 ? 0 : $urandom_range(0, 3),
                             $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15));
        if ($urandom_range(0, 9) != 0) follow(request);
        if ($urandom_range(0, 9) == 0) void'(push_load($urandom_range(0, 15), corner_word()));
        if ($urandom_range(0, 9) == 0) void'(push_store($urandom_range(0, 15)));
      end
      while (followed.size() != 0) begin
        @(posedge bus.clk);
        store_followed();
      end
    endtask

    // A xor B xor C and the products, checked here and not only by the model
    task run_datapath();
      write_context(0, datapath_image());
      load_registers(1);
      touch_context(0);
      for (int i = 0; i < 60; i++) begin
        int sources [3];
        bit [127:0] value;
        foreach (sources[k]) sources[k] = $urandom_range(0, 11);
        void'(push_issue(0, $urandom_range(0, 3), 0, sources[0], sources[1], sources[2], 12));
        void'(push_issue(0, $urandom_range(0, 3), 1, sources[0], sources[1], sources[2], 13));
        void'(push_issue(0, $urandom_range(0, 3), 2, sources[0], sources[1], sources[2], 14));
        void'(push_issue(0, $urandom_range(0, 3), 3, sources[0], sources[1], sources[2], 15));
        drain();
        read_register(12, value);
        if (value != (shadow[sources[0]] ^ shadow[sources[1]] ^ shadow[sources[2]])) fail($sformatf("A xor B xor C gave %h", value));
        read_register(13, value);
        for (int lane = 0; lane < 4; lane++) begin
          if (value[32*lane +: 32] != datapath_product(shadow[sources[0]], shadow[sources[1]], lane)) fail($sformatf("product lane %0d gave %h", lane, value[32*lane +: 32]));
        end

        // classes 2 and 3 against the model
        read_register(14, value);
        read_register(15, value);
        if (i % 4 == 0) begin
          int r;
          r = $urandom_range(0, 11);
          shadow[r] = corner_word();
          void'(push_load(r, shadow[r]));
          drain();
        end
      end
    endtask

    // context switches, context memory accesses and refused accesses
    task run_contexts();
      bit [31:0] data;
      int b;
      int load_cycles;
      ixf_image changed;
      bit [31:0] words [8][16];
      axi_transfer first;
      axi_transfer second;
      core_request probe;
      for (int c = 0; c < 3; c++) write_context(c, random_image(c == 0, 30, 25));
      load_registers();

      // a context load from an idle fabric adds 20 cycles
      probe = push_issue(0, 0, 1, 1, 2, 3, 4, bus.cycle + 2);
      wait_cycles(8);
      expect_read(ADDR_STATUS, 32'h0000_0200, 32'h0000_0600);
      drain();
      load_cycles = done_cycle(4, probe.handshake_edge) + 1 - probe.handshake_edge - 4;
      $display("FIGURE context_load_cycles %0d", load_cycles);
      if (load_cycles != 20) fail($sformatf("context load added %0d cycles, not 20", load_cycles));
      expect_read(ADDR_STATUS, 32'h0000_0100, 32'h0000_07F0);

      // switches back and forth
      for (int i = 0; i < 300; i++) begin
        while (issue_queue.size() > 2) @(posedge bus.clk);
        void'(push_issue($urandom_range(0, 9) == 0 ? $urandom_range(0, 2) : i / 100, $urandom_range(0, 3), $urandom_range(0, 3),
                         $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15)));
        if ($urandom_range(0, 7) == 0) void'(push_store($urandom_range(0, 15)));
        if ($urandom_range(0, 7) == 0) push_context_read($urandom_range(0, 2), $urandom_range(0, 15), $urandom_range(0, 7));
      end
      void'(push_issue(2, 0, 0, 1, 2, 3, 4));
      check_pending_reads();
      drain();
      expect_read(ADDR_STATUS, 32'h0000_0120, 32'h0000_07F0);

      // the random destinations above left the shadow copy behind
      load_registers();

      // reads of the context memory, also unaligned
      for (int i = 0; i < 40; i++) begin
        int c;
        int w;
        int sram;
        c = $urandom_range(0, 2);
        w = $urandom_range(0, 15);
        sram = $urandom_range(0, 7);
        expect_read(context_address(c, w, sram) | 16'($urandom_range(0, 3)), images[c].sram_word(sram, w));
      end

      // byte strobes, in a context that is not loaded
      axi_write(context_address(9, 3, 4), 32'h1122_3344, RESP_OKAY);
      axi_write(context_address(9, 3, 4), 32'hAABB_CCDD, RESP_OKAY, 4'b0101);
      expect_read(context_address(9, 3, 4), 32'h11BB_33DD);

      // refused accesses
      axi_read(16'h2018, data, RESP_SLVERR);
      axi_read(16'h4000, data, RESP_SLVERR);
      axi_read(16'hFFFC, data, RESP_SLVERR);
      axi_write(16'h2018, 32'h1, RESP_SLVERR);
      axi_write(16'h8000, 32'h1, RESP_SLVERR);
      axi_write(ADDR_TEMPERATURE, 32'h3FF, RESP_SLVERR);
      axi_write(ADDR_PROCESS, 32'h3FF, RESP_SLVERR);
      axi_write(ADDR_STATUS, 32'hFFFF, RESP_SLVERR);
      expect_read(ADDR_STATUS, 32'h0000_0120, 32'h0000_07F0);

      // a read and a write waiting together: the other kind than the last goes first
      expect_read(ADDR_THRESHOLD, 32'h300);
      // Both write channels go valid with the read, or the write would not be waiting.
      first = push_write(context_address(9, 5, 1), 32'h5555_0000);
      first.address_delay = 0;
      first.data_delay = 0;
      second = push_read(context_address(9, 3, 4));
      wait_transfer(first);
      wait_transfer(second);
      if (first.address_edge > second.address_edge) fail("after a read, a waiting read went ahead of a waiting write");
      axi_write(context_address(9, 4, 1), 32'h5555_0001, RESP_OKAY);
      first = push_read(context_address(9, 4, 1));
      second = push_write(context_address(9, 4, 1), 32'h5555_0002);
      second.address_delay = 0;
      second.data_delay = 0;
      wait_transfer(first);
      wait_transfer(second);
      if (first.address_edge > second.address_edge) fail("after a write, a waiting write went ahead of a waiting read");
      if (first.read_data != 32'h5555_0001) fail("read of a word written just before it");

      // an AXI write into the loaded context: the next instruction reloads it
      touch_context(1);
      changed = new();
      for (int sram = 0; sram < 8; sram++) for (int w = 0; w < 16; w++) words[sram][w] = images[1].sram_word(sram, w);
      changed.from_sram_words(words);
      for (int t = 0; t < TILES; t++) for (int r = 0; r < ROWS; r++) for (int s = 0; s < 8; s++) changed.op0[t][r][s] = 3'(changed.op0[t][r][s] + 1 + t);
      for (int sram = 0; sram < 8; sram++) begin
        for (int w = 0; w < 16; w++) begin
          bit [31:0] old_word;
          bit [31:0] new_word;
          bit [3:0] strobes;
          axi_transfer transfer;
          old_word = images[1].sram_word(sram, w);
          new_word = changed.sram_word(sram, w);
          if (old_word == new_word) continue;
          for (int k = 0; k < 4; k++) strobes[k] = old_word[8*k +: 8] != new_word[8*k +: 8];

          // bytes outside the strobes carry junk, which must not be written
          transfer = push_write(context_address(1, w, sram), new_word ^ ({{8{~strobes[3]}}, {8{~strobes[2]}}, {8{~strobes[1]}}, {8{~strobes[0]}}} & 32'h5A5A_5A5A), strobes);
          wait_transfer(transfer);
          if (transfer.response != RESP_OKAY) fail("write into the loaded context refused");
        end
      end
      images[1] = changed;
      b = bus.cycle + 3;
      probe = push_issue(1, 0, 0, 1, 2, 3, 5, b - 1);
      drain();
      if (done_cycle(5, b) != b + 20 + changed.latency[0] - 1) fail("instruction after a write into the loaded context did not reload it");
      expect_register(5, changed.compute(0, 0, shadow[1], shadow[2], shadow[3]), "instruction after a write into the loaded context");
      shadow[5] = changed.compute(0, 0, shadow[1], shadow[2], shadow[3]);
      for (int sram = 0; sram < 8; sram++) for (int w = 0; w < 16; w++) expect_read(context_address(1, w, sram), changed.sram_word(sram, w));
    endtask

    // A write into a context while it loads waits for the load and then marks
    // it stale. Whether the instruction that caused the load dispatches before
    // or after that mark is not fixed, so only one word changes and either
    // result is accepted. The model is not used after this part.
    task contexts_loading_write();
      int b;
      int w;
      int sram;
      int attempts;
      bit [31:0] words [8][16];
      bit [127:0] old_result;
      bit [127:0] new_result;
      bit [127:0] value;
      bit first_old;
      string why;
      ixf_image changed;
      axi_transfer transfer;
      drain();
      compare_through(bus.cycle - 1);
      compare_enable = 0;

      // one bit of one word that keeps the context legal and changes class 0 for these operands
      old_result = images[2].compute(0, 1, shadow[4], shadow[5], shadow[6]);
      attempts = 0;
      do begin
        if (++attempts > 500) fail("no one-bit change of context 2 changes its class 0 result");
        for (int k = 0; k < 8; k++) for (int j = 0; j < 16; j++) words[k][j] = images[2].sram_word(k, j);
        sram = $urandom_range(0, 7);
        w = $urandom_range(0, 15);
        words[sram][w][$urandom_range(0, 31)] ^= 1'b1;
        changed = new();
        changed.from_sram_words(words);
        new_result = changed.compute(0, 1, shadow[4], shadow[5], shadow[6]);
      end while (!changed.legal(why) || new_result == old_result);

      b = bus.cycle + 3;
      void'(push_issue(2, 1, 0, 4, 5, 6, 7, b - 1));
      wait_until_cycle(b + 2);
      transfer = push_write(context_address(2, w, sram), words[sram][w]);
      wait_transfer(transfer);
      if (transfer.response != RESP_OKAY) fail("write into the loading context refused");
      if (transfer.response_edge < b + 17) fail("the write into the loading context was answered before the load ended");
      drain();
      read_register(7, value);
      if (value != old_result && value != new_result) fail("instruction that caused the load got neither context's result");
      first_old = value == old_result;
      $display("write into a loading context: the instruction that caused the load ran on the %s word", first_old ? "old" : "new");
      images[2] = changed;

      // The next instruction reloads only if the first one ran on the old word.
      b = bus.cycle + 3;
      void'(push_issue(2, 1, 0, 4, 5, 6, 8, b - 1));
      drain();
      read_register(8, value);
      if (value != new_result) fail("instruction after a write into the loading context used the old word");
      if (done_cycle(8, b) != b + (first_old ? 20 : 0) + changed.latency[0] - 1) fail("instruction after a write into the loading context did not reload it");
    endtask

    // sensor registers, the alarm and its reset
    task run_sensor();
      bit [31:0] data;
      int start;
      thermal_sensor_stim_pkg::temperature_code = 10'h100;
      thermal_sensor_stim_pkg::process_code = 10'h155;
      expect_read(ADDR_CONTROL, 32'h1);
      expect_read(ADDR_THRESHOLD, 32'h300);
      expect_read(ADDR_MEASURE, 32'h0);
      expect_read(ADDR_TEMPERATURE, 32'h0);
      expect_read(ADDR_PROCESS, 32'h0);

      // MEASURE without its start bit requests nothing
      axi_write(ADDR_MEASURE, 32'h2, RESP_OKAY);
      expect_read(ADDR_MEASURE, 32'h0);

      // nothing is taken in the first 256 axi_clk cycles
      wait_until_cycle(axi_rst_n_high_from + 2 * 256 - 20);
      expect_read(ADDR_TEMPERATURE, 32'h0);
      wait_cycles(2 * 80);
      expect_read(ADDR_TEMPERATURE, 32'h1_0100);
      expect_read(ADDR_PROCESS, 32'h0);
      if (bus.sensor_alarm) fail("alarm with the code below the threshold");

      // the alarm follows the code and the threshold
      thermal_sensor_stim_pkg::temperature_code = 10'h300;
      start = bus.cycle;
      while (!bus.sensor_alarm) begin
        if (bus.cycle - start > 2 * 120) fail("alarm did not rise with the code at the threshold");
        @(posedge bus.clk);
      end
      expect_read(ADDR_STATUS, 32'h1, 32'h1);
      axi_write(ADDR_THRESHOLD, 32'hFFFF_F301, RESP_OKAY, 4'b0000);
      expect_read(ADDR_THRESHOLD | 16'h3, 32'h301);
      wait_cycles(8);
      if (bus.sensor_alarm) fail("alarm stayed high above the new threshold");
      axi_write(ADDR_THRESHOLD, 32'h0FF, RESP_OKAY);
      wait_cycles(8);
      if (!bus.sensor_alarm) fail("alarm did not rise below the new threshold");
      axi_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      expect_read(ADDR_CONTROL, 32'h0);
      wait_cycles(8);
      if (bus.sensor_alarm) fail("alarm stayed high with monitoring off");

      // a process measurement never moves the alarm
      thermal_sensor_stim_pkg::temperature_code = 10'h010;
      thermal_sensor_stim_pkg::process_code = 10'h3FF;
      wait_cycles(2 * 100);
      expect_read(ADDR_STATUS, 32'h0, 32'h2);
      axi_write(ADDR_MEASURE, 32'h3, RESP_OKAY);
      expect_read(ADDR_STATUS, 32'h2, 32'h2);
      start = bus.cycle;
      while (1) begin
        axi_read(ADDR_PROCESS, data);
        if (data[16]) break;
        if (bus.cycle - start > 2 * 200) fail("process measurement never completed");
      end
      if (data != 32'h1_03FF) fail($sformatf("PROCESS read %h", data));
      axi_write(ADDR_CONTROL, 32'h1, RESP_OKAY);
      axi_write(ADDR_MEASURE, 32'h3, RESP_OKAY);

      // The request waits for the monitor's conversion, unless that ended just now.
      axi_read(ADDR_MEASURE, data);
      if (data != 32'h3 && data != 32'h0) fail($sformatf("MEASURE read %h with a process request", data));
      wait_cycles(2 * 300);
      expect_read(ADDR_TEMPERATURE, 32'h1_0010);
      if (bus.sensor_alarm) fail("a process code moved the alarm");
      thermal_sensor_stim_pkg::process_code = 10'h000;
      thermal_sensor_stim_pkg::temperature_code = 10'h3F0;
      wait_cycles(2 * 100);
      if (!bus.sensor_alarm) fail("alarm did not rise with a hot code");
      axi_write(ADDR_MEASURE, 32'h3, RESP_OKAY);
      wait_cycles(2 * 300);
      if (!bus.sensor_alarm) fail("a process code dropped the alarm");

      // The alarm drops in an AXI reset and comes back by itself, and a
      // temperature measurement that was running is not taken.
      wait_cycles(2 * 20);
      axi_rst_n_request = 1'b0;
      wait_cycles(6);
      axi_rst_n_request = 1'b1;
      wait_cycles(4);
      start = bus.cycle;
      while (bus.cycle - start < 2 * 256 - 10) begin
        if (bus.sensor_alarm) fail("alarm high in the quiet time after an AXI reset");
        @(posedge bus.clk);
      end
      while (!bus.sensor_alarm) begin
        if (bus.cycle - start > 2 * 256 + 2 * 120) fail("alarm did not come back after an AXI reset");
        @(posedge bus.clk);
      end
      expect_read(ADDR_PROCESS, 32'h0);
      expect_read(ADDR_CONTROL, 32'h1);
      expect_read(ADDR_THRESHOLD, 32'h300);

      // a process measurement started just before an AXI reset is not taken
      axi_write(ADDR_CONTROL, 32'h0, RESP_OKAY);
      wait_cycles(2 * 50);
      thermal_sensor_stim_pkg::process_code = 10'h2AA;
      axi_write(ADDR_MEASURE, 32'h3, RESP_OKAY);
      wait_cycles(2 * 4);
      axi_rst_n_request = 1'b0;
      wait_cycles(6);
      axi_rst_n_request = 1'b1;
      wait_cycles(2 * 256 + 2 * 60);
      expect_read(ADDR_PROCESS, 32'h0);
      expect_read(ADDR_MEASURE, 32'h0);
    endtask

    // One part of the resets run alone, with +part=NAME
    string resets_part = "";

    function bit run_part(string name);
      return resets_part == "" || resets_part == name;
    endfunction

    // rst_n falls in cycle n with one-row results due at edges n+1 to n+7,
    // and the fabric takes the reset at edge n+3. The results due up to n+3
    // are written whole, the one due at n+4 may be, later ones are not, and
    // the requests handshaken at n+3 are dropped. Round 0 has loads at edges
    // n+1 and n+3 and stores at n-1, n+1 and n+3, round 1 loads at n and
    // n+2 and stores at n and n+2. Every register is read back afterwards.
    task resets_last_writes();
      int n;
      bit [127:0] initial_value [REGS];
      bit [127:0] expected [REGS];
      bit [127:0] result [7];
      bit [127:0] loaded [2];
      bit [127:0] value;
      int load_edges [2];
      int store_edges [$];
      int store_registers [3];
      core_request issued [7];
      core_request loads [2];
      core_request stores [$];
      store_registers = '{13, 14, 0};
      for (int round = 0; round < 2; round++) begin
        drain();
        touch_context(0);
        for (int r = 0; r < REGS; r++) initial_value[r] = model.get_register(r);
        n = bus.cycle + 8;
        if (round == 0) begin
          load_edges = '{n + 1, n + 3};
          store_edges = '{n - 1, n + 1, n + 3};
        end else begin
          load_edges = '{n, n + 2};
          store_edges = '{n, n + 2};
        end

        // r1 to r7 from r8 to r10, one write port edge each
        for (int k = 0; k < 7; k++) begin
          issued[k] = push_issue(0, k % 4, (k + round) % 4, 8, 9, 10, k + 1, n - 4 + k);
          result[k] = images[0].compute((k + round) % 4, 2'(k % 4), initial_value[8], initial_value[9], initial_value[10]);
        end
        foreach (loads[k]) begin
          loaded[k] = random_word();
          loads[k] = push_load(11 + k, loaded[k], load_edges[k] - 1);
        end
        stores.delete();
        foreach (store_edges[k]) stores.push_back(push_store(store_registers[k], store_edges[k] - 1));

        wait_until_cycle(n);
        rst_n_request = 1'b0;
        wait_until_cycle(n + 8);
        rst_n_request = 1'b1;
        wait_until_cycle(n + 9);

        // Until the reset's edge the readies follow the entries as usual.
        foreach (issued[k]) begin
          if (issued[k].handshake_edge != n - 3 + k) begin
            fail($sformatf("instruction for edge %0d handshaken at edge %0d, rst_n fell in cycle %0d", n - 3 + k, issued[k].handshake_edge, n));
          end
        end
        foreach (loads[k]) begin
          if (loads[k].handshake_edge != load_edges[k]) fail($sformatf("load for edge %0d handshaken at edge %0d, rst_n fell in cycle %0d", load_edges[k], loads[k].handshake_edge, n));
        end
        foreach (stores[k]) begin
          if (stores[k].handshake_edge != store_edges[k]) fail($sformatf("store for edge %0d handshaken at edge %0d, rst_n fell in cycle %0d", store_edges[k], stores[k].handshake_edge, n));
        end

        // what the register file must hold
        expected = initial_value;
        for (int k = 0; k < 3; k++) expected[k + 1] = result[k];
        foreach (loads[k]) if (load_edges[k] <= n + 2) expected[11 + k] = loaded[k];
        drain();
        for (int r = 0; r < REGS; r++) begin
          read_register(r, value);
          if (r == 4 && value == result[3]) continue;
          if (value != expected[r]) begin
            fail($sformatf("r%0d holds %h after rst_n fell in cycle %0d, expected %h%s", r, value, n, expected[r],
                           r == 4 ? $sformatf(" or the result due at edge %0d, %h", n + 4, result[3]) : ""));
          end
        end
      end
    endtask

    // A store whose valid is due in cycle n-3 to n, with rst_n falling in
    // cycle n: its valid is shown only before cycle n, core_store_data holds
    // its data through the reset, and the first store afterwards shows its
    // own data with the valid.
    task resets_store_data();
      int n;
      int shown_before;
      bit [127:0] held;
      bit [127:0] next;
      core_request store;
      for (int offset = -3; offset <= 0; offset++) begin
        drain();
        held = random_word();
        next = ~held;
        void'(push_load(3, held));
        void'(push_load(4, next));
        drain();
        n = bus.cycle + 8;
        shown_before = seen_stores.size();
        store = push_store(3, n - 3 + offset);
        wait_until_cycle(n);
        rst_n_request = 1'b0;
        wait_until_cycle(n + 6);
        rst_n_request = 1'b1;
        wait_until_cycle(n + 7);
        if (store.handshake_edge != n - 2 + offset) fail($sformatf("store for edge %0d handshaken at edge %0d", n - 2 + offset, store.handshake_edge));
        if ((seen_stores.size() - shown_before != 0) != (offset < 0)) begin
          fail($sformatf("core_store_data_valid %s for a store due in cycle %0d, rst_n fell in cycle %0d",
                         offset < 0 ? "missing" : "shown", n + offset, n));
        end
        if (bus.core_store_data !== held) fail($sformatf("core_store_data is %h through rst_n, expected the last store's %h", bus.core_store_data, held));
        expect_register(4, next, "first store after rst_n");
      end
    endtask

    // rst_n falls while the slave is idle and a context write is shown 1 to
    // 12 clk cycles later. It must wait with its readies low, and be performed
    // and answered OKAY once the fabric is out of reset.
    task resets_write_after_fall();
      bit [31:0] original;
      bit [31:0] value;
      int shown;
      int fall;
      int expected_edge;
      axi_transfer transfer;
      original = images[0].sram_word(0, 2);
      for (int offset = 1; offset <= 12; offset++) begin
        drain();
        shown = bus.cycle + 20;
        shown += shown % 2;
        fall = shown - offset;
        value = 32'hFA11_0000 + offset;
        wait_until_cycle(fall);
        rst_n_request = 1'b0;
        wait_until_cycle(shown);
        transfer = push_write(16'h0040, value);
        transfer.address_delay = 0;
        transfer.data_delay = 0;
        transfer.response_delay = 0;
        wait_until_cycle(fall + 40);
        if (transfer.address_edge >= 0) fail($sformatf("context write shown %0d cycles after rst_n fell was handshaken at edge %0d in reset", offset, transfer.address_edge));
        rst_n_request = 1'b1;
        wait_transfer(transfer);
        expected_edge = first_context_handshake(shown);
        if (transfer.address_edge != expected_edge) begin
          fail($sformatf("context write shown %0d cycles after rst_n fell was handshaken at edge %0d, expected %0d", offset, transfer.address_edge, expected_edge));
        end
        if (transfer.response != RESP_OKAY) fail($sformatf("context write shown %0d cycles after rst_n fell answered %0d", offset, transfer.response));
        expect_read(16'h0040, value);
      end
      axi_write(16'h0040, original, RESP_OKAY);
    endtask

    // Both resets low, and axi_rst_n rises first: a STATUS read at the
    // release shows the fabric in reset
    task resets_status_after_axi_reset();
      int release_cycle;
      axi_transfer read;
      drain();
      rst_n_request = 1'b0;
      axi_rst_n_request = 1'b0;
      wait_cycles(8);
      release_cycle = bus.cycle + (bus.cycle % 2);
      wait_until_cycle(release_cycle);
      axi_rst_n_request = 1'b1;
      read = new();
      read.write = 0;
      read.address = ADDR_STATUS;
      read_queue.push_back(read);
      wait_transfer(read);
      if (read.response != RESP_OKAY || !read.read_data[10]) fail($sformatf("STATUS read as axi_rst_n rose gave %h, without the fabric in reset", read.read_data));
      wait_cycles(20);
      rst_n_request = 1'b1;
      wait_cycles(20);
      expect_read(ADDR_STATUS, 32'h0, 32'h0000_0400);
    endtask

    // Both resets low, and axi_rst_n rises first. A context access shown at
    // the release or one axi_clk cycle later, and one of the other kind 40
    // cycles after it, wait until rst_n rises and then complete OKAY.
    task resets_axi_first();
      bit [31:0] known;
      bit [31:0] value;
      int release_cycle;
      int shown;
      int expected_edge;
      string first_when;
      axi_transfer write;
      axi_transfer read;
      axi_transfer first;
      axi_transfer later;
      known = 32'h0A51_0044;
      axi_write(16'h0044, known, RESP_OKAY);

      for (int order = 0; order < 4; order++) begin
        drain();
        rst_n_request = 1'b0;
        axi_rst_n_request = 1'b0;
        wait_cycles(8);
        release_cycle = bus.cycle + (bus.cycle % 2);
        shown = release_cycle + 2 * (order / 2);
        wait_until_cycle(release_cycle);
        axi_rst_n_request = 1'b1;
        value = 32'h0A51_0000 + order;
        write = new();
        write.write = 1;
        write.address = 16'h0040;
        write.data = value;
        read = new();
        read.write = 0;
        read.address = 16'h0044;
        first = order % 2 == 0 ? write : read;
        later = order % 2 == 0 ? read : write;
        wait_until_cycle(shown);
        if (first.write) write_queue.push_back(first);
        else read_queue.push_back(first);
        wait_until_cycle(shown + 40);
        if (later.write) write_queue.push_back(later);
        else read_queue.push_back(later);
        wait_until_cycle(release_cycle + 100);
        if (first.address_edge >= 0 || later.address_edge >= 0) fail("a context access was taken after axi_rst_n with rst_n still low");
        rst_n_request = 1'b1;
        wait_transfer(first);
        wait_transfer(later);
        expected_edge = first_context_handshake(shown + 40);
        if (first.address_edge != expected_edge && later.address_edge != expected_edge) begin
          fail($sformatf("the first context access after rst_n was handshaken at edge %0d, expected %0d",
                         first.address_edge < later.address_edge ? first.address_edge : later.address_edge, expected_edge));
        end
        if (order / 2 == 0) first_when = "as axi_rst_n rose";
        else first_when = "one axi_clk cycle after axi_rst_n rose";
        if (write.response != RESP_OKAY) fail($sformatf("context write shown %s answered %0d", write == first ? first_when : "40 cycles later", write.response));
        if (read.response != RESP_OKAY || read.read_data != known) begin
          fail($sformatf("context read shown %s gave %h (response %0d), expected %h", read == first ? first_when : "40 cycles later",
                         read.read_data, read.response, known));
        end
        expect_read(16'h0040, value);
      end
      axi_write(16'h0040, images[0].sram_word(0, 2), RESP_OKAY);
      axi_write(16'h0044, images[0].sram_word(1, 2), RESP_OKAY);
    endtask

    // STATUS bit 10 clears at the second axi_clk edge after the fabric
    // leaves reset, which is the fourth clk edge after rst_n rises. A read
    // handshaken at that edge still shows 1, one handshaken an axi_clk edge
    // later shows 0. Both phases of the rise against axi_clk are tried.
    task resets_status_edge();
      int rise;
      int clear_edge;
      int handshake;
      bit expected;
      axi_transfer read;
      for (int phase = 0; phase < 2; phase++) begin
        for (int later = 0; later < 2; later++) begin
          drain();
          rst_n_request = 1'b0;
          wait_cycles(6);
          rise = bus.cycle + 2;
          rise += rise % 2 != phase;
          wait_until_cycle(rise);
          rst_n_request = 1'b1;
          clear_edge = axi_edge_after(rise + 4, 2);
          handshake = clear_edge + 2 * later;
          expected = later == 0;

          // shown three clk cycles ahead, to an idle slave
          wait_until_cycle(handshake - 3);
          read = push_read(ADDR_STATUS);
          read.response_delay = 0;
          wait_transfer(read);
          if (read.address_edge != handshake) fail($sformatf("STATUS read for edge %0d handshaken at edge %0d", handshake, read.address_edge));
          if (read.response != RESP_OKAY || read.read_data[10] != expected) begin
            fail($sformatf("STATUS bit 10 is %0d at a read handshaken at edge %0d; rst_n rose in cycle %0d, so the bit clears at edge %0d",
                           read.read_data[10], handshake, rise, clear_edge));
          end
          if (in_reset_before(handshake) != expected) fail("the bench's copy of the fabric's reset state disagrees with STATUS bit 10's edge");
        end
      end
    endtask

    // axi_rst_n falls with a register access shown so that it is handshaken
    // at the first, second, third or fourth axi_clk edge after the fall, and
    // the master keeps its valids up until the slave takes the reset at the
    // third edge. An access handshaken up to then is dropped without a
    // response, the one for the fourth edge is never taken, a CONTROL write
    // or a MEASURE start taken in the meantime is reset too, and after the
    // rise an access waiting from the start is handshaken at the sixth
    // axi_clk edge.
    task resets_axi_edges();
      int fall;
      int rise;
      int handshake;
      int shown;
      axi_transfer access;
      axi_transfer first;
      for (int target = 1; target <= 4; target++) begin
        for (int phase = 0; phase < 2; phase++) begin
          drain();
          fall = bus.cycle + 10;
          fall += fall % 2 != phase;
          handshake = axi_edge_after(fall, target);
          shown = handshake - 3;
          axi_keep_valids = 1;
          if (shown <= fall) begin
            wait_until_cycle(shown);
            access = axi_edges_access(target);
            wait_until_cycle(fall);
            axi_rst_n_request = 1'b0;
          end else begin
            wait_until_cycle(fall);
            axi_rst_n_request = 1'b0;
            wait_until_cycle(shown);
            access = axi_edges_access(target);
          end
          wait_until_cycle(fall + 12);
          axi_keep_valids = 0;
          if (access.address_edge != (target <= 3 ? handshake : -1)) begin
            fail($sformatf("access shown for edge %0d handshaken at edge %0d, axi_rst_n fell in cycle %0d and the slave takes it at edge %0d",
                           handshake, access.address_edge, fall, axi_edge_after(fall, 3)));
          end
          if (!access.dropped || access.response_edge >= 0) fail($sformatf("access shown for edge %0d, with axi_rst_n falling in cycle %0d, was answered", handshake, fall));

          // the first access after the rise
          rise = fall + 12 + phase;
          wait_until_cycle(rise);
          axi_rst_n_request = 1'b1;
          first = push_read(ADDR_THRESHOLD);
          first.response_delay = 0;
          wait_transfer(first);
          if (first.address_edge != axi_edge_after(rise, 6)) begin
            fail($sformatf("first access after axi_rst_n rose in cycle %0d handshaken at edge %0d, not at the sixth axi_clk edge %0d",
                           rise, first.address_edge, axi_edge_after(rise, 6)));
          end
          if (first.response != RESP_OKAY || first.read_data != 32'(THRESHOLD_RESET)) fail($sformatf("THRESHOLD after axi_rst_n read %h", first.read_data));
          expect_read(ADDR_CONTROL, 32'h1);
          expect_read(ADDR_MEASURE, 32'h0);
        end
      end
    endtask

    // a CONTROL write, a THRESHOLD read or a MEASURE start, shown now
    function axi_transfer axi_edges_access(int target);
      axi_transfer access;
      case (target)
        1: access = push_write(ADDR_CONTROL, 32'h0);
        3: access = push_write(ADDR_MEASURE, 32'h1);
        default: access = push_read(ADDR_THRESHOLD);
      endcase
      access.address_delay = 0;
      access.data_delay = 0;
      access.response_delay = 0;
      return access;
    endfunction

    // A context write whose readies rose at the axi_clk edge before
    // axi_rst_n falls, and whose valids the master drops with the reset, is
    // never handshaken, so it must not be performed: the word keeps its old
    // value. The fall comes just before an axi_clk edge and in mid-cycle.
    task resets_axi_withdrawn();
      int fall;
      bit [15:0] address;
      bit [31:0] data;
      axi_transfer write;
      for (int phase = 0; phase < 2; phase++) begin
        address = context_address(12, 12 + phase, 5);
        axi_write(address, 32'h0DD0_0000 + phase, RESP_OKAY);
        drain();
        fall = bus.cycle + 10;
        fall += fall % 2 != phase;

        // shown so that the readies rise at the last axi_clk edge before the fall
        wait_until_cycle(fall - 2 + phase);
        write = push_write(address, 32'h0E11_0000 + phase);
        write.address_delay = 0;
        write.data_delay = 0;
        write.response_delay = 0;
        wait_until_cycle(fall);
        axi_rst_n_request = 1'b0;
        wait_until_cycle(fall + 12);
        axi_rst_n_request = 1'b1;
        wait_transfer(write);
        if (write.address_edge >= 0 || !write.dropped) fail($sformatf("the write withdrawn at axi_rst_n in cycle %0d was handshaken at edge %0d", fall, write.address_edge));
        axi_read(address, data);
        if (data != 32'h0DD0_0000 + phase) begin
          fail($sformatf("a context write whose valids fell with axi_rst_n in cycle %0d, never handshaken, was performed (word %h)", fall, data));
        end
      end
    endtask

    // each reset alone, in traffic, and an access right after it
    task run_resets();
      bit [31:0] data;
      bit [31:0] old_word;
      bit [31:0] new_word;
      axi_transfer transfer;
      axi_transfer waiting;
      axi_transfer in_flight [6];
      int release_cycle;
      void'($value$plusargs("part=%s", resets_part));
      write_context(0, random_image(1));
      write_context(1, random_image(0));
      load_registers();

      // rst_n in the middle of core traffic
      for (int round = 0; round < 3 && run_part("traffic"); round++) begin
        for (int i = 0; i < 60; i++) begin
          void'(push_issue(round == 1 ? 1 : 0, $urandom_range(0, 3), $urandom_range(0, 3),
                           $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), bus.cycle + i));
          if (i % 3 == 0) void'(push_load($urandom_range(0, 15), random_word(), bus.cycle + i));
          if (i % 3 == 1) void'(push_store($urandom_range(0, 15), bus.cycle + i));
        end
        wait_cycles(30 + 7 * round);
        rst_n_request = 1'b0;
        wait_cycles(2 + round);
        axi_read(ADDR_STATUS, data);
        if (!data[10]) fail("STATUS did not show the fabric in reset");
        rst_n_request = 1'b1;
        wait_cycles(1);
        release_cycle = rst_n_high_from;
        for (int k = 1; k <= 5; k++) begin
          wait_until_cycle(release_cycle + k);
          @(negedge bus.clk);
          #1;
          if ((bus.core_issue_ready && bus.core_load_ready && bus.core_store_ready) != (k == 5)) fail($sformatf("core readies at clk edge %0d after rst_n rose", k));
        end
        drain();
      end

      // rst_n one, two and three cycles after a context write handshake
      for (int delay = 1; delay <= 3 && run_part("handshake"); delay++) begin
        old_word = 32'h0BAD_0000 + delay;
        new_word = 32'h600D_0000 + delay;
        axi_write(context_address(11, delay, delay), old_word, RESP_OKAY);
        transfer = push_write(context_address(11, delay, delay), new_word);
        while (transfer.address_edge < 0) @(posedge bus.clk);
        wait_until_cycle(transfer.address_edge + delay - 1);
        rst_n_request = 1'b0;
        wait_transfer(transfer);
        waiting = push_read(context_address(11, delay, delay));
        wait_cycles(12);
        if (waiting.address_edge >= 0) fail("a context read was taken while the fabric is in reset");
        rst_n_request = 1'b1;
        wait_transfer(waiting);
        if (waiting.response != RESP_OKAY) fail("context read after rst_n refused");
        if (transfer.response == RESP_OKAY && waiting.read_data != new_word) fail("write answered OKAY across rst_n was not performed");
        if (waiting.read_data != new_word && waiting.read_data != old_word) fail("context word neither old nor new after rst_n");
        if (transfer.response != RESP_OKAY) model_context_word(context_address(11, delay, delay), waiting.read_data);
        $display("rst_n %0d cycles after a write handshake: response %0d, word %s", delay, transfer.response,
                 waiting.read_data == new_word ? "new" : "old");
        drain();
      end

      // rst_n one, two and three cycles after a context read handshake
      for (int delay = 1; delay <= 3 && run_part("handshake"); delay++) begin
        axi_read(context_address(11, delay, delay), old_word);
        transfer = push_read(context_address(11, delay, delay));
        while (transfer.address_edge < 0) @(posedge bus.clk);
        wait_until_cycle(transfer.address_edge + delay - 1);
        rst_n_request = 1'b0;
        wait_transfer(transfer);
        if (transfer.response == RESP_OKAY && transfer.read_data != old_word) fail("context read across rst_n answered OKAY with another word");
        wait_cycles(4);
        rst_n_request = 1'b1;
        $display("rst_n %0d cycles after a read handshake: response %0d", delay, transfer.response);
        drain();
      end

      // requests waiting from the rise of rst_n, taken at the sixth edge
      if (run_part("first_access")) begin
        core_request first [3];
        drain();
        rst_n_request = 1'b0;
        wait_cycles(6);
        rst_n_request = 1'b1;
        wait_cycles(1);
        release_cycle = rst_n_high_from;
        first[0] = push_issue(0, 0, 0, 1, 2, 3, 4);
        first[1] = push_load(5, random_word());
        first[2] = push_store(6);
        wait_cycles(8);
        foreach (first[k]) begin
          if (first[k].handshake_edge != release_cycle + 6) begin
            fail($sformatf("a request waiting since rst_n rose in cycle %0d was handshaken at edge %0d, not at the sixth edge", release_cycle, first[k].handshake_edge));
          end
        end
        drain();
      end

      // rst_n at the last edges of work, store data across rst_n, and context
      // accesses that must wait for the fabric
      if (run_part("last_writes")) resets_last_writes();
      if (run_part("store_data")) resets_store_data();
      if (run_part("write_after_fall")) resets_write_after_fall();
      if (run_part("status")) resets_status_after_axi_reset();
      if (run_part("status_edge")) resets_status_edge();
      if (run_part("axi_first")) resets_axi_first();
      if (run_part("axi_edges")) resets_axi_edges();
      if (run_part("axi_withdrawn")) resets_axi_withdrawn();

      // axi_rst_n in the middle of core and AXI traffic
      for (int round = 0; round < 2 && run_part("axi_traffic"); round++) begin
        for (int i = 0; i < 80; i++) begin
          void'(push_issue(0, $urandom_range(0, 3), $urandom_range(0, 3),
                           $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), bus.cycle + i));
          if (i % 4 == 0) void'(push_store($urandom_range(0, 15), bus.cycle + i));
        end
        for (int i = 0; i < 6; i++) axi_write(context_address(12, i, round), 32'h01D0_0000 + i, RESP_OKAY);
        for (int i = 0; i < 6; i++) begin
          in_flight[i] = push_write(context_address(12, i, round), 32'hC0DE_0000 + i);
          void'(push_read(ADDR_STATUS));
        end
        wait_cycles(25 + 4 * round);
        axi_rst_n_request = 1'b0;
        wait_cycles(6);
        write_queue.delete();
        read_queue.delete();
        transfer = push_read(context_address(0, 2, 3));
        waiting = push_write(context_address(12, 9, round), 32'h0000_F00D);
        waiting.address_delay = 0;
        waiting.data_delay = 0;
        axi_rst_n_request = 1'b1;
        wait_transfer(transfer);
        wait_transfer(waiting);

        // the order of the first pair after axi_rst_n is free
        release_cycle = axi_rst_n_high_from;
        if ((transfer.address_edge < waiting.address_edge ? transfer.address_edge : waiting.address_edge) != axi_edge_after(release_cycle, 6)) begin
          fail($sformatf("the first access after axi_rst_n rose in cycle %0d was handshaken at edge %0d, not at the sixth axi_clk edge %0d", release_cycle,
                         transfer.address_edge < waiting.address_edge ? transfer.address_edge : waiting.address_edge, axi_edge_after(release_cycle, 6)));
        end
        if (transfer.response != RESP_OKAY || transfer.read_data != images[0].sram_word(3, 2)) fail("read right after axi_rst_n");
        expect_read(context_address(12, 9, round), 32'h0000_F00D);
        for (int i = 0; i < 6; i++) begin
          axi_read(context_address(12, i, round), data);
          if (in_flight[i].address_edge < 0 && data != 32'h01D0_0000 + i) fail("a write that no master issued was performed");
          if (in_flight[i].done && !in_flight[i].dropped && in_flight[i].response == RESP_OKAY && data != 32'hC0DE_0000 + i) fail("a write answered OKAY was lost");
          if (data != 32'h01D0_0000 + i && data != 32'hC0DE_0000 + i) fail("context word neither old nor new after axi_rst_n");
          model_context_word(context_address(12, i, round), data);
        end
        drain();
      end
      for (int i = 0; i < 100; i++) begin
        void'(push_issue(i / 50, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 15), $urandom_range(0, 15),
                         $urandom_range(0, 15), $urandom_range(0, 15), bus.cycle + i));
      end
    endtask

    // Results reach the bench only through stores, so most instructions are
    // followed by a store of their destination once they are accepted. The
    // store port takes one request in two cycles, so a follow-up is dropped
    // while stores queue up behind a long latency.
    core_request followed [$];

    function void follow(core_request request);
      followed.push_back(request);
    endfunction

    function void store_followed();
      while (followed.size() != 0 && followed[0].handshake_edge >= 0) begin
        if (store_queue.size() < 4) void'(push_store(followed[0].rd));
        void'(followed.pop_front());
      end
    endfunction

    // Random mixed traffic against the model. Each further context is written
    // while the traffic runs on those already written.
    task run_random();
      int contexts;
      int written;
      int current;
      ixf_image next_image;
      axi_transfer context_writes [$];
      contexts = 6;
      write_context(0, seed % 2 == 0 ? random_image(1) : varied_image());
      written = 1;
      load_registers(1);
      current = 0;
      for (int i = 0; i < 3000 || written < contexts; i++) begin
        @(posedge bus.clk);
        store_followed();
        if (context_writes.size() != 0 && context_writes[$].done) begin
          foreach (context_writes[k]) begin
            if (context_writes[k].response != RESP_OKAY) fail($sformatf("context write of 0x%04h refused", context_writes[k].address));
          end
          context_writes.delete();
          images[written] = next_image;
          written++;
          current = written - 1;
        end
        if (context_writes.size() == 0 && written < contexts) begin
          string why;
          next_image = varied_image(written % 3 == 2 ? 3 : $urandom_range(1, 3));
          if (!next_image.legal(why)) fail($sformatf("generated context %0d is not legal: %s", written, why));
          for (int w = 0; w < CONFIG_WORDS; w++) begin
            for (int sram = 0; sram < 8; sram++) context_writes.push_back(push_write(context_address(written, w, sram), next_image.sram_word(sram, w)));
          end
        end
        if ($urandom_range(0, 60) == 0) current = $urandom_range(0, written - 1);
        if (issue_queue.size() < 2 && $urandom_range(0, 9) < 7) begin
          core_request request;
          request = push_issue(current, $urandom_range(0, 3), $urandom_range(0, 3),
                               $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15));
          if ($urandom_range(0, 9) != 0) follow(request);
        end
        if (load_queue.size() == 0 && $urandom_range(0, 9) < 2) void'(push_load($urandom_range(0, 15), corner_word()));
        if (store_queue.size() == 0 && $urandom_range(0, 9) < 1) void'(push_store($urandom_range(0, 15)));
        if (read_queue.size() == 0 && $urandom_range(0, 30) == 0) begin
          int c;
          int w;
          int sram;
          c = $urandom_range(0, written - 1);
          w = $urandom_range(0, 15);
          sram = $urandom_range(0, 7);
          push_context_read(c, w, sram);
        end
        if (context_writes.size() == 0 && write_queue.size() == 0 && !write_busy && $urandom_range(0, 40) == 0) begin
          bit [15:0] address;
          address = context_address(13, $urandom_range(0, 15), $urandom_range(0, 7));
          scratch[address] = $urandom();
          void'(push_write(address, scratch[address]));
        end
        if ($urandom_range(0, 200) == 0) void'(push_read(ADDR_STATUS));
      end
      while (followed.size() != 0) begin
        @(posedge bus.clk);
        store_followed();
      end
      check_pending_reads();
      drain();
      foreach (scratch[address]) expect_read(16'(address), scratch[address]);
    endtask

    task run();
      trace = $test$plusargs("trace");
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));

      // both resets from time zero; judge nothing until they have acted
      rst_n_request = 1'b0;
      axi_rst_n_request = 1'b0;
      wait_cycles(6);
      model.hold_reset(bus.cycle);
      checking = 1;
      wait_cycles(2);
      rst_n_request = 1'b1;
      axi_rst_n_request = 1'b1;
      wait_cycles(8);
      load_registers();

      case (test_name)
        "workload": run_workload();
        "hazards": run_hazards();
        "chain": run_chain();
        "datapath": run_datapath();
        "contexts": begin
          run_contexts();
          contexts_loading_write();
          $display("BENCH PASS");
          $finish;
        end
        "sensor": run_sensor();
        "resets": run_resets();
        "random": run_random();
        default: fail("unknown test");
      endcase
      finish_run();
    endtask


    function new(virtual ixf_bench_if bus);
      this.bus = bus;
      model = new();
    endfunction
  endclass

endpackage
