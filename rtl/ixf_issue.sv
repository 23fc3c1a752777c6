// Issue buffer, load and store entries, interlocks and retirement
// Instructions wait in a two-entry buffer (head and skid), and the core's
// loads and stores in one entry each. Every entry keeps its age against the
// others, and each request waits only for older requests that touch one of
// its registers and for results still in flight. Only the head dispatches,
// and all checks and readies work from flip-flops. Every flip-flop takes the
// clocked reset synchronously, but for the store data valid, which falls at
// once.
module ixf_issue
  import ixf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_clocked_n,

  // core
  input  logic                    core_issue_valid,
  output logic                    core_issue_ready,
  input  logic [7:0]              core_issue_opcode,
  input  logic [3:0]              core_issue_rs1,
  input  logic [3:0]              core_issue_rs2,
  input  logic [3:0]              core_issue_rs3,
  input  logic [3:0]              core_issue_rd,
  input  logic                    core_load_valid,
  output logic                    core_load_ready,
  input  logic [3:0]              core_load_rd,
  input  logic [WORD_BITS-1:0]    core_load_data,
  input  logic                    core_store_valid,
  output logic                    core_store_ready,
  input  logic [3:0]              core_store_rs,
  output logic                    core_store_data_valid,
  output logic [WORD_BITS-1:0]    core_store_data,
  output logic                    core_done_valid,
  output logic [3:0]              core_done_rd,

  // register file
  output logic [TILES-1:0][3:0]   read_addr_a,
  output logic [TILES-1:0][3:0]   read_addr_b,
  output logic [TILES-1:0][3:0]   read_addr_c,
  output logic [3:0]              store_addr,
  input  logic [WORD_BITS-1:0]    store_read_data,
  output logic                    load_write,
  output logic [3:0]              load_write_addr,
  output logic [WORD_BITS-1:0]    load_write_data,
  output logic                    fabric_write,
  output logic [3:0]              fabric_write_addr,

  // tiles and writeback
  output logic                    issue_valid,
  output logic [1:0]              issue_variant,
  output logic [TILES*3-1:0]      result_row,
  output logic                    source_load,
  output logic [2*NIBBLES-1:0]    source_next,
  output logic                    writeback_capture,

  // context loader
  output logic                    load_start,
  output logic [3:0]              load_context,
  input  logic                    loading,
  input  logic [3:0]              loaded_context,
  input  logic                    loaded_valid,
  input  logic [4*CLASS_BITS-1:0] class_desc
);

  typedef struct packed {
    logic [3:0] context_number;
    logic [1:0] variant;
    logic [1:0] class_number;
    logic [3:0] rs1;
    logic [3:0] rs2;
    logic [3:0] rs3;
    logic [3:0] rd;
  } instruction_t;

  function automatic logic touches(instruction_t entry, logic [3:0] register);
    return entry.rs1 == register || entry.rs2 == register || entry.rs3 == register || entry.rd == register;
  endfunction

  function automatic logic [REGS-1:0] registers_of(instruction_t entry);
    logic [REGS-1:0] mask = '0;
    mask[entry.rs1] = 1'b1;
    mask[entry.rs2] = 1'b1;
    mask[entry.rs3] = 1'b1;
    mask[entry.rd] = 1'b1;
    return mask;
  endfunction

  instruction_t incoming;
  instruction_t head;
  instruction_t head_next;
  instruction_t skid;
  logic         head_valid;
  logic         skid_valid;
  logic         skid_valid_next;

  logic         load_valid;
  logic         load_valid_next;
  logic [3:0]   load_rd;
  logic [WORD_BITS-1:0] load_data;
  logic [1:0]   load_older_instructions;

  logic         store_valid;
  logic         store_valid_next;
  logic [3:0]   store_rs;
  logic [1:0]   store_older_instructions;
  logic         load_before_store;

  logic [REGS-1:0] reserved;
  logic [3:0]   class_busy;
  logic         result_valid;
  logic [1:0]   result_class;

  logic         issue_handshake;
  logic         load_handshake;
  logic         store_handshake;
  logic         dispatch;
  logic         load_execute;
  logic         store_execute;
  logic [1:0]   remaining;

  assign issue_handshake = core_issue_valid & core_issue_ready;
  assign load_handshake = core_load_valid & core_load_ready;
  assign store_handshake = core_store_valid & core_store_ready;
  assign incoming = {core_issue_opcode, core_issue_rs1, core_issue_rs2, core_issue_rs3, core_issue_rd};
  assign head_next = skid_valid ? skid : incoming;

  // context of the head
  logic context_present;
  logic context_ready;

  assign context_present = loaded_valid && loaded_context == head.context_number;
  assign context_ready = context_present && !loading;

  // A miss waits until nothing is in flight, because a load rewrites the
  // class registers that the schedule taps still read.
  assign load_start = head_valid && !context_present && !loading && reserved == '0;
  assign load_context = head.context_number;

  // dispatch of the head
  logic head_reserved;
  logic head_ordered;

  assign dispatch = head_valid
                    && context_ready
                    && !head_reserved
                    && !head_ordered
                    && !class_busy[head.class_number];

  // execution of the load entry
  logic load_reserved;
  logic load_after_head;
  logic load_after_skid;
  logic load_after_store;

  assign load_after_head = load_older_instructions != 2'd0 && touches(head, load_rd);
  assign load_after_skid = load_older_instructions == 2'd2 && touches(skid, load_rd);
  assign load_after_store = store_valid && !load_before_store && store_rs == load_rd;

  assign load_execute = load_valid
                        && !load_reserved
                        && !load_after_head
                        && !load_after_skid
                        && !load_after_store;

  // execution of the store entry
  logic store_reserved;
  logic store_after_head;
  logic store_after_skid;
  logic store_after_load;

  assign store_after_head = store_older_instructions != 2'd0 && head.rd == store_rs;
  assign store_after_skid = store_older_instructions == 2'd2 && skid.rd == store_rs;
  assign store_after_load = load_valid && load_before_store && load_rd == store_rs;

  assign store_execute = store_valid
                         && !store_reserved
                         && !store_after_head
                         && !store_after_skid
                         && !store_after_load;

  // Issue buffer. The skid entry copies the core's fields whenever it is
  // empty, so that its enable does not wait for the dispatch decision.
  assign skid_valid_next = skid_valid ? !dispatch : (head_valid && !dispatch && issue_handshake);

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= (dispatch || !head_valid) ? (skid_valid || issue_handshake) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      head <= '0;
      skid <= '0;
    end else begin
      if (dispatch || !head_valid) begin
        head <= head_next;
      end
      if (!skid_valid) begin
        skid <= incoming;
      end
    end
  end

  // Read addresses of the head, kept once for each 32-bit lane so that
  // each copy drives only its lane's read muxes. A single copy fanned out
  // to every read mux took 2.7 ns of the cycle (run s04). Each copy always
  // equals the head's field.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      read_addr_a <= '0;
      read_addr_b <= '0;
      read_addr_c <= '0;
    end else if (dispatch || !head_valid) begin
      read_addr_a <= {TILES{head_next.rs1}};
      read_addr_b <= {TILES{head_next.rs2}};
      read_addr_c <= {TILES{head_next.rs3}};
    end
  end

  // Reservation hit of the next head, kept in a flop to take the 16:1
  // lookups off the dispatch path. Each candidate is checked against the
  // reservations after this edge's write, and the dispatch of this cycle
  // adds only its own destination.
  logic [REGS-1:0] reserved_kept;
  logic            takes_incoming;
  logic            skid_hit;
  logic            incoming_hit;
  logic            head_hit;

  always_comb begin
    reserved_kept = reserved;
    if (fabric_write) begin
      reserved_kept[fabric_write_addr] = 1'b0;
    end
  end

  assign takes_incoming = !head_valid || (dispatch && !skid_valid);
  assign head_hit = |(reserved_kept & registers_of(head));
  assign skid_hit = |(reserved_kept & registers_of(skid));
  assign incoming_hit = |(reserved_kept & registers_of(incoming));

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      head_reserved <= 1'b0;
    end else if (takes_incoming) begin
      head_reserved <= incoming_hit || (dispatch && touches(incoming, head.rd));
    end else if (dispatch) begin
      head_reserved <= skid_hit || touches(skid, head.rd);
    end else begin
      head_reserved <= head_hit;
    end
  end

  // Older load or store entry that the next head waits for, kept
  // in a flop too. A load taken at this edge is never older than the head,
  // and a store taken at this edge is older only when the buffer empties.
  logic load_oldest_next;
  logic store_oldest_next;
  logic head_load_next;
  logic head_store_next;

  assign load_oldest_next = load_valid && !load_execute
                            && (load_older_instructions == 2'd0 || (load_older_instructions == 2'd1 && dispatch));
  assign store_oldest_next = store_handshake
                             ? remaining == 2'd0
                             : store_valid && !store_execute
                               && (store_older_instructions == 2'd0 || (store_older_instructions == 2'd1 && dispatch));

  always_comb begin
    if (takes_incoming) begin
      head_load_next = touches(incoming, load_rd);
      head_store_next = incoming.rd == (store_handshake ? core_store_rs : store_rs);
    end else if (dispatch) begin
      head_load_next = touches(skid, load_rd);
      head_store_next = skid.rd == store_rs;
    end else begin
      head_load_next = touches(head, load_rd);
      head_store_next = head.rd == store_rs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      head_ordered <= 1'b0;
    end else begin
      head_ordered <= (load_oldest_next && head_load_next) || (store_oldest_next && head_store_next);
    end
  end

  // The same for the register of the load and of the store entry. The
  // handshake picks between the two lookups last, because the core's
  // valid arrives late in the cycle.
  logic load_hit;
  logic load_incoming_hit;
  logic store_hit;
  logic store_incoming_hit;

  assign load_hit = reserved_kept[load_rd] || (dispatch && head.rd == load_rd);
  assign load_incoming_hit = reserved_kept[core_load_rd] || (dispatch && head.rd == core_load_rd);
  assign store_hit = reserved_kept[store_rs] || (dispatch && head.rd == store_rs);
  assign store_incoming_hit = reserved_kept[core_store_rs] || (dispatch && head.rd == core_store_rs);

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      load_reserved <= 1'b0;
      store_reserved <= 1'b0;
    end else begin
      load_reserved <= load_handshake ? load_incoming_hit : load_hit;
      store_reserved <= store_handshake ? store_incoming_hit : store_hit;
    end
  end

  // Instructions left from before this edge. A load taken at this edge
  // is younger than an instruction taken with it, and a store is older.
  assign remaining = 2'(head_valid) + 2'(skid_valid) - 2'(dispatch);

  // load and store entries
  assign load_valid_next = load_handshake || (load_valid && !load_execute);

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      load_valid <= 1'b0;
      load_rd <= '0;
      load_older_instructions <= '0;
    end else begin
      load_valid <= load_valid_next;
      if (load_handshake) begin
        load_rd <= core_load_rd;
        load_older_instructions <= remaining + 2'(issue_handshake);
      end else if (dispatch && load_older_instructions != 2'd0) begin
        load_older_instructions <= load_older_instructions - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_handshake) begin
      load_data <= core_load_data;
    end
  end

  assign store_valid_next = store_handshake || (store_valid && !store_execute);

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      store_valid <= 1'b0;
      store_rs <= '0;
      store_older_instructions <= '0;
      load_before_store <= 1'b0;
    end else begin
      store_valid <= store_valid_next;
      if (store_handshake) begin
        store_rs <= core_store_rs;
        store_older_instructions <= remaining;
      end else if (dispatch && store_older_instructions != 2'd0) begin
        store_older_instructions <= store_older_instructions - 1'b1;
      end
      if (store_handshake) begin
        load_before_store <= load_valid && !load_execute;
      end else if (load_handshake) begin
        load_before_store <= 1'b0;
      end
    end
  end

  // The readies take the clocked reset too, because the handshakes reach
  // every entry's flip-flops, and a ready cleared between edges could be
  // taken by some of them and not by others.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      core_issue_ready <= 1'b0;
      core_load_ready <= 1'b0;
      core_store_ready <= 1'b0;
    end else begin
      core_issue_ready <= !skid_valid_next;
      core_load_ready <= !load_valid_next;
      core_store_ready <= !store_valid_next;
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      reserved <= '0;
    end else begin
      for (int r = 0; r < REGS; r++) begin
        if (dispatch && head.rd == 4'(r)) begin
          reserved[r] <= 1'b1;
        end else if (fabric_write && fabric_write_addr == 4'(r)) begin
          reserved[r] <= 1'b0;
        end
      end
    end
  end

  // store data: read register, then the port register
  logic                 store_pending;
  logic [WORD_BITS-1:0] store_read;

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= store_execute;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_store_data_valid <= 1'b0;
    end else begin
      core_store_data_valid <= store_pending;
    end
  end

  // The data are held until the next store's data and take no reset.
  always_ff @(posedge clk) begin
    if (store_pending) begin
      core_store_data <= store_read;
    end
  end

  always_ff @(posedge clk) begin
    if (store_execute) begin
      store_read <= store_read_data;
    end
  end

  // retirement
  ixf_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_clocked_n),
    .dispatch       (dispatch),
    .dispatch_rd    (head.rd),
    .dispatch_class (head.class_number),
    .class_desc     (class_desc),
    .class_busy     (class_busy),
    .result_valid   (result_valid),
    .result_class   (result_class),
    .select_valid   (writeback_capture),
    .write_valid    (fabric_write),
    .write_rd       (fabric_write_addr)
  );

  // The schedule takes the clocked reset, and the port goes low at once.
  assign core_done_valid = fabric_write && rst_n;
  assign core_done_rd = fabric_write_addr;

  // result rows and nibble sources of the class three edges before its write
  logic [CLASS_BITS-1:0] result_desc;

  assign result_desc = class_desc[CLASS_BITS*result_class +: CLASS_BITS];
  assign result_row = result_desc[CLASS_RESULT_ROW +: TILES*3];
  assign source_load = result_valid;
  assign source_next = result_desc[CLASS_SOURCE +: 2*NIBBLES];

  // register file and tiles
  assign store_addr = store_rs;
  assign load_write = load_execute;
  assign load_write_addr = load_rd;
  assign load_write_data = load_data;
  assign issue_valid = dispatch;
  assign issue_variant = head.variant;

endmodule
