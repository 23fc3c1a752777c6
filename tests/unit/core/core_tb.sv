// Core unit test: issue, interlocks, register file and writeback at exact cycles
module ixf_core_tb;
  import ixf_pkg::*;
  import core_test_pkg::*;

  logic                     clk = 1'b0;
  logic                     axi_clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     axi_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_out;
  logic                     core_issue_valid = 1'b0;
  logic                     core_issue_ready;
  logic [7:0]               core_issue_opcode = '0;
  logic [3:0]               core_issue_rs1 = '0;
  logic [3:0]               core_issue_rs2 = '0;
  logic [3:0]               core_issue_rs3 = '0;
  logic [3:0]               core_issue_rd = '0;
  logic                     core_load_valid = 1'b0;
  logic                     core_load_ready;
  logic [3:0]               core_load_rd = '0;
  logic [WORD_BITS-1:0]     core_load_data = '0;
  logic                     core_store_valid = 1'b0;
  logic                     core_store_ready;
  logic [3:0]               core_store_rs = '0;
  logic                     core_store_data_valid;
  logic [WORD_BITS-1:0]     core_store_data;
  logic                     core_done_valid;
  logic [3:0]               core_done_rd;
  logic                     s_axi_awready;
  logic                     s_axi_wready;
  logic                     s_axi_bvalid;
  logic [1:0]               s_axi_bresp;
  logic                     s_axi_arready;
  logic                     s_axi_rvalid;
  logic [31:0]              s_axi_rdata;
  logic [1:0]               s_axi_rresp;
  logic                     sensor_alarm;

  ixf_top u_dut (
    .clk                   (clk),
    .axi_clk               (axi_clk),
    .rst_n                 (rst_n),
    .axi_rst_n             (axi_rst_n),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out),
    .core_issue_valid      (core_issue_valid),
    .core_issue_ready      (core_issue_ready),
    .core_issue_opcode     (core_issue_opcode),
    .core_issue_rs1        (core_issue_rs1),
    .core_issue_rs2        (core_issue_rs2),
    .core_issue_rs3        (core_issue_rs3),
    .core_issue_rd         (core_issue_rd),
    .core_load_valid       (core_load_valid),
    .core_load_ready       (core_load_ready),
    .core_load_rd          (core_load_rd),
    .core_load_data        (core_load_data),
    .core_store_valid      (core_store_valid),
    .core_store_ready      (core_store_ready),
    .core_store_rs         (core_store_rs),
    .core_store_data_valid (core_store_data_valid),
    .core_store_data       (core_store_data),
    .core_done_valid       (core_done_valid),
    .core_done_rd          (core_done_rd),
    .s_axi_awvalid         (1'b0),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          ('0),
    .s_axi_wvalid          (1'b0),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           ('0),
    .s_axi_wstrb           ('0),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (1'b0),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (1'b0),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          ('0),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (1'b0),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .sensor_alarm          (sensor_alarm)
  );

  // clocks: axi_clk rises with every second rising edge of clk
  always #5 clk = !clk;

  always @(posedge clk) begin
    axi_clk <= !axi_clk;
  end

  // cycle n runs from edge n to edge n+1
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // requests, each wanted at an exact handshake edge (0: as soon as taken)
  typedef struct {
    int               at_edge;
    logic [7:0]       opcode;
    logic [3:0]       rs1;
    logic [3:0]       rs2;
    logic [3:0]       rs3;
    logic [3:0]       rd;
    logic [WORD_BITS-1:0] result;
  } issue_request_t;

  typedef struct {
    int                   at_edge;
    logic [3:0]           rd;
    logic [WORD_BITS-1:0] data;
  } load_request_t;

  typedef struct {
    int         at_edge;
    logic [3:0] rs;
    logic [WORD_BITS-1:0] data;
  } store_request_t;

  issue_request_t issue_queue[$];
  load_request_t  load_queue[$];
  store_request_t store_queue[$];

  // Reference state. Every request is run in age order when it is
  // handshaken (in_order), which gives the values that the fabric must
  // produce whatever its timing. The shadow copy follows the register
  // file's writes at the edges at which they happen.
  typedef struct {
    int                   at;
    logic [3:0]           register;
    logic [WORD_BITS-1:0] value;
  } write_t;

  logic [WORD_BITS-1:0] in_order [REGS];
  logic [WORD_BITS-1:0] shadow [REGS];
  issue_request_t       accepted_issues[$];
  load_request_t        accepted_loads[$];
  store_request_t       accepted_stores[$];
  write_t               pending_writes[$];
  write_t               expected_done[$];
  write_t               expected_store[$];

  // logs for the examples
  int issue_edges[$];
  int dispatch_cycles[$];
  int load_cycles[$];
  int store_cycles[$];
  int miss_cycles[$];
  int done_cycles[$];
  logic [WORD_BITS-1:0] store_values[$];

  function automatic logic [7:0] opcode(int context_number, int variant, int class_number);
    return {4'(context_number), 2'(variant), 2'(class_number)};
  endfunction

  function automatic void clear_logs();
    issue_edges.delete();
    dispatch_cycles.delete();
    load_cycles.delete();
    store_cycles.delete();
    miss_cycles.delete();
    done_cycles.delete();
    store_values.delete();
  endfunction

  function automatic void drop_requests();
    issue_queue.delete();
    load_queue.delete();
    store_queue.delete();
    accepted_issues.delete();
    accepted_loads.delete();
    accepted_stores.delete();
    pending_writes.delete();
    expected_done.delete();
    expected_store.delete();
  endfunction

  function automatic string list_text(int values[$]);
    string text = "";
    foreach (values[i]) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  // +shift=1 moves every expected cycle by one, and the run must then fail
  int shift = 0;

  initial begin
    void'($value$plusargs("shift=%d", shift));
  end

  function automatic void check_list(string name, int got[$], int wanted[$]);
    foreach (wanted[i]) begin
      wanted[i] += shift;
    end
    check(got == wanted, $sformatf("%s at%s, expected%s", name, list_text(got), list_text(wanted)));
  endfunction

  // cycle in which rst_n fell, until the fabric takes the reset three
  // edges later
  int reset_fall = -1;

  // Reference model and drivers, run in the middle of every cycle. Writes
  // at edge n are applied first, so reads in cycle n see them.
  always @(negedge clk) begin
    for (int i = pending_writes.size() - 1; i >= 0; i--) begin
      if (pending_writes[i].at == cycle) begin
        shadow[pending_writes[i].register] = pending_writes[i].value;
        pending_writes.delete(i);
      end
    end

    // The fabric took the reset at this cycle's edge: whatever was accepted
    // and has not written by now is gone.
    if (reset_fall >= 0 && cycle == reset_fall + 3) begin
      drop_requests();
      in_order = shadow;
      reset_fall = -1;
    end

    // Between the fall and the reset's edge the fabric goes on, without
    // done or store data valid.
    if (!rst_n) begin
      check(!core_done_valid && !core_store_data_valid, "output valid while rst_n is low");
      while (expected_done.size() != 0 && expected_done[0].at <= cycle) void'(expected_done.pop_front());
      while (expected_store.size() != 0 && expected_store[0].at <= cycle) void'(expected_store.pop_front());
    end

    if (rst_n || reset_fall >= 0) begin
      // outputs against expectations
      if (core_done_valid) begin
        done_cycles.push_back(cycle);
        if (expected_done.size() == 0 || expected_done[0].at != cycle) begin
          check(0, $sformatf("unexpected done of r%0d", core_done_rd));
        end else begin
          check(core_done_rd == expected_done[0].register,
                $sformatf("done r%0d, expected r%0d", core_done_rd, expected_done[0].register));
          check(u_dut.writeback_result == expected_done[0].value,
                $sformatf("result %h, expected %h", u_dut.writeback_result, expected_done[0].value));
          void'(expected_done.pop_front());
        end
      end else if (expected_done.size() != 0 && expected_done[0].at <= cycle) begin
        check(0, $sformatf("missing done of r%0d", expected_done[0].register));
        void'(expected_done.pop_front());
      end

      if (core_store_data_valid) begin
        store_values.push_back(core_store_data);
        if (expected_store.size() == 0 || expected_store[0].at != cycle) begin
          check(0, "unexpected store data");
        end else begin
          check(core_store_data == expected_store[0].value,
                $sformatf("store data %h, expected %h", core_store_data, expected_store[0].value));
          void'(expected_store.pop_front());
        end
      end else if (expected_store.size() != 0 && expected_store[0].at <= cycle) begin
        check(0, "missing store data");
        void'(expected_store.pop_front());
      end

      // the head's reservation flop against a direct lookup
      if (u_dut.u_issue.head_valid) begin
        logic [REGS-1:0] reserved;
        reserved = u_dut.u_issue.reserved;
        check(u_dut.u_issue.head_reserved == (reserved[u_dut.u_issue.head.rs1] | reserved[u_dut.u_issue.head.rs2]
                                              | reserved[u_dut.u_issue.head.rs3] | reserved[u_dut.u_issue.head.rd]),
              "head reservation flop differs from the reservations");
        check(u_dut.u_issue.head_ordered
              == ((u_dut.u_issue.load_valid && u_dut.u_issue.load_older_instructions == 0
                   && (u_dut.u_issue.load_rd == u_dut.u_issue.head.rs1 || u_dut.u_issue.load_rd == u_dut.u_issue.head.rs2
                       || u_dut.u_issue.load_rd == u_dut.u_issue.head.rs3 || u_dut.u_issue.load_rd == u_dut.u_issue.head.rd))
                  || (u_dut.u_issue.store_valid && u_dut.u_issue.store_older_instructions == 0
                      && u_dut.u_issue.store_rs == u_dut.u_issue.head.rd)),
              "head order flop differs from the load and store entries");
      end
      if (u_dut.u_issue.load_valid) begin
        check(u_dut.u_issue.load_reserved == u_dut.u_issue.reserved[u_dut.u_issue.load_rd],
              "load reservation flop differs from the reservations");
      end
      if (u_dut.u_issue.store_valid) begin
        check(u_dut.u_issue.store_reserved == u_dut.u_issue.reserved[u_dut.u_issue.store_rs],
              "store reservation flop differs from the reservations");
      end

      // internal events, taken in the order of the reference model
      if (u_dut.u_issue.load_start) begin
        miss_cycles.push_back(cycle);
      end

      if (u_dut.u_issue.dispatch) begin
        issue_request_t instruction;
        int context_number;
        int class_number;
        int latency;
        write_t result;

        dispatch_cycles.push_back(cycle);
        if (accepted_issues.size() == 0) begin
          check(0, "dispatch with no instruction accepted");
        end else begin
          instruction = accepted_issues.pop_front();
          context_number = int'(instruction.opcode[7:4]);
          class_number = int'(instruction.opcode[1:0]);
          latency = class_latency(context_number, class_number);
          check(u_dut.loaded_context == instruction.opcode[7:4], "dispatch under another context");
          result.at = cycle + latency;
          result.register = instruction.rd;
          result.value = instruction.result;
          pending_writes.push_back(result);
          result.at = cycle + latency - 1;
          expected_done.push_back(result);
          expected_done.sort() with (item.at);
        end
      end

      if (u_dut.u_issue.load_execute) begin
        write_t load_write;

        load_cycles.push_back(cycle);
        if (accepted_loads.size() == 0) begin
          check(0, "load executed with none accepted");
        end else begin
          load_write.at = cycle + 1;
          load_write.register = accepted_loads[0].rd;
          load_write.value = accepted_loads[0].data;
          void'(accepted_loads.pop_front());
          pending_writes.push_back(load_write);
        end
      end

      if (u_dut.u_issue.store_execute) begin
        write_t store_read;

        store_cycles.push_back(cycle);
        if (accepted_stores.size() == 0) begin
          check(0, "store executed with none accepted");
        end else begin
          store_read.at = cycle + 2;
          store_read.register = accepted_stores[0].rs;
          store_read.value = accepted_stores[0].data;
          void'(accepted_stores.pop_front());
          expected_store.push_back(store_read);
        end
      end
    end

    // Drivers: a request shown in cycle n is handshaken at edge n+1.
    // Requests of one edge run in order as store, instruction, load.
    core_store_valid = 1'b0;
    if (store_queue.size() != 0 && store_queue[0].at_edge <= cycle + 1) begin
      core_store_valid = 1'b1;
      core_store_rs = store_queue[0].rs;
      if (core_store_ready) begin
        check(store_queue[0].at_edge == 0 || store_queue[0].at_edge == cycle + 1,
              $sformatf("store wanted at edge %0d taken at %0d", store_queue[0].at_edge, cycle + 1));
        store_queue[0].data = in_order[store_queue[0].rs];
        accepted_stores.push_back(store_queue.pop_front());
      end
    end

    core_issue_valid = 1'b0;
    if (issue_queue.size() != 0 && issue_queue[0].at_edge <= cycle + 1) begin
      core_issue_valid = 1'b1;
      core_issue_opcode = issue_queue[0].opcode;
      core_issue_rs1 = issue_queue[0].rs1;
      core_issue_rs2 = issue_queue[0].rs2;
      core_issue_rs3 = issue_queue[0].rs3;
      core_issue_rd = issue_queue[0].rd;
      if (core_issue_ready) begin
        check(issue_queue[0].at_edge == 0 || issue_queue[0].at_edge == cycle + 1,
              $sformatf("instruction wanted at edge %0d taken at %0d", issue_queue[0].at_edge, cycle + 1));
        issue_edges.push_back(cycle + 1);
        issue_queue[0].result = expected_result(int'(issue_queue[0].opcode[7:4]), int'(issue_queue[0].opcode[1:0]),
                                                issue_queue[0].opcode[3:2], in_order[issue_queue[0].rs1],
                                                in_order[issue_queue[0].rs2], in_order[issue_queue[0].rs3]);
        in_order[issue_queue[0].rd] = issue_queue[0].result;
        accepted_issues.push_back(issue_queue.pop_front());
      end
    end

    core_load_valid = 1'b0;
    if (load_queue.size() != 0 && load_queue[0].at_edge <= cycle + 1) begin
      core_load_valid = 1'b1;
      core_load_rd = load_queue[0].rd;
      core_load_data = load_queue[0].data;
      if (core_load_ready) begin
        check(load_queue[0].at_edge == 0 || load_queue[0].at_edge == cycle + 1,
              $sformatf("load wanted at edge %0d taken at %0d", load_queue[0].at_edge, cycle + 1));
        in_order[load_queue[0].rd] = load_queue[0].data;
        accepted_loads.push_back(load_queue.pop_front());
      end
    end
  end

  // request helpers
  task automatic issue(int at_edge, int context_number, int variant, int class_number, int rs1, int rs2, int rs3, int rd);
    issue_request_t request;
    request.at_edge = at_edge;
    request.opcode = opcode(context_number, variant, class_number);
    request.rs1 = 4'(rs1);
    request.rs2 = 4'(rs2);
    request.rs3 = 4'(rs3);
    request.rd = 4'(rd);
    issue_queue.push_back(request);
  endtask

  task automatic load(int at_edge, int rd, logic [WORD_BITS-1:0] data);
    load_request_t request;
    request.at_edge = at_edge;
    request.rd = 4'(rd);
    request.data = data;
    load_queue.push_back(request);
  endtask

  task automatic store(int at_edge, int rs);
    store_request_t request;
    request.at_edge = at_edge;
    request.rs = 4'(rs);
    store_queue.push_back(request);
  endtask

  function automatic bit idle();
    return issue_queue.size() == 0 && load_queue.size() == 0 && store_queue.size() == 0
           && accepted_issues.size() == 0 && accepted_loads.size() == 0 && accepted_stores.size() == 0
           && pending_writes.size() == 0 && expected_done.size() == 0 && expected_store.size() == 0;
  endfunction

  task automatic settle();
    int waited = 0;
    while (!idle() && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(idle(), "requests still open after 200 cycles");
    repeat (4) @(posedge clk);
  endtask

  // base edge of the next example, a few edges ahead
  function automatic int next_base();
    return cycle + 3;
  endfunction

  function automatic logic [WORD_BITS-1:0] pattern(int seed);
    logic [WORD_BITS-1:0] value;
    for (int i = 0; i < NIBBLES; i++) begin
      value[4*i +: 4] = 4'((seed * 7 + i * 5 + (i * i) / 3) % 16);
    end
    return value;
  endfunction

  // rst_n falls in the middle of cycle n. The valids fall at once, the
  // readies at edge n+3.
  task automatic reset_pulse(int low_cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    reset_fall = cycle;
    #1;
    check(!core_done_valid && !core_store_data_valid, "output valid just after rst_n fell");
    repeat (low_cycles) begin
      @(negedge clk);
      if (cycle >= reset_fall + 3 || reset_fall < 0) check(!core_issue_ready && !core_load_ready && !core_store_ready, "ready high after the reset's edge");
    end
  endtask

  // Release the reset in the middle of cycle m. The readies rise at edge
  // m+5, so the first handshake can be at edge m+6.
  task automatic reset_release(output int release_cycle);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic check_ready_rise(int release_cycle);
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      check(!core_issue_ready && !core_load_ready && !core_store_ready,
            $sformatf("ready high %0d edges after reset release", cycle - release_cycle));
    end
    @(negedge clk);
    check(core_issue_ready && core_load_ready && core_store_ready,
          $sformatf("ready low %0d edges after reset release", cycle - release_cycle));
    check(!$isunknown({core_issue_ready, core_load_ready, core_store_ready, core_done_valid, core_done_rd,
                       core_store_data_valid}), "core control output unknown after reset");
  endtask

  logic [31:0] seed;

  function automatic int next_random(int range);
    seed = seed * 32'd1103515245 + 32'd12345;
    return int'(seed[30:16]) % range;
  endfunction

  int base;
  int release_cycle;
  logic [WORD_BITS-1:0] held_store_data;
  logic [WORD_BITS-1:0] old_value;
  logic [WORD_BITS-1:0] wanted;

  initial begin
    repeat (3) @(negedge clk);
    axi_rst_n = 1'b1;
    reset_release(release_cycle);
    check_ready_rise(release_cycle);

    // registers and context 0
    for (int r = 0; r < REGS; r++) begin
      load(0, r, pattern(r + 1));
    end
    settle();
    clear_logs();
    base = next_base();
    issue(base, 0, 0, 0, 1, 2, 3, 4);
    settle();
    check_list("context miss", miss_cycles, '{base});
    check_list("first dispatch", dispatch_cycles, '{base + 20});
    check_list("first done", done_cycles, '{base + 23});

    // I1 (rd r1) at edge 10, store r1 at edge 11
    clear_logs();
    base = next_base();
    wanted = expected_result(0, 0, 0, in_order[2], in_order[3], in_order[4]);
    issue(base, 0, 0, 0, 2, 3, 4, 1);
    store(base + 1, 1);
    settle();
    check_list("example 1 dispatch", dispatch_cycles, '{base});
    check_list("example 1 store", store_cycles, '{base + 4});
    check_list("example 1 done", done_cycles, '{base + 3});
    check(store_values.size() == 1 && store_values[0] == wanted, "example 1 store did not return the result");

    // store r5 and I1 (rd r5) at edge 10
    clear_logs();
    base = next_base();
    old_value = in_order[5];
    store(base, 5);
    issue(base, 0, 1, 1, 6, 7, 8, 5);
    settle();
    check_list("example 2 store", store_cycles, '{base});
    check_list("example 2 dispatch", dispatch_cycles, '{base + 1});
    check(store_values.size() == 1 && store_values[0] == old_value, "example 2 store did not return the old r5");

    // I1 (rs1 r5) and load r5 at edge 10
    clear_logs();
    base = next_base();
    old_value = in_order[5];
    issue(base, 0, 0, 1, 5, 6, 7, 9);
    load(base, 5, pattern(50));
    store(base + 6, 9);
    settle();
    check_list("example 3 dispatch", dispatch_cycles, '{base});
    check_list("example 3 load", load_cycles, '{base + 1});
    wanted = expected_result(0, 1, 0, old_value, in_order[6], in_order[7]);
    check(store_values.size() == 1 && store_values[0] == wanted, "example 3 did not read the old r5");

    // load r5 at edge 10, I1 (rs1 r5) at edge 11
    clear_logs();
    base = next_base();
    load(base, 5, pattern(51));
    issue(base + 1, 0, 0, 0, 5, 6, 7, 10);
    settle();
    check_list("example 5 load", load_cycles, '{base});
    check_list("example 5 dispatch", dispatch_cycles, '{base + 1});
    check(in_order[10] == expected_result(0, 0, 0, pattern(51), in_order[6], in_order[7]), "example 5 missed the loaded value");

    // I0 (rs1 r5, context miss) at edge 10, load r5 at 11, I1 (rs1 r5) at 12
    clear_logs();
    base = next_base();
    old_value = in_order[5];
    issue(base, 2, 0, 0, 5, 6, 7, 11);
    load(base + 1, 5, pattern(52));
    issue(base + 2, 2, 0, 0, 5, 6, 7, 12);
    settle();
    check_list("example 6 miss", miss_cycles, '{base});
    check_list("example 6 dispatch", dispatch_cycles, '{base + 20, base + 22});
    check_list("example 6 load", load_cycles, '{base + 21});
    check(in_order[11] == expected_result(2, 0, 0, old_value, in_order[6], in_order[7]), "example 6: I0 missed the old r5");
    check(in_order[12] == expected_result(2, 0, 0, pattern(52), in_order[6], in_order[7]), "example 6: I1 missed the loaded r5");

    // store r7 waiting on an in-flight write of r7, I2 (rd r7) later
    clear_logs();
    base = next_base();
    wanted = expected_result(2, 0, 2, in_order[1], in_order[2], in_order[3]);
    issue(base, 2, 2, 0, 1, 2, 3, 7);
    store(base + 1, 7);
    issue(base + 2, 2, 3, 0, 4, 5, 6, 7);
    settle();
    check_list("example 7 dispatch", dispatch_cycles, '{base, base + 5});
    check_list("example 7 store", store_cycles, '{base + 4});
    check(store_values.size() == 1 && store_values[0] == wanted, "example 7 store did not return the first result");

    // back to back: one instruction a cycle, N + 4 cycles in all
    clear_logs();
    base = next_base();
    for (int i = 0; i < 8; i++) begin
      issue(base + i, 2, i % 4, i % 2, i, i + 1, i + 2, 8 + i);
    end
    settle();
    check_list("stream dispatch", dispatch_cycles, '{base, base + 1, base + 2, base + 3, base + 4, base + 5, base + 6, base + 7});
    check_list("stream done", done_cycles, '{base + 3, base + 4, base + 5, base + 6, base + 7, base + 8, base + 9, base + 10});

    // write port taken: latency 5 then 4 one cycle apart
    clear_logs();
    base = next_base();
    issue(base, 2, 0, 2, 1, 2, 3, 4);
    issue(base + 1, 2, 1, 0, 5, 6, 7, 8);
    issue(base + 2, 2, 2, 0, 9, 10, 11, 12);
    issue(0, 2, 3, 3, 13, 14, 15, 0);
    settle();
    check_list("write port dispatch", dispatch_cycles, '{base, base + 2, base + 3, base + 4});
    check_list("write port handshakes", issue_edges, '{base, base + 1, base + 2, base + 4});
    check_list("write port done", done_cycles, '{base + 4, base + 5, base + 6, base + ROWS + 6});

    // chained context with every class and variant
    clear_logs();
    base = next_base();
    for (int i = 0; i < 12; i++) begin
      issue(0, 1, (i / 4) % 4, i % 4, (3 * i) % 16, (3 * i + 1) % 16, (3 * i + 2) % 16, i % 4 + 4 * (i / 4 % 2));
    end
    settle();
    check(miss_cycles.size() == 1, "chained context not loaded once");

    // a dependent instruction right behind, then one that rewrites its source
    clear_logs();
    base = next_base();
    issue(base, 1, 0, 1, 4, 5, 6, 2);
    issue(base + 1, 1, 1, 1, 2, 5, 6, 3);
    issue(base + 2, 1, 2, 1, 7, 8, 9, 2);
    settle();
    check_list("dependent dispatch", dispatch_cycles, '{base, base + 4, base + 5});

    // mixed traffic on six registers, checked against the program order
    clear_logs();
    seed = 32'd12345;
    for (int k = 0; k < 600; k++) begin
      @(posedge clk);
      // one draw per statement, so that every simulator sees the same traffic
      if (issue_queue.size() < 2 && next_random(4) != 0) begin
        int fields[7];
        foreach (fields[i]) begin
          fields[i] = next_random(i == 0 ? 40 : i < 3 ? 4 : 6);
        end
        issue(0, fields[0] == 0 ? 0 : 2, fields[1], fields[2], fields[3], fields[4], fields[5], fields[6]);
      end
      if (load_queue.size() < 1 && next_random(3) == 0) begin
        load(0, next_random(6), pattern(100 + k));
      end
      if (store_queue.size() < 1 && next_random(3) == 0) begin
        store(0, next_random(6));
      end
    end
    settle();
    $display("mixed traffic: %0d instructions, %0d loads, %0d stores, %0d context loads",
             dispatch_cycles.size(), load_cycles.size(), store_cycles.size(), miss_cycles.size());
    check(dispatch_cycles.size() > 100 && load_cycles.size() > 40 && store_cycles.size() > 40,
          $sformatf("mixed traffic too thin: %0d instructions, %0d loads, %0d stores",
                    dispatch_cycles.size(), load_cycles.size(), store_cycles.size()));

    // Fabric reset in mid-traffic: rst_n falls in cycle n and the fabric
    // goes on up to edge n+3. Results due at n+1 to n+3 and a load executed
    // in cycle n+2 are written, a store executed in cycle n+1 shows no
    // valid but may load core_store_data, which then holds, and a result
    // due at n+5 and the requests of edge n+3 are dropped.
    clear_logs();
    issue(0, 2, 0, 0, 1, 2, 3, 4);
    settle();
    clear_logs();
    base = next_base() + 4;
    issue(base - 3, 2, 0, 0, 1, 2, 3, 12);
    issue(base - 2, 2, 1, 1, 1, 2, 3, 13);
    issue(base - 1, 2, 2, 0, 4, 5, 6, 14);
    issue(base + 1, 2, 3, 1, 4, 5, 6, 15);
    issue(base + 3, 2, 0, 0, 7, 8, 9, 10);
    load(base + 2, 11, pattern(61));
    store(base + 1, 12);
    store(base + 3, 13);
    while (cycle < base - 1) @(posedge clk);
    held_store_data = core_store_data;
    reset_pulse(8);
    check(core_store_data === held_store_data || core_store_data === shadow[12],
          $sformatf("core_store_data %h after rst_n, expected %h or the store's %h", core_store_data, held_store_data, shadow[12]));
    held_store_data = core_store_data;
    check_list("reset dispatch", dispatch_cycles, '{base - 3, base - 2, base - 1, base + 1});
    check_list("reset done", done_cycles, '{base});
    check_list("reset load", load_cycles, '{base + 2});
    check_list("reset store", store_cycles, '{base + 1});
    check_list("reset handshakes", issue_edges, '{base - 3, base - 2, base - 1, base + 1, base + 3});
    check(store_values.size() == 0, "store data valid for a store executed just after rst_n fell");
    reset_release(release_cycle);
    check(core_store_data === held_store_data, "core_store_data changed in reset");
    clear_logs();
    issue(release_cycle + 6, 1, 0, 1, 1, 2, 3, 12);
    load(release_cycle + 6, 13, pattern(60));
    store(release_cycle + 6, 2);
    check_ready_rise(release_cycle);
    settle();
    check_list("after reset miss", miss_cycles, '{release_cycle + 6});
    check_list("after reset dispatch", dispatch_cycles, '{release_cycle + 26});
    check_list("after reset store", store_cycles, '{release_cycle + 6});
    check_list("after reset load", load_cycles, '{release_cycle + 6});

    // read back every register written since the reset, and those that
    // the reset's dropped requests name
    clear_logs();
    for (int r = 1; r < 4; r++) begin
      store(0, r);
    end
    for (int r = 10; r < 16; r++) begin
      store(0, r);
    end
    settle();

    if (errors == 0) begin
      $display("core unit test: %0d checks over %0d cycles", checks, cycle);
      $display("1 passed, 0 failed");
    end else begin
      $display("core unit test: %0d of %0d checks failed", errors, checks);
      $display("0 passed, 1 failed");
      $error("core unit test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("0 passed, 1 failed");
    $error("core unit test timed out");
    $finish;
  end

endmodule
