// Untimed reference model of the fabric: context image, datapath and request rules
package ixf_model_pkg;
  import ixf_pkg::*;

  localparam int SLICES = 8;
  localparam int CLASSES = 4;
  localparam int SRAMS = 2 * TILES;
  localparam int IMAGE_SPARE_BITS = IMAGE_CLASS - TILE_CONFIG_BITS;
  localparam int CONTEXT_LOAD_CYCLES = 20;
  localparam int NO_CONTEXT = -1;

  typedef struct {
    int edge_;
    int rd;
    bit [127:0] value;
  } write_event_t;

  // A store's data. After an rst_n whose last writes are not fixed, the
  // register may hold either of two values until a store shows which.
  typedef struct {
    int cycle;
    bit [127:0] value;
    int rs;
    bit open;
    bit [127:0] other;
  } store_event_t;

  class ixf_image;
    bit chained [TILES];
    bit [1:0] pass_sel [TILES][NIBBLES];
    bit [2:0] op0 [TILES][ROWS][SLICES], op1 [TILES][ROWS][SLICES];
    bit [2:0] x_sel [TILES][ROWS][SLICES], y_sel [TILES][ROWS][SLICES];
    bit [1:0] out_sel [TILES][ROWS][NIBBLES];
    bit [1:0] variant_mask [TILES][ROWS];
    bit [1:0] carry_sel [TILES][ROWS][2];
    bit mul_en [TILES][ROWS], a_signed [TILES][ROWS], b_signed [TILES][ROWS];
    bit [2:0] a_sel [TILES][ROWS], b_sel [TILES][ROWS];
    bit [5:0] latency [CLASSES];
    bit [2:0] result_row [CLASSES][TILES];
    bit [1:0] source [CLASSES][NIBBLES];
    bit [IMAGE_SPARE_BITS-1:0] spare [TILES];

    // row outputs of the instruction being evaluated
    protected bit [127:0] row_word [TILES][ROWS];
    protected bit [1:0] row_carry [TILES][ROWS];

    // every field zero, so that no field depends on the simulator's start values
    function new();
      for (int t = 0; t < TILES; t++)
        set_tile_bits(t, '0);
    endfunction

    // Image layout

    function bit [IMAGE_BITS-1:0] tile_bits(int tile);
      bit [IMAGE_BITS-1:0] bits;
      int base;

      bits = '0;
      bits[IMAGE_CHAINED] = chained[tile];
      for (int i = 0; i < NIBBLES; i++)
        bits[IMAGE_PASS + 2 * i +: 2] = pass_sel[tile][i];

      for (int r = 0; r < ROWS; r++) begin
        base = IMAGE_ROW0 + ROW_BITS * r;
        for (int s = 0; s < SLICES; s++) begin
          bits[base + ROW_SLICE_BITS * s +: 3] = op0[tile][r][s];
          bits[base + ROW_SLICE_BITS * s + 3 +: 3] = op1[tile][r][s];
          bits[base + ROW_SLICE_BITS * s + 6 +: 3] = x_sel[tile][r][s];
          bits[base + ROW_SLICE_BITS * s + 9 +: 3] = y_sel[tile][r][s];
        end
        for (int i = 0; i < NIBBLES; i++)
          bits[base + ROW_OUTPUT + 2 * i +: 2] = out_sel[tile][r][i];
        bits[base + ROW_VARIANT_MASK +: 2] = variant_mask[tile][r];
        bits[base + ROW_CARRY0 +: 2] = carry_sel[tile][r][0];
        bits[base + ROW_CARRY1 +: 2] = carry_sel[tile][r][1];
        bits[base + ROW_MUL_ENABLE] = mul_en[tile][r];
        bits[base + ROW_MUL_A_SIGNED] = a_signed[tile][r];
        bits[base + ROW_MUL_B_SIGNED] = b_signed[tile][r];
        bits[base + ROW_MUL_A_SELECT +: 3] = a_sel[tile][r];
        bits[base + ROW_MUL_B_SELECT +: 3] = b_sel[tile][r];
      end
      bits[TILE_CONFIG_BITS +: IMAGE_SPARE_BITS] = spare[tile];

      // tile t carries the descriptor of class t
      bits[IMAGE_CLASS + CLASS_LATENCY +: LATENCY_BITS] = latency[tile];
      for (int u = 0; u < TILES; u++)
        bits[IMAGE_CLASS + CLASS_RESULT_ROW + 3 * u +: 3] = result_row[tile][u];
      for (int g = 0; g < NIBBLES; g++)
        bits[IMAGE_CLASS + CLASS_SOURCE + 2 * g +: 2] = source[tile][g];
      return bits;
    endfunction

    function void set_tile_bits(int tile, bit [IMAGE_BITS-1:0] bits);
      int base;

      chained[tile] = bits[IMAGE_CHAINED];
      for (int i = 0; i < NIBBLES; i++)
        pass_sel[tile][i] = bits[IMAGE_PASS + 2 * i +: 2];

      for (int r = 0; r < ROWS; r++) begin
        base = IMAGE_ROW0 + ROW_BITS * r;
        for (int s = 0; s < SLICES; s++) begin
          op0[tile][r][s] = bits[base + ROW_SLICE_BITS * s +: 3];
          op1[tile][r][s] = bits[base + ROW_SLICE_BITS * s + 3 +: 3];
          x_sel[tile][r][s] = bits[base + ROW_SLICE_BITS * s + 6 +: 3];
          y_sel[tile][r][s] = bits[base + ROW_SLICE_BITS * s + 9 +: 3];
        end
        for (int i = 0; i < NIBBLES; i++)
          out_sel[tile][r][i] = bits[base + ROW_OUTPUT + 2 * i +: 2];
        variant_mask[tile][r] = bits[base + ROW_VARIANT_MASK +: 2];
        carry_sel[tile][r][0] = bits[base + ROW_CARRY0 +: 2];
        carry_sel[tile][r][1] = bits[base + ROW_CARRY1 +: 2];
        mul_en[tile][r] = bits[base + ROW_MUL_ENABLE];
        a_signed[tile][r] = bits[base + ROW_MUL_A_SIGNED];
        b_signed[tile][r] = bits[base + ROW_MUL_B_SIGNED];
        a_sel[tile][r] = bits[base + ROW_MUL_A_SELECT +: 3];
        b_sel[tile][r] = bits[base + ROW_MUL_B_SELECT +: 3];
      end
      spare[tile] = bits[TILE_CONFIG_BITS +: IMAGE_SPARE_BITS];

      latency[tile] = bits[IMAGE_CLASS + CLASS_LATENCY +: LATENCY_BITS];
      for (int u = 0; u < TILES; u++)
        result_row[tile][u] = bits[IMAGE_CLASS + CLASS_RESULT_ROW + 3 * u +: 3];
      for (int g = 0; g < NIBBLES; g++)
        source[tile][g] = bits[IMAGE_CLASS + CLASS_SOURCE + 2 * g +: 2];
    endfunction

    function bit [63:0] tile_word(int tile, int w);
      bit [IMAGE_BITS-1:0] bits;

      bits = tile_bits(tile);
      return bits[CONFIG_WORD_BITS * w +: CONFIG_WORD_BITS];
    endfunction

    function bit [31:0] sram_word(int sram, int w);
      bit [63:0] word;

      word = tile_word(sram / 2, w);
      return word[32 * (sram % 2) +: 32];
    endfunction

    function void from_sram_words(bit [31:0] words [SRAMS][CONFIG_WORDS]);
      bit [IMAGE_BITS-1:0] bits;

      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < CONFIG_WORDS; w++)
          bits[CONFIG_WORD_BITS * w +: CONFIG_WORD_BITS] = {words[2 * t + 1][w], words[2 * t][w]};
        set_tile_bits(t, bits);
      end
    endfunction

    // Depths

    protected function int prior(int tile);
      return (tile + TILES - 1) % TILES;
    endfunction

    protected function int row_depth(int tile, int row, int chain_depth);
      int multipliers;

      multipliers = 0;
      for (int r = 0; r <= row; r++)
        multipliers += int'(mul_en[tile][r]);
      if (chained[tile])
        return chain_depth + 2 + row + multipliers;
      return MIN_LATENCY + row + multipliers;
    endfunction

    // Tiles are resolved in chain order, so a loop of chained tiles leaves
    // them unresolved and their depth is -1.
    function int depth(int tile, int row);
      int last [TILES];
      bit known [TILES];

      for (int t = 0; t < TILES; t++) begin
        last[t] = 0;
        known[t] = 0;
      end
      for (int round = 0; round < TILES; round++)
        for (int t = 0; t < TILES; t++)
          if (!known[t] && (!chained[t] || known[prior(t)])) begin
            last[t] = row_depth(t, ROWS - 1, last[prior(t)]);
            known[t] = 1;
          end

      if (!known[tile])
        return -1;
      return row_depth(tile, row, last[prior(tile)]);
    endfunction

    // Rules for a context

    function bit legal(output string why);
      why = "";

      for (int t = 0; t < TILES; t++) begin
        if (spare[t] != 0) begin
          why = $sformatf("tile %0d: unused image bits are not zero", t);
          return 0;
        end
        if (depth(t, 0) < 0) begin
          why = $sformatf("tile %0d: chained tiles form a loop", t);
          return 0;
        end

        for (int r = 0; r < ROWS; r++)
          for (int i = 0; i < NIBBLES; i++)
            if (out_sel[t][r][i] == OUT_PRODUCT && !mul_en[t][r]) begin
              why = $sformatf("tile %0d row %0d nibble %0d: product selected without the multiplier", t, r, i);
              return 0;
            end

        if (chained[t]) begin
          for (int s = 0; s < SLICES; s++)
            if (x_sel[t][0][s][1:0] != 2'd3 || y_sel[t][0][s][1:0] != 2'd3) begin
              why = $sformatf("tile %0d (chained) slice %0d: row 0 selects an operand", t, s);
              return 0;
            end
          if (a_sel[t][0][1:0] != 2'd3 || b_sel[t][0][1:0] != 2'd3) begin
            why = $sformatf("tile %0d (chained): row 0 multiplier selects an operand", t);
            return 0;
          end
          for (int i = 0; i < NIBBLES; i++)
            if (pass_sel[t][i] != 2'd3) begin
              why = $sformatf("tile %0d (chained) nibble %0d: pass selects an operand", t, i);
              return 0;
            end
        end else begin
          // The chain word reaching an unchained tile belongs to another
          // instruction, so row 0 must leave CH alone as it does the carries.
          for (int s = 0; s < SLICES; s++)
            if (x_sel[t][0][s][1:0] == 2'd3 || y_sel[t][0][s][1:0] == 2'd3) begin
              why = $sformatf("tile %0d (not chained) slice %0d: row 0 selects CH", t, s);
              return 0;
            end
          if (a_sel[t][0][1:0] == 2'd3 || b_sel[t][0][1:0] == 2'd3) begin
            why = $sformatf("tile %0d (not chained): row 0 multiplier selects CH", t);
            return 0;
          end
          for (int i = 0; i < NIBBLES; i++)
            if (pass_sel[t][i] == 2'd3) begin
              why = $sformatf("tile %0d (not chained) nibble %0d: pass selects CH", t, i);
              return 0;
            end
          for (int k = 0; k < 2; k++)
            if (carry_sel[t][0][k] > CARRY_ONE) begin
              why = $sformatf("tile %0d (not chained): row 0 carry %0d takes the chain's carry", t, k);
              return 0;
            end
        end
      end

      for (int k = 0; k < CLASSES; k++) begin
        if (latency[k] < MIN_LATENCY) begin
          why = $sformatf("class %0d: latency %0d is below %0d", k, latency[k], MIN_LATENCY);
          return 0;
        end
        for (int g = 0; g < NIBBLES; g++) begin
          int u;
          u = source[k][g];
          if (result_row[k][u] >= ROWS) begin
            why = $sformatf("class %0d: result row %0d of tile %0d does not exist", k, result_row[k][u], u);
            return 0;
          end
          if (depth(u, result_row[k][u]) != latency[k]) begin
            why = $sformatf("class %0d: tile %0d row %0d has depth %0d, latency is %0d",
                            k, u, result_row[k][u], depth(u, result_row[k][u]), latency[k]);
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Datapath

    // Tile t sees core nibble (i + 8t) mod 32 as its nibble i.
    protected function bit [127:0] to_frame(bit [127:0] value, int tile);
      return (value >> (32 * tile)) | (value << (128 - 32 * tile));
    endfunction

    protected function bit [127:0] from_frame(bit [127:0] value, int tile);
      return (value << (32 * tile)) | (value >> (128 - 32 * tile));
    endfunction

    protected function bit [127:0] pick(bit [1:0] operand, bit [127:0] a, bit [127:0] b, bit [127:0] c, bit [127:0] chain);
      case (operand)
        2'd0: return a;
        2'd1: return b;
        2'd2: return c;
        default: return chain;
      endcase
    endfunction

    protected function bit [3:0] row0_nibble(int s, bit [2:0] select, bit [127:0] a, bit [127:0] b,
                                             bit [127:0] c, bit [127:0] chain);
      bit [127:0] word;

      word = pick(select[1:0], a, b, c, chain);
      return word[4 * (s + 8 * int'(select[2])) +: 4];
    endfunction

    protected function void evaluate_row(int tile, int row, bit [1:0] variant, bit [127:0] word_in,
                                         bit [1:0] carry_in, bit [127:0] a, bit [127:0] b,
                                         bit [127:0] c, bit [127:0] chain);
      bit [3:0] slice_out [SLICES];
      bit [1:0] carry_out;
      bit [127:0] word_out;
      bit [127:0] passed;
      bit [3:0] x, y, y_used;
      bit [4:0] total;
      bit [2:0] op;
      bit carry;
      bit [15:0] mul_a, mul_b;
      longint factor_a, factor_b;
      bit [63:0] product;

      // slices on two carry chains
      for (int k = 0; k < 2; k++) begin
        case (carry_sel[tile][row][k])
          CARRY_ZERO: carry = 0;
          CARRY_ONE: carry = 1;
          CARRY_SAME: carry = carry_in[k];
          default: carry = carry_in[1 - k];
        endcase

        for (int s = 4 * k; s < 4 * k + 4; s++) begin
          if (row == 0) begin
            x = row0_nibble(s, x_sel[tile][row][s], a, b, c, chain);
            y = row0_nibble(s, y_sel[tile][row][s], a, b, c, chain);
          end else begin
            x = word_in[4 * ((s + 4 * x_sel[tile][row][s]) % NIBBLES) +: 4];
            y = word_in[4 * ((s + 4 * y_sel[tile][row][s]) % NIBBLES) +: 4];
          end
          op = (variant & variant_mask[tile][row]) != 0 ? op1[tile][row][s] : op0[tile][row][s];

          case (op)
            OP_ADD, OP_SUB: begin
              y_used = op == OP_SUB ? ~y : y;
              total = 5'(x) + 5'(y_used) + 5'(carry);
              slice_out[s] = total[3:0];
              carry = total[4];
            end
            OP_AND: slice_out[s] = x & y;
            OP_OR: slice_out[s] = x | y;
            OP_XOR: slice_out[s] = x ^ y;
            OP_ANDN: slice_out[s] = x & ~y;
            OP_PASS_X: slice_out[s] = x;
            default: slice_out[s] = y;
          endcase
        end
        carry_out[k] = carry;
      end

      // multiplier
      if (row == 0) begin
        passed = pick(a_sel[tile][row][1:0], a, b, c, chain);
        mul_a = passed[16 * int'(a_sel[tile][row][2]) +: 16];
        passed = pick(b_sel[tile][row][1:0], a, b, c, chain);
        mul_b = passed[16 * int'(b_sel[tile][row][2]) +: 16];
      end else begin
        mul_a = word_in[16 * a_sel[tile][row] +: 16];
        mul_b = word_in[16 * b_sel[tile][row] +: 16];
      end
      factor_a = a_signed[tile][row] ? longint'($signed(mul_a)) : longint'(mul_a);
      factor_b = b_signed[tile][row] ? longint'($signed(mul_b)) : longint'(mul_b);
      product = factor_a * factor_b;

      // output nibbles
      for (int i = 0; i < NIBBLES; i++) begin
        if (row == 0)
          passed = pick(pass_sel[tile][i], a, b, c, chain);
        else
          passed = word_in;
        case (out_sel[tile][row][i])
          OUT_ZERO: word_out[4 * i +: 4] = 4'd0;
          OUT_PASS: word_out[4 * i +: 4] = passed[4 * i +: 4];
          OUT_SLICE: word_out[4 * i +: 4] = slice_out[i % SLICES];
          default: word_out[4 * i +: 4] = product[4 * (i % SLICES) +: 4];
        endcase
      end

      row_word[tile][row] = word_out;
      row_carry[tile][row] = carry_out;
    endfunction

    protected function void evaluate_tile(int tile, bit [1:0] variant, bit [127:0] a, bit [127:0] b, bit [127:0] c);
      bit [127:0] chain;
      bit [1:0] chain_carry;

      // A chained tile sees the prior tile's last row in its own frame, so
      // its nibble i is the prior tile's nibble i+8. An unchained tile's chain
      // input belongs to another instruction and is taken as zero here.
      chain = '0;
      chain_carry = '0;
      if (chained[tile]) begin
        chain = to_frame(row_word[prior(tile)][ROWS - 1], 1);
        chain_carry = row_carry[prior(tile)][ROWS - 1];
      end

      evaluate_row(tile, 0, variant, '0, chain_carry, to_frame(a, tile), to_frame(b, tile), to_frame(c, tile), chain);
      for (int r = 1; r < ROWS; r++)
        evaluate_row(tile, r, variant, row_word[tile][r - 1], row_carry[tile][r - 1], '0, '0, '0, '0);
    endfunction

    function bit [127:0] compute(int class_id, bit [1:0] variant, bit [127:0] a, bit [127:0] b, bit [127:0] c);
      bit done [TILES];
      bit [127:0] result;
      bit [127:0] output_word;
      int u;

      // predecessors first, so a chained tile finds its chain word ready
      for (int t = 0; t < TILES; t++)
        done[t] = 0;
      for (int round = 0; round < TILES; round++)
        for (int t = 0; t < TILES; t++)
          if (!done[t] && (!chained[t] || done[prior(t)])) begin
            evaluate_tile(t, variant, a, b, c);
            done[t] = 1;
          end

      result = '0;
      for (int g = 0; g < NIBBLES; g++) begin
        u = source[class_id][g];
        if (done[u] && result_row[class_id][u] < ROWS) begin
          output_word = from_frame(row_word[u][result_row[class_id][u]], u);
          result[4 * g +: 4] = output_word[4 * g +: 4];
        end
      end
      return result;
    endfunction
  endclass

  class ixf_model;
    typedef struct {
      bit valid;
      int age;
      bit [7:0] opcode;
      int rs1;
      int rs2;
      int rs3;
      int rd;
    } issue_entry_t;

    typedef struct {
      bit valid;
      int age;
      int rd;
      bit [127:0] data;
    } load_entry_t;

    typedef struct {
      bit valid;
      int age;
      int rs;
    } store_entry_t;

    typedef struct {
      int edge_;
      int rd;
      bit [127:0] value;
    } flight_t;

    localparam int NEVER = 32'h7FFF_FFFF;

    typedef int register_list_t [$];

    // writes and store data that the ports show
    write_event_t fabric_writes [$];
    write_event_t load_writes [$];
    store_event_t stores [$];

    // Store data due while rst_n is low, each with the edge at which
    // core_store_data may take it without its valid.
    store_event_t quiet_store_data [$];

    // cycles in which a context load was decided
    int context_loads [$];

    // rule violations seen in the calls (handshake while not ready, order)
    int errors;

    // requests handshaken at the edge at which the fabric took the reset
    int dropped_requests;

    protected bit [31:0] memory [CONTEXTS][SRAMS][CONFIG_WORDS];
    protected bit [127:0] registers [REGS];
    protected bit [127:0] alternative [int];
    protected ixf_image image;

    protected issue_entry_t queue [2];
    protected load_entry_t load_entry;
    protected store_entry_t store_entry;
    protected flight_t flight [$];
    protected store_event_t store_pending [$];

    protected int cycle_done;
    protected int loaded_context;
    protected bit stale;
    protected int context_decided;
    protected int context_ready;
    protected bit issue_ready_last, load_ready_last, store_ready_last;

    // reset timing: readies from ready_from, no output valid shown in
    // cycles quiet_from to quiet_until - 1
    protected int ready_from;
    protected int quiet_from;
    protected int quiet_until;
    protected int reset_fall;
    protected int reset_edge;
    protected int dropped_edge;
    protected int release_ready;

    function new();
      image = new();
      foreach (memory[c, m, w])
        memory[c][m][w] = '0;
      foreach (registers[r])
        registers[r] = '0;
      errors = 0;
      dropped_requests = 0;
      cycle_done = -1;
      clear_state();
      ready_from = 0;
      quiet_from = NEVER;
      quiet_until = NEVER;
      reset_fall = -1;
      reset_edge = -1;
      dropped_edge = -1;
      release_ready = -1;
      issue_ready_last = 1;
      load_ready_last = 1;
      store_ready_last = 1;
    endfunction

    protected function void fail(string message);
      errors++;
      $error("ixf_model: %s", message);
    endfunction

    // Context memory

    function void write_context_word(int context_id, int sram, int w, bit [31:0] data, bit [3:0] strobes, int edge_);
      if (edge_ <= cycle_done)
        fail($sformatf("context write at edge %0d after cycle %0d was run", edge_, cycle_done));
      advance(edge_ - 1);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobes[byte_index])
          memory[context_id][sram][w][8 * byte_index +: 8] = data[8 * byte_index +: 8];

      if (context_id == loaded_context) begin
        // the loader reads word w at edge c+2+w, so an earlier write is seen
        if (edge_ <= context_decided + 2 + w)
          image.from_sram_words(memory[context_id]);
        stale = 1;
      end
    endfunction

    function bit [31:0] read_context_word(int context_id, int sram, int w);
      return memory[context_id][sram][w];
    endfunction

    // Register file

    function void set_register(int r, bit [127:0] value);
      registers[r] = value;
      alternative.delete(r);
    endfunction

    function bit [127:0] get_register(int r);
      return registers[r];
    endfunction

    // Registers whose last write before a reset may or may not have taken
    // place. get_register gives the value without that write.
    function register_list_t unsure_registers();
      register_list_t list;
      foreach (alternative[r])
        list.push_back(r);
      return list;
    endfunction

    // Reading a missing key would add it in some simulators, so look first.
    function bit [127:0] unsure_value(int r);
      if (alternative.exists(r))
        return alternative[r];
      return registers[r];
    endfunction

    // A store showed the register's value: keep that one.
    function void settle_register(int r, bit [127:0] seen);
      if (!alternative.exists(r))
        return;
      if (seen == alternative[r])
        registers[r] = seen;
      else if (seen != registers[r])
        fail($sformatf("r%0d settled with %h, neither %h nor %h", r, seen, registers[r], alternative[r]));
      alternative.delete(r);
    endfunction

    protected function void write_register(int r, bit [127:0] value);
      registers[r] = value;
      alternative.delete(r);
    endfunction

    // Reset

    protected function void clear_state();
      queue[0].valid = 0;
      queue[1].valid = 0;
      load_entry.valid = 0;
      store_entry.valid = 0;
      flight.delete();
      store_pending.delete();
      loaded_context = NO_CONTEXT;
      stale = 0;
      context_decided = -1000;
      context_ready = -1000;
    endfunction

    // rst_n has been low since before cycle `cycle` and the fabric is in
    // reset from it on. Nothing of the fabric happens until fabric_release.
    function void hold_reset(int cycle);
      advance(cycle - 1);
      clear_state();
      ready_from = NEVER;
      quiet_from = cycle;
      quiet_until = NEVER;
      reset_edge = -1;
      release_ready = -1;
      issue_ready_last = 0;
      load_ready_last = 0;
      store_ready_last = 0;
      if (cycle_done < cycle - 1)
        cycle_done = cycle - 1;
    endfunction

    // rst_n falls in cycle `fall`: call before that cycle is run. No done or
    // store data valid is shown from that cycle on. The fabric goes on up to
    // the edge at which it takes the reset, fall+3 (fall+4 with late set,
    // for a fall close to edge fall+1): the writes due up to that edge take
    // place, the readies follow the entries, and a request handshaken at that
    // edge is dropped. A write due one edge after fall+3 may or may not take
    // place, and store data due at fall to fall+4 may or may not reach
    // core_store_data (quiet_store_data).
    function void fabric_reset(int fall, bit late = 0);
      if (cycle_done > fall - 1)
        fail($sformatf("rst_n falling in cycle %0d after cycle %0d was run", fall, cycle_done));
      advance(fall - 1);
      reset_fall = fall;
      reset_edge = fall + (late ? 4 : 3);
      quiet_from = fall;
      quiet_until = NEVER;
      release_ready = -1;
    endfunction

    // after the last cycle before the reset's edge
    protected function void take_reset();
      bit [127:0] load_data;
      int load_rd;
      bit maybe_load;

      maybe_load = load_entry.valid && load_executes();
      load_rd = load_entry.rd;
      load_data = load_entry.data;
      if (reset_edge == reset_fall + 3) begin
        foreach (flight[i])
          if (flight[i].edge_ == reset_edge + 1)
            maybe_write(flight[i].rd, flight[i].value);
        if (maybe_load)
          maybe_write(load_rd, load_data);
      end
      foreach (store_pending[i])
        if (store_pending[i].cycle <= reset_fall + 4)
          quiet_store_data.push_back(store_pending[i]);

      clear_state();
      dropped_edge = reset_edge;
      reset_edge = -1;
      ready_from = release_ready >= 0 ? release_ready : NEVER;
      quiet_until = ready_from;
    endfunction

    protected function void maybe_write(int r, bit [127:0] value);
      if (value != registers[r])
        alternative[r] = value;
    endfunction

    // rst_n rises in cycle `rise`. The readies rise at the fifth edge after
    // it (the sixth with late set), so the first handshake can be at the
    // sixth (seventh). A short pulse still takes the reset first.
    function void fabric_release(int rise, bit late = 0);
      release_ready = rise + (late ? 6 : 5);
      if (reset_edge < 0) begin
        ready_from = release_ready;
        quiet_until = ready_from;
      end
    endfunction

    // Requests

    // a request handshaken at edge_; 0 when the reset drops it
    protected function bit arrive(int edge_, string kind);
      bit ready;

      if (edge_ <= cycle_done)
        fail($sformatf("%s at edge %0d after cycle %0d was run", kind, edge_, cycle_done));
      advance(edge_ - 1);
      case (kind)
        "instruction": ready = issue_ready_last;
        "load": ready = load_ready_last;
        default: ready = store_ready_last;
      endcase
      if (!ready && edge_ - 1 >= 0)
        fail($sformatf("%s handshaken at edge %0d while ready was low", kind, edge_));
      if (edge_ == dropped_edge) begin
        dropped_requests++;
        return 0;
      end
      return 1;
    endfunction

    function void issue(int edge_, bit [7:0] opcode, int rs1, int rs2, int rs3, int rd);
      issue_entry_t entry;

      if (!arrive(edge_, "instruction"))
        return;
      entry = '{valid: 1, age: 3 * edge_ + 1, opcode: opcode, rs1: rs1, rs2: rs2, rs3: rs3, rd: rd};
      if (!queue[0].valid)
        queue[0] = entry;
      else if (!queue[1].valid)
        queue[1] = entry;
      else
        fail($sformatf("instruction at edge %0d with both issue entries full", edge_));
    endfunction

    function void load(int edge_, int rd, bit [127:0] data);
      if (!arrive(edge_, "load"))
        return;
      if (load_entry.valid)
        fail($sformatf("load at edge %0d with the load entry full", edge_));
      load_entry = '{valid: 1, age: 3 * edge_ + 2, rd: rd, data: data};
    endfunction

    function void store(int edge_, int rs);
      if (!arrive(edge_, "store"))
        return;
      if (store_entry.valid)
        fail($sformatf("store at edge %0d with the store entry full", edge_));
      store_entry = '{valid: 1, age: 3 * edge_, rs: rs};
    endfunction

    // Readies in a cycle: ask once every request handshaken at edge `cycle`
    // has been given, and before the cycle is run (or right after it).
    protected function bit ready_in(int cycle, string kind);
      if (cycle < cycle_done || (cycle == cycle_done && cycle < 0)) begin
        fail($sformatf("%s ready asked for cycle %0d after cycle %0d was run", kind, cycle, cycle_done));
        return 0;
      end
      if (cycle == cycle_done) begin
        case (kind)
          "issue": return issue_ready_last;
          "load": return load_ready_last;
          default: return store_ready_last;
        endcase
      end
      advance(cycle - 1);
      if (cycle < ready_from)
        return 0;
      case (kind)
        "issue": return !queue[1].valid;
        "load": return !load_entry.valid;
        default: return !store_entry.valid;
      endcase
    endfunction

    function bit issue_ready(int cycle);
      return ready_in(cycle, "issue");
    endfunction

    function bit load_ready(int cycle);
      return ready_in(cycle, "load");
    endfunction

    function bit store_ready(int cycle);
      return ready_in(cycle, "store");
    endfunction

    // Interlocks

    protected function bit reserved(int r);
      foreach (flight[i])
        if (flight[i].rd == r)
          return 1;
      return 0;
    endfunction

    protected function bit port_taken(int edge_);
      foreach (flight[i])
        if (flight[i].edge_ == edge_)
          return 1;
      return 0;
    endfunction

    protected function bit reads(issue_entry_t entry, int r);
      return entry.rs1 == r || entry.rs2 == r || entry.rs3 == r;
    endfunction

    // an older instruction in the issue buffer writes (or reads) register r
    protected function bit older_instruction(int age, int r, bit count_reads);
      for (int q = 0; q < 2; q++)
        if (queue[q].valid && queue[q].age < age)
          if (queue[q].rd == r || (count_reads && reads(queue[q], r)))
            return 1;
      return 0;
    endfunction

    protected function bit context_hit(issue_entry_t entry);
      return loaded_context == int'(entry.opcode[7:4]) && !stale;
    endfunction

    // the buffered load may execute in the coming cycle
    protected function bit load_executes();
      if (!load_entry.valid || reserved(load_entry.rd) || older_instruction(load_entry.age, load_entry.rd, 1))
        return 0;
      return !(store_entry.valid && store_entry.age < load_entry.age && store_entry.rs == load_entry.rd);
    endfunction

    protected function bit shown(int cycle);
      return cycle < quiet_from || cycle >= quiet_until;
    endfunction

    // One cycle, and at its end the reset if the fabric takes it at the
    // next edge
    protected function void step(int n);
      issue_entry_t head;
      bit decide_load, dispatch, execute_load, execute_store;
      int latency, write_edge;
      bit [127:0] result;

      // readies come from the state at the start of the cycle
      issue_ready_last = n >= ready_from && !queue[1].valid;
      load_ready_last = n >= ready_from && !load_entry.valid;
      store_ready_last = n >= ready_from && !store_entry.valid;

      // decisions, all on the state at the start of the cycle
      head = queue[0];
      decide_load = 0;
      dispatch = 0;
      latency = 0;
      write_edge = 0;
      if (head.valid && !context_hit(head) && n >= context_ready && flight.size() == 0)
        decide_load = 1;
      if (head.valid && context_hit(head) && n >= context_ready) begin
        latency = image.latency[head.opcode[1:0]];
        if (latency < MIN_LATENCY) begin
          fail($sformatf("class %0d of context %0d has latency %0d", head.opcode[1:0], loaded_context, latency));
          latency = MIN_LATENCY;
        end
        write_edge = n + latency;
        dispatch = !reserved(head.rs1) && !reserved(head.rs2) && !reserved(head.rs3) && !reserved(head.rd);
        if (load_entry.valid && load_entry.age < head.age && (reads(head, load_entry.rd) || head.rd == load_entry.rd))
          dispatch = 0;
        if (store_entry.valid && store_entry.age < head.age && store_entry.rs == head.rd)
          dispatch = 0;
        if (port_taken(write_edge))
          dispatch = 0;
      end

      execute_load = load_executes();

      execute_store = store_entry.valid && !reserved(store_entry.rs) && !older_instruction(store_entry.age, store_entry.rs, 0);
      if (execute_store && load_entry.valid && load_entry.age < store_entry.age && load_entry.rd == store_entry.rs)
        execute_store = 0;

      // context load
      if (decide_load) begin
        loaded_context = head.opcode[7:4];
        stale = 0;
        context_decided = n;
        context_ready = n + CONTEXT_LOAD_CYCLES;
        image.from_sram_words(memory[loaded_context]);
        context_loads.push_back(n);
      end

      // register reads of this cycle
      if (dispatch) begin
        foreach (alternative[r])
          if (reads(head, r))
            fail($sformatf("instruction dispatched in cycle %0d reads r%0d, whose value after the reset is not settled", n, r));
        result = image.compute(head.opcode[1:0], head.opcode[3:2], registers[head.rs1], registers[head.rs2], registers[head.rs3]);
        flight.push_back('{edge_: write_edge, rd: head.rd, value: result});
        queue[0] = queue[1];
        queue[1].valid = 0;
      end

      if (execute_store) begin
        store_pending.push_back('{cycle: n + 2, value: registers[store_entry.rs], rs: store_entry.rs,
                                  open: alternative.exists(store_entry.rs), other: unsure_value(store_entry.rs)});
        store_entry.valid = 0;
      end

      // writes at edge n+1
      for (int i = flight.size() - 1; i >= 0; i--)
        if (flight[i].edge_ == n + 1) begin
          if (execute_load && load_entry.rd == flight[i].rd)
            fail($sformatf("load and result both write r%0d at edge %0d", flight[i].rd, n + 1));
          write_register(flight[i].rd, flight[i].value);
          if (shown(n))
            fabric_writes.push_back('{edge_: n + 1, rd: flight[i].rd, value: flight[i].value});
          flight.delete(i);
        end

      if (execute_load) begin
        write_register(load_entry.rd, load_entry.data);
        load_writes.push_back('{edge_: n + 1, rd: load_entry.rd, value: load_entry.data});
        load_entry.valid = 0;
      end

      // store data seen in this cycle
      for (int i = 0; i < store_pending.size(); i++)
        if (store_pending[i].cycle == n) begin
          if (shown(n))
            stores.push_back(store_pending[i]);
          else
            quiet_store_data.push_back(store_pending[i]);
          store_pending.delete(i);
          break;
        end

      cycle_done = n;
      if (n + 1 == reset_edge)
        take_reset();
    endfunction

    function void advance(int cycle);
      for (int n = cycle_done + 1; n <= cycle; n++)
        step(n);
    endfunction

    function int busy();
      if (queue[0].valid || queue[1].valid || load_entry.valid || store_entry.valid)
        return 1;
      if (flight.size() != 0 || store_pending.size() != 0)
        return 1;
      if (reset_edge >= 0)
        return 1;
      return int'(cycle_done + 1 < context_ready);
    endfunction
  endclass

endpackage
