// Self-test of the reference model against hand-computed results and cycles
module ixf_model_test;
  import ixf_pkg::*;
  import ixf_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void expect_value(string name, bit [127:0] got, bit [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  function automatic void expect_int(string name, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  // Images

  // every class reads the same row of every tile, each tile its own lane
  function automatic void set_lane_classes(ixf_image image, int row, int latency);
    for (int k = 0; k < CLASSES; k++) begin
      image.latency[k] = 6'(latency);
      for (int u = 0; u < TILES; u++)
        image.result_row[k][u] = 3'(row);
      for (int g = 0; g < NIBBLES; g++)
        image.source[k][g] = 2'(g / 8);
    end
  endfunction

  // row 0 of every tile: slices op on A and B, results in the own lane
  function automatic ixf_image slice_image(bit [2:0] op, bit [1:0] carry);
    ixf_image image = new();

    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        image.op0[t][0][s] = op;
        image.op1[t][0][s] = op;
        image.x_sel[t][0][s] = 3'b000;
        image.y_sel[t][0][s] = 3'b001;
      end
      for (int i = 0; i < 8; i++)
        image.out_sel[t][0][i] = OUT_SLICE;
      image.carry_sel[t][0][0] = carry;
      image.carry_sel[t][0][1] = carry;
    end
    set_lane_classes(image, 0, 4);
    return image;
  endfunction

  // row 0 multiplies A and B halfword 0, signedness set per tile
  function automatic ixf_image multiplier_image();
    ixf_image image = new();

    for (int t = 0; t < TILES; t++) begin
      image.mul_en[t][0] = 1;
      image.a_sel[t][0] = 3'b000;
      image.b_sel[t][0] = 3'b001;
      for (int i = 0; i < 8; i++)
        image.out_sel[t][0][i] = OUT_PRODUCT;
    end
    image.a_signed[1][0] = 1;
    image.b_signed[1][0] = 1;
    image.a_signed[2][0] = 1;
    image.b_signed[3][0] = 1;
    set_lane_classes(image, 0, 5);
    return image;
  endfunction

  // Tile 0 adds A and B into its nibbles 8 to 15 and passes C in nibbles
  // 16 to 23, the later rows pass word and carries. Tile 1 is chained and adds
  // (variant 0) or subtracts (variant bit 0) the two halves of the chain word
  // with the chain's carries.
  function automatic ixf_image chained_image();
    ixf_image image = new();

    for (int s = 0; s < SLICES; s++) begin
      image.op0[0][0][s] = OP_ADD;
      image.op1[0][0][s] = OP_ADD;
      image.x_sel[0][0][s] = 3'b000;
      image.y_sel[0][0][s] = 3'b001;
    end
    for (int i = 8; i < 16; i++)
      image.out_sel[0][0][i] = OUT_SLICE;
    for (int i = 16; i < 24; i++) begin
      image.out_sel[0][0][i] = OUT_PASS;
      image.pass_sel[0][i] = 2'd2;
    end
    for (int r = 1; r < ROWS; r++) begin
      for (int s = 0; s < SLICES; s++)
        image.op0[0][r][s] = OP_XOR;
      for (int i = 0; i < NIBBLES; i++)
        image.out_sel[0][r][i] = OUT_PASS;
      image.carry_sel[0][r][0] = CARRY_SAME;
      image.carry_sel[0][r][1] = CARRY_SAME;
    end

    image.chained[1] = 1;
    for (int i = 0; i < NIBBLES; i++)
      image.pass_sel[1][i] = 2'd3;
    for (int s = 0; s < SLICES; s++) begin
      image.op0[1][0][s] = OP_ADD;
      image.op1[1][0][s] = OP_SUB;
      image.x_sel[1][0][s] = 3'b011;
      image.y_sel[1][0][s] = 3'b111;
    end
    image.a_sel[1][0] = 3'b011;
    image.b_sel[1][0] = 3'b011;
    image.variant_mask[1][0] = 2'b01;
    image.carry_sel[1][0][0] = CARRY_SAME;
    image.carry_sel[1][0][1] = CARRY_SAME;
    for (int i = 0; i < 8; i++)
      image.out_sel[1][0][i] = OUT_SLICE;
    for (int i = 8; i < 16; i++)
      image.out_sel[1][0][i] = OUT_PASS;

    for (int k = 0; k < CLASSES; k++) begin
      image.latency[k] = 6'(ROWS + 5);
      image.result_row[k][1] = 3'd0;
      for (int g = 0; g < NIBBLES; g++)
        image.source[k][g] = 2'd1;
    end
    return image;
  endfunction

  // Row 0 passes C in nibbles 0 to 7 and puts A xor B in nibbles 8 to 15,
  // row 1 xors the two. Class 0 reads row 1 (latency 5), class 1 row 0
  // (latency 4).
  function automatic ixf_image xor3_image();
    ixf_image image = new();

    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        image.op0[t][0][s] = OP_XOR;
        image.x_sel[t][0][s] = 3'b000;
        image.y_sel[t][0][s] = 3'b001;
        image.op0[t][1][s] = OP_XOR;
        image.x_sel[t][1][s] = 3'd0;
        image.y_sel[t][1][s] = 3'd2;
      end
      for (int i = 0; i < 8; i++) begin
        image.out_sel[t][0][i] = OUT_PASS;
        image.pass_sel[t][i] = 2'd2;
        image.out_sel[t][0][i + 8] = OUT_SLICE;
        image.out_sel[t][1][i] = OUT_SLICE;
      end
    end
    set_lane_classes(image, 1, 5);
    image.latency[1] = 6'd4;
    for (int u = 0; u < TILES; u++)
      image.result_row[1][u] = 3'd0;
    return image;
  endfunction

  function automatic void expect_legal(string name, ixf_image image);
    string why;

    checks++;
    if (!image.legal(why)) begin
      failures++;
      $display("FAIL %s: not legal: %s", name, why);
    end
  endfunction

  function automatic void expect_illegal(string name, ixf_image image);
    string why;

    checks++;
    if (image.legal(why)) begin
      failures++;
      $display("FAIL %s: taken as legal", name);
    end
  endfunction

  // Model helpers

  function automatic void preload(ixf_model model, int context_id, ixf_image image);
    for (int sram = 0; sram < SRAMS; sram++)
      for (int w = 0; w < CONFIG_WORDS; w++)
        model.write_context_word(context_id, sram, w, image.sram_word(sram, w), 4'hF, 0);
  endfunction

  // a fresh model with context 0 loaded and idle before edge 40
  function automatic ixf_model warm_model(ixf_image image);
    ixf_model model = new();

    preload(model, 0, image);
    preload(model, 1, image);
    for (int r = 0; r < REGS; r++)
      model.set_register(r, 128'(r));
    model.issue(1, 8'h00, 0, 0, 0, 15);
    model.advance(39);
    return model;
  endfunction

  function automatic void expect_fabric_write(string name, ixf_model model, int edge_, int rd, bit [127:0] value);
    foreach (model.fabric_writes[i])
      if (model.fabric_writes[i].edge_ == edge_) begin
        expect_int({name, " rd"}, model.fabric_writes[i].rd, rd);
        expect_value({name, " value"}, model.fabric_writes[i].value, value);
        return;
      end
    checks++;
    failures++;
    $display("FAIL %s: no fabric write at edge %0d", name, edge_);
  endfunction

  function automatic void expect_load_write(string name, ixf_model model, int edge_, int rd);
    foreach (model.load_writes[i])
      if (model.load_writes[i].edge_ == edge_) begin
        expect_int({name, " rd"}, model.load_writes[i].rd, rd);
        return;
      end
    checks++;
    failures++;
    $display("FAIL %s: no load write at edge %0d", name, edge_);
  endfunction

  function automatic void expect_store(string name, ixf_model model, int index, int cycle, bit [127:0] value);
    checks++;
    if (index >= model.stores.size()) begin
      failures++;
      $display("FAIL %s: only %0d stores", name, model.stores.size());
      return;
    end
    expect_int({name, " cycle"}, model.stores[index].cycle, cycle);
    expect_value({name, " value"}, model.stores[index].value, value);
  endfunction

  function automatic void expect_drained(string name, ixf_model model, int writes);
    model.advance(300);
    expect_int({name, " busy"}, model.busy(), 0);
    expect_int({name, " fabric writes"}, model.fabric_writes.size(), writes);
    expect_int({name, " call errors"}, model.errors, 0);
  endfunction

  // Datapath cases

  task automatic datapath_cases();
    ixf_image image;
    ixf_image copy;
    bit [31:0] words [SRAMS][CONFIG_WORDS];

    // one-row ADD, carries stop at each 16-bit chain
    image = slice_image(OP_ADD, CARRY_ZERO);
    expect_legal("add", image);
    expect_int("add depth", image.depth(2, 0), 4);
    expect_value("add", image.compute(0, 2'd0,
                 128'hFFFF_0001_8000_7FFF_1234_FFFF_0F0F_FFFF,
                 128'h0001_FFFF_8000_0001_4321_0001_F0F1_0002, '0),
                 128'h0000_0000_0000_8000_5555_0000_0000_0001);

    // image words round trip
    for (int sram = 0; sram < SRAMS; sram++)
      for (int w = 0; w < CONFIG_WORDS; w++)
        words[sram][w] = image.sram_word(sram, w);
    copy = new();
    copy.from_sram_words(words);
    for (int t = 0; t < TILES; t++)
      for (int w = 0; w < CONFIG_WORDS; w++)
        expect_value($sformatf("image word %0d of tile %0d", w, t), 128'(copy.tile_word(t, w)), 128'(image.tile_word(t, w)));

    // field positions: y_sel of every slice, output selects, descriptor
    expect_value("image word 1", 128'(image.tile_word(0, 1)), 128'h0400_4004_0040_0400);
    expect_value("image word 2", 128'(image.tile_word(0, 2)), 128'h0001_5554_4004_0040);
    expect_value("image word 14", 128'(image.tile_word(0, 14)), 128'h0001_0000_0000_0000);
    expect_value("image word 15", 128'(image.tile_word(0, 15)), 128'hFFFF_AAAA_5555_0000);
    expect_value("sram 1 word 15", 128'(image.sram_word(1, 15)), 128'hFFFF_AAAA);

    // one-row SUB with carry-in 1
    image = slice_image(OP_SUB, CARRY_ONE);
    expect_legal("sub", image);
    expect_value("sub", image.compute(3, 2'd0,
                 128'h0000_8000_1234_0001_FFFF_5555_0100_0000,
                 128'h0001_0001_1234_0002_0001_AAAA_0001_0000, '0),
                 128'hFFFF_7FFF_0000_FFFF_FFFE_AAAB_00FF_0000);

    // multiplier, lanes: unsigned, signed, signed by unsigned, unsigned by signed
    image = multiplier_image();
    expect_legal("multiplier", image);
    expect_int("multiplier depth", image.depth(0, 0), 5);
    expect_value("multiplier 8000", image.compute(0, 2'd0,
                 {32'h1357_FFFF, 32'h1357_8000, 32'h1357_8000, 32'h1357_8000},
                 {32'h2468_FFFF, 32'h2468_8000, 32'h2468_8000, 32'h2468_8000}, '0),
                 {32'hFFFF_0001, 32'hC000_0000, 32'h4000_0000, 32'h4000_0000});
    expect_value("multiplier FFFF", image.compute(0, 2'd0,
                 {4{32'h1357_FFFF}}, {4{32'h2468_FFFF}}, '0),
                 {32'hFFFF_0001, 32'hFFFF_0001, 32'h0000_0001, 32'hFFFE_0001});

    // chained class (latency 10 at five rows) with carries across the hop
    image = chained_image();
    expect_legal("chained", image);
    expect_int("chained depth tile 0 last row", image.depth(0, ROWS - 1), ROWS + 3);
    expect_int("chained depth tile 1 row 0", image.depth(1, 0), ROWS + 5);
    expect_value("chained add with carries", image.compute(0, 2'd0,
                 128'h8001_FFFF, 128'h8000_0003, 128'h1111_2222 << 64),
                 128'h0000_0000_1111_2222_1113_2225_0000_0000);
    expect_value("chained add without carries", image.compute(0, 2'd2,
                 128'h0001_0001, 128'h0001_0001, 128'h1111_2222 << 64),
                 128'h0000_0000_1111_2222_1113_2224_0000_0000);
    expect_value("chained subtract", image.compute(0, 2'd1,
                 128'h8001_FFFF, 128'h8000_0003, 128'h1111_2222 << 64),
                 128'h0000_0000_1111_2222_EEF0_DDE0_0000_0000);

    // A xor B xor C over 128 bits
    image = xor3_image();
    expect_legal("xor3", image);
    expect_value("xor3", image.compute(0, 2'd0,
                 128'h0123456789ABCDEF_FEDCBA9876543210,
                 128'hFFFF0000FFFF0000_0F0F0F0F0F0F0F0F,
                 128'h13579BDF02468ACE_1111111122222222),
                 128'hED8BDEB874124721_E0C2A4865B791F3D);
    expect_value("xor3 row 0", image.compute(1, 2'd0,
                 128'h0123456789ABCDEF_FEDCBA9876543210,
                 128'hFFFF0000FFFF0000_0F0F0F0F0F0F0F0F,
                 128'h13579BDF02468ACE_1111111122222222),
                 128'h13579BDF02468ACE_1111111122222222);

    // broken rules
    image = chained_image();
    image.x_sel[1][0][3] = 3'b001;
    expect_illegal("chained tile selecting B", image);
    image = chained_image();
    image.latency[2] = 6'd8;
    expect_illegal("latency off the depth", image);
    image = slice_image(OP_ADD, CARRY_SAME);
    expect_illegal("unchained row 0 taking the chain carry", image);
    image = multiplier_image();
    image.mul_en[3][0] = 0;
    expect_illegal("product without the multiplier", image);
    image = new();
    expect_illegal("all-zero image", image);
  endtask

  // Cycle cases, the interface page's examples moved by 40 edges

  task automatic cycle_cases();
    ixf_image image;
    ixf_model model;
    bit [127:0] loaded;

    image = slice_image(OP_ADD, CARRY_ZERO);
    loaded = 128'h5555_0000_0000_0000_0000_0000_0000_0000;

    // warm-up load: decided in cycle 1, dispatch in cycle 21
    model = warm_model(image);
    expect_int("warm-up loads", model.context_loads.size(), 1);
    expect_int("warm-up load cycle", model.context_loads[0], 1);
    expect_fabric_write("warm-up", model, 25, 15, '0);

    // I1 (rd r1) at edge 10, store r1 at edge 11
    model = warm_model(image);
    model.issue(50, 8'h00, 2, 3, 4, 1);
    model.store(51, 1);
    expect_drained("example 1", model, 2);
    expect_fabric_write("example 1 I1", model, 54, 1, 128'd5);
    expect_store("example 1 store", model, 0, 56, 128'd5);

    // store r5 and I1 (rd r5) at edge 10
    model = warm_model(image);
    model.store(50, 5);
    model.issue(50, 8'h00, 2, 4, 3, 5);
    expect_drained("example 2", model, 2);
    expect_store("example 2 store", model, 0, 52, 128'd5);
    expect_fabric_write("example 2 I1", model, 55, 5, 128'd6);

    // I1 (rs1 r5) and load r5 at edge 10, called in both orders
    for (int order = 0; order < 2; order++) begin
      model = warm_model(image);
      if (order == 0) begin
        model.issue(50, 8'h00, 5, 3, 4, 1);
        model.load(50, 5, loaded);
      end else begin
        model.load(50, 5, loaded);
        model.issue(50, 8'h00, 5, 3, 4, 1);
      end
      expect_drained($sformatf("example 3 order %0d", order), model, 2);
      expect_fabric_write($sformatf("example 3 order %0d I1", order), model, 54, 1, 128'd8);
      expect_load_write($sformatf("example 3 order %0d load", order), model, 52, 5);
    end

    // load r5 at edge 10, I1 (rs1 r5) at edge 11
    model = warm_model(image);
    model.load(50, 5, loaded);
    expect_int("example 5 load ready in cycle 50", model.load_ready(50), 0);
    expect_int("example 5 load ready in cycle 51", model.load_ready(51), 1);
    model.issue(51, 8'h00, 5, 3, 4, 1);
    expect_drained("example 5", model, 2);
    expect_load_write("example 5 load", model, 51, 5);
    expect_fabric_write("example 5 I1", model, 55, 1, loaded + 128'd3);

    // I0 (rs1 r5, context miss) at edge 10, load r5 at 11, I1 (rs1 r5) at 12
    model = warm_model(image);
    model.issue(50, 8'h10, 5, 3, 4, 1);
    model.load(51, 5, loaded);
    model.issue(52, 8'h10, 5, 2, 4, 6);
    expect_int("example 6 issue ready in cycle 52", model.issue_ready(52), 0);
    expect_int("example 6 issue ready in cycle 70", model.issue_ready(70), 0);
    expect_int("example 6 issue ready in cycle 71", model.issue_ready(71), 1);
    expect_drained("example 6", model, 3);
    expect_int("example 6 load cycle", model.context_loads[1], 50);
    expect_fabric_write("example 6 I0", model, 74, 1, 128'd8);
    expect_load_write("example 6 load", model, 72, 5);
    expect_fabric_write("example 6 I1", model, 76, 6, loaded + 128'd2);

    // store r7 waiting on an in-flight write of r7, I2 (rd r7) later
    model = warm_model(image);
    model.issue(50, 8'h00, 2, 3, 4, 7);
    model.store(51, 7);
    model.issue(52, 8'h00, 1, 1, 4, 7);
    expect_drained("example 7", model, 3);
    expect_fabric_write("example 7 I1", model, 54, 7, 128'd5);
    expect_store("example 7 store", model, 0, 56, 128'd5);
    expect_fabric_write("example 7 I2", model, 59, 7, 128'd2);
  endtask

  // Further cycle cases

  task automatic schedule_cases();
    ixf_image image;
    ixf_model model;

    // eight independent instructions, one per cycle, written at edges 54 to 61
    image = slice_image(OP_ADD, CARRY_ZERO);
    model = warm_model(image);
    for (int i = 0; i < 8; i++)
      model.issue(50 + i, 8'h00, 1, 2, 3, 8 + i);
    expect_drained("stream", model, 9);
    for (int i = 0; i < 8; i++)
      expect_fabric_write($sformatf("stream %0d", i), model, 54 + i, 8 + i, 128'd3);

    // write port taken: latency 5 at edge 50, latency 4 at edge 51
    image = xor3_image();
    model = warm_model(image);
    model.issue(50, 8'h00, 1, 2, 3, 8);
    model.issue(51, 8'h01, 1, 2, 3, 9);
    expect_drained("write port", model, 3);
    expect_fabric_write("write port latency 5", model, 55, 8, 128'd0);
    expect_fabric_write("write port latency 4", model, 56, 9, 128'd3);

    // a context write marks the loaded context stale
    image = slice_image(OP_ADD, CARRY_ZERO);
    model = warm_model(image);
    model.write_context_word(1, 0, 0, 32'h0, 4'hF, 45);
    model.issue(46, 8'h00, 1, 2, 3, 8);
    model.write_context_word(0, 0, 0, image.sram_word(0, 0), 4'hF, 60);
    model.issue(62, 8'h00, 1, 2, 3, 9);
    expect_drained("stale", model, 3);
    expect_fabric_write("stale before", model, 50, 8, 128'd3);
    expect_int("stale loads", model.context_loads.size(), 2);
    expect_fabric_write("stale after", model, 86, 9, 128'd3);

    // rst_n in cycle 53, the fabric takes the reset at edge 56: results due
    // at edges 54 to 56 and a load executed in cycle 55 are written, the
    // result due at edge 57 may be, the one due at 58 is not, and the store
    // handshaken at 56 is dropped
    model = warm_model(image);
    model.issue(50, 8'h00, 1, 2, 3, 8);
    model.issue(51, 8'h00, 4, 5, 6, 9);
    model.issue(52, 8'h00, 1, 1, 1, 10);
    model.fabric_reset(53);
    model.issue(53, 8'h00, 2, 2, 2, 11);
    model.issue(54, 8'h00, 3, 3, 3, 12);
    expect_int("reset ready in cycle 55", model.store_ready(55), 1);
    model.load(55, 13, 128'h1_0000);
    model.store(56, 2);
    expect_int("reset ready in cycle 56", model.issue_ready(56), 0);
    model.fabric_release(60);
    expect_int("reset ready in cycle 64", model.load_ready(64), 0);
    expect_int("reset ready in cycle 65", model.load_ready(65), 1);
    model.issue(66, 8'h00, 1, 2, 3, 9);
    expect_drained("reset", model, 2);
    expect_int("reset stores", model.stores.size(), 0);
    expect_int("reset store data", model.quiet_store_data.size(), 0);
    expect_int("reset dropped", model.dropped_requests, 1);
    expect_value("reset result at edge 54", model.get_register(8), 128'd3);
    expect_value("reset result at edge 56", model.get_register(10), 128'd2);
    expect_value("reset result at edge 58", model.get_register(12), 128'd12);
    expect_value("reset load at edge 56", model.get_register(13), 128'h1_0000);
    expect_load_write("reset load", model, 56, 13);
    expect_int("reset unsure registers", model.unsure_registers().size(), 1);
    expect_value("reset result at edge 57 left out", model.get_register(11), 128'd11);
    expect_value("reset result at edge 57 taken", model.unsure_value(11), 128'd4);
    model.settle_register(11, 128'd4);
    expect_value("reset result at edge 57 settled", model.get_register(11), 128'd4);
    expect_int("reset settled", model.unsure_registers().size(), 0);
    expect_fabric_write("reset after", model, 90, 9, 128'd3);

    // a fall close to edge 54: the reset at edge 57 takes the result due
    // there and leaves nothing open
    model = warm_model(image);
    model.issue(52, 8'h00, 1, 1, 1, 10);
    model.fabric_reset(53, 1);
    model.issue(53, 8'h00, 2, 2, 2, 11);
    model.issue(54, 8'h00, 3, 3, 3, 12);
    model.fabric_release(60, 1);
    expect_int("late reset ready in cycle 65", model.issue_ready(65), 0);
    expect_int("late reset ready in cycle 66", model.issue_ready(66), 1);
    expect_drained("late reset", model, 1);
    expect_value("late reset result at edge 57", model.get_register(11), 128'd4);
    expect_value("late reset result at edge 58", model.get_register(12), 128'd12);
    expect_int("late reset unsure registers", model.unsure_registers().size(), 0);

    // A store handshaken at edge s executes in cycle s and its data are
    // due in cycle s+2. With rst_n in cycle 53 they lose their valid from
    // cycle 53 on, may reach core_store_data up to cycle 57, and a store at
    // the reset's edge 56 is dropped.
    for (int s = 50; s <= 56; s++) begin
      model = warm_model(image);
      if (s < 53) model.store(s, 4);
      model.fabric_reset(53);
      if (s >= 53) model.store(s, 4);
      model.fabric_release(60);
      expect_drained($sformatf("store at edge %0d", s), model, 1);
      expect_int($sformatf("store at edge %0d, stores", s), model.stores.size(), s == 50 ? 1 : 0);
      expect_int($sformatf("store at edge %0d, store data", s), model.quiet_store_data.size(), s == 50 || s == 56 ? 0 : 1);
      if (s > 50 && s < 56) begin
        expect_int($sformatf("store at edge %0d, store data cycle", s), model.quiet_store_data[0].cycle, s + 2);
        expect_value($sformatf("store at edge %0d, store data value", s), model.quiet_store_data[0].value, 128'd4);
      end
    end

    // power-on: in reset until released, readies at the fifth edge after
    model = new();
    model.hold_reset(5);
    expect_int("power-on ready in cycle 5", model.issue_ready(5), 0);
    model.fabric_release(8);
    expect_int("power-on ready in cycle 12", model.store_ready(12), 0);
    expect_int("power-on ready in cycle 13", model.store_ready(13), 1);
  endtask

  // Random traffic that keeps to the readies: everything accepted must come
  // out once and the fabric must drain.

  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned draw(int unsigned range);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % range;
  endfunction

  task automatic random_traffic();
    ixf_model model;
    int instructions = 0;
    int loads = 0;
    int stores = 0;
    int edges [$];

    model = new();
    preload(model, 0, slice_image(OP_ADD, CARRY_ZERO));
    preload(model, 1, xor3_image());
    preload(model, 2, chained_image());
    preload(model, 3, multiplier_image());
    for (int edge_ = 1; edge_ < 3000; edge_++) begin
      if (draw(4) == 0 && model.store_ready(edge_ - 1)) begin
        model.store(edge_, int'(draw(16)));
        stores++;
      end
      if (draw(3) != 0 && model.issue_ready(edge_ - 1)) begin
        model.issue(edge_, {4'(draw(16) != 0 ? 1 : draw(4)), 2'(draw(4)), 2'(draw(4))},
                    int'(draw(16)), int'(draw(16)), int'(draw(16)), int'(draw(16)));
        instructions++;
      end
      if (draw(4) == 0 && model.load_ready(edge_ - 1)) begin
        model.load(edge_, int'(draw(16)), {4{draw(32'hFFFF_FFFF)}});
        loads++;
      end
      if (draw(200) == 0)
        model.write_context_word(int'(draw(4)), 0, 0, 32'h0000_0000, 4'h0, edge_);
    end
    model.advance(4000);

    expect_int("random busy", model.busy(), 0);
    expect_int("random fabric writes", model.fabric_writes.size(), instructions);
    expect_int("random load writes", model.load_writes.size(), loads);
    expect_int("random stores", model.stores.size(), stores);
    expect_int("random call errors", model.errors, 0);
    foreach (model.fabric_writes[i])
      edges.push_back(model.fabric_writes[i].edge_);
    for (int i = 1; i < edges.size(); i++)
      if (edges[i] <= edges[i - 1])
        expect_int("random write edges rise", edges[i], edges[i - 1] + 1);
    $display("random traffic: %0d instructions, %0d loads, %0d stores, %0d context loads",
             instructions, loads, stores, model.context_loads.size());
  endtask

  initial begin
    datapath_cases();
    cycle_cases();
    schedule_cases();
    random_traffic();
    if (failures != 0) begin
      $display("ixf_model_test: %0d of %0d checks failed", failures, checks);
      $fatal(1, "ixf_model_test failed");
    end
    $display("ixf_model_test: all %0d checks passed", checks);
    $finish;
  end

endmodule
