// Unit testbench of the context loader, SRAMs, AXI4-Lite slave and sensor interface
`timescale 1ns / 1ps

module tb_periph;
  import ixf_pkg::*;

  localparam realtime HALF_PERIOD = 4.489ns;

  // clocks: axi_clk rises on every second rising edge of clk
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // resets, synchronized as the top does
  logic rst_pin_n = 1'b0;
  logic axi_rst_pin_n = 1'b0;
  logic rst_n;
  logic rst_clocked_n;
  logic rst_partition_n;
  logic axi_rst_n;
  logic axi_rst_clocked_n;
  logic fabric_running;
  logic fabric_in_reset;

  ixf_reset_sync u_rst_sync (
    .clk(clk), .rst_n(rst_pin_n), .test_mode(1'b0),
    .rst_sync_n(rst_n), .rst_clocked_n(rst_clocked_n), .rst_partition_n(rst_partition_n)
  );
  ixf_reset_sync u_axi_rst_sync (
    .clk(axi_clk), .rst_n(axi_rst_pin_n), .test_mode(1'b0),
    .rst_sync_n(axi_rst_n), .rst_clocked_n(axi_rst_clocked_n), .rst_partition_n()
  );
  ixf_reset_sync #(.CLOCKED(1'b0)) u_fabric_reset_sync (
    .clk(axi_clk), .rst_n(rst_n && rst_partition_n && axi_rst_pin_n), .test_mode(1'b0),
    .rst_sync_n(fabric_running), .rst_clocked_n(), .rst_partition_n()
  );

  assign fabric_in_reset = !fabric_running;

  // units under test
  logic                              load_start = 1'b0;
  logic [3:0]                        load_context = '0;
  logic                              loading;
  logic [3:0]                        loaded_context;
  logic                              loaded_valid;
  logic                              config_valid;
  logic [3:0]                        config_word;
  logic [TILES*CONFIG_WORD_BITS-1:0] config_data;
  logic [TILES*CLASS_BITS-1:0]       class_desc;
  logic [7:0]                        sram_csb;
  logic                              sram_web;
  logic [3:0]                        sram_wmask;
  logic [7:0]                        sram_addr;
  logic [31:0]                       sram_din;
  logic [8*32-1:0]                   sram_dout;
  logic                              ctx_req;
  logic                              ctx_write;
  logic [12:2]                       ctx_addr;
  logic [31:0]                       ctx_wdata;
  logic [3:0]                        ctx_wstrb;
  logic                              ctx_ack;
  logic [31:0]                       ctx_rdata;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        sensor_alarm;
  logic        sensor_enable;
  logic        sensor_select;
  logic        sensor_start;
  logic [9:0]  sensor_code;
  logic        sensor_done;

  ixf_ctx_loader u_loader (
    .clk, .rst_n(rst_clocked_n), .scan_en(1'b0),
    .load_start, .load_context, .loading, .loaded_context, .loaded_valid,
    .config_valid, .config_word, .config_data, .class_desc,
    .sram_csb, .sram_web, .sram_wmask, .sram_addr, .sram_din, .sram_dout,
    .ctx_req, .ctx_write, .ctx_addr, .ctx_wdata, .ctx_wstrb, .ctx_ack, .ctx_rdata
  );

  for (genvar s = 0; s < 8; s++) begin : g_sram
    ixf_sram u_ctx_sram (
      .clk, .csb(sram_csb[s]), .web(sram_web), .wmask(sram_wmask), .addr(sram_addr),
      .din(sram_din), .dout(sram_dout[32*s +: 32])
    );
  end

  ixf_axi_slave u_axi (
    .axi_clk, .axi_rst_n, .axi_rst_clocked_n, .scan_en(1'b0),
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_wvalid, .s_axi_wready, .s_axi_wdata,
    .s_axi_wstrb, .s_axi_bvalid, .s_axi_bready, .s_axi_bresp, .s_axi_arvalid, .s_axi_arready,
    .s_axi_araddr, .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp, .sensor_alarm,
    .ctx_req, .ctx_write, .ctx_addr, .ctx_wdata, .ctx_wstrb, .ctx_ack, .ctx_rdata,
    .fabric_in_reset, .loaded_context, .loaded_valid, .loading,
    .sensor_enable, .sensor_select, .sensor_start, .sensor_code, .sensor_done
  );

  thermal_sensor u_sensor (
    .clk(axi_clk), .enable(sensor_enable), .select(sensor_select), .start(sensor_start),
    .code(sensor_code), .done(sensor_done)
  );

  // bookkeeping
  int checks = 0;
  int failures = 0;
  int skew = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("check failed at %0t: %s", $time, what);
    end
  endtask

  // context memory image: the testbench's copy of what AXI wrote
  logic [31:0] image [8][256];

  function automatic logic [31:0] pattern(input int context_index, input int word, input int sram);
    return {8'(context_index), 8'(word), 8'(sram), 8'(context_index * 37 + word * 11 + sram * 5)};
  endfunction

  function automatic logic [63:0] tile_word(input int context_index, input int tile, input int word);
    return {image[2*tile+1][16*context_index+word], image[2*tile][16*context_index+word]};
  endfunction

  // AXI master, driving and sampling at falling edges of axi_clk
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    do @(negedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) @(negedge axi_clk);
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge axi_clk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_context_word(input int context_index, input int word, input int sram, input logic [31:0] data);
    logic [1:0] response;
    axi_write(16'((context_index << 9) | (word << 5) | (sram << 2)), data, 4'hf, response);
    check(response == RESP_OKAY, $sformatf("context write %0d/%0d/%0d OKAY", context_index, word, sram));
    image[sram][16*context_index+word] = data;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == expected_response && data == expected,
          $sformatf("%s: read %04h gave %08h/%0d, expected %08h/%0d", what, address, data, response, expected, expected_response));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected_response,
                              input string what);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    check(response == expected_response, $sformatf("%s: write %04h gave %0d", what, address, response));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDR_STATUS, data, response);
    check(response == RESP_OKAY && (data & 32'h7F0) == expected, $sformatf("%s: %08h", what, data));
  endtask

  // context load with a check at every edge
  task automatic load_and_check(input int context_index);
    logic [TILES*CLASS_BITS-1:0] expected_class;
    int k;
    for (int t = 0; t < TILES; t++) begin
      expected_class[CLASS_BITS*t +: CLASS_BITS] = {tile_word(context_index, t, 15), tile_word(context_index, t, 14)[63:46]};
    end
    @(negedge clk);
    while (loading) @(negedge clk);
    load_start = 1'b1;
    load_context = 4'(context_index);
    // cycle c is this one; k counts cycles after it
    for (k = 1; k <= 21; k++) begin
      @(negedge clk);
      load_start = 1'b0;
      check(loading == (k + skew <= 19), $sformatf("load k=%0d loading=%0b", k, loading));
      check(loaded_valid == (k + skew >= 20), $sformatf("load k=%0d loaded_valid=%0b", k, loaded_valid));
      if (k >= 20) check(loaded_context == 4'(context_index), $sformatf("load k=%0d loaded_context", k));
      if (k >= 1 && k <= 16) begin
        check(sram_csb == 8'h00 && sram_web && sram_addr == 8'((context_index << 4) | (k - 1 + skew)),
              $sformatf("load k=%0d SRAM inputs csb=%02h web=%0b addr=%02h", k, sram_csb, sram_web, sram_addr));
      end else if (k <= 20) begin
        check(sram_csb == 8'hff, $sformatf("load k=%0d SRAM deselected", k));
      end
      if (k >= 3 && k <= 18) begin
        check(config_valid && config_word == 4'(k - 3 + skew), $sformatf("load k=%0d config word %0d valid %0b", k, config_word, config_valid));
        for (int t = 0; t < TILES; t++) begin
          check(config_data[64*t +: 64] == tile_word(context_index, t, k - 3),
                $sformatf("load k=%0d tile %0d data %016h", k, t, config_data[64*t +: 64]));
        end
      end else begin
        check(!config_valid, $sformatf("load k=%0d config idle", k));
      end
      if (k >= 19) check(class_desc == expected_class, $sformatf("load k=%0d class descriptors", k));
    end
  endtask

  // continuous checks
  always @(negedge clk) begin
    if (rst_n && sram_csb != 8'hff && !sram_web) begin
      check(!loading, "no AXI write while a context loads");
      check($countones(~sram_csb) == 1, "an AXI access selects one SRAM");
    end
  end

  // stale mark at the edge at which the SRAM registers the write
  logic presented_write_to_loaded = 1'b0;
  int stale_marks = 0;

  always @(negedge clk) begin
    if (presented_write_to_loaded) begin
      stale_marks++;
      check(!loaded_valid, "stale mark at the edge the SRAM registers the write");
    end
    presented_write_to_loaded = rst_n && sram_csb != 8'hff && !sram_web && sram_addr[7:4] == loaded_context && loaded_valid;
  end

  // sensor protocol
  int quiet_cycles = 0;
  int starts = 0;
  int dones_in_quiet = 0;

  // counted from the release of the clocked reset, which the quiet time takes
  always @(negedge axi_clk) begin
    if (!axi_rst_clocked_n) quiet_cycles = 0;
    else quiet_cycles++;
    if (sensor_start) begin
      starts++;
      check(!u_sensor.busy, "sensor never started while busy");
      check(sensor_enable, "enable high with start");
      check(quiet_cycles > SENSOR_QUIET_CYCLES, $sformatf("no start in the quiet time (%0d)", quiet_cycles));
    end
    if (u_sensor.busy) check(sensor_enable, "enable high during a conversion");
    if (sensor_done && axi_rst_n && quiet_cycles <= SENSOR_QUIET_CYCLES) dones_in_quiet++;
  end

  logic previous_select;

  always @(negedge axi_clk) begin
    if (u_sensor.busy && !sensor_start && axi_rst_n) check(sensor_select == previous_select, "select held during a conversion");
    previous_select = sensor_select;
  end

  // clk edges counted from the start, and the one at which ctx_ack first
  // rose since ack_edge was cleared
  int clk_edge = 0;
  int ack_edge = -1;
  int fall_cycle = -1;

  always @(posedge clk) begin
    clk_edge++;
  end

  always @(posedge ctx_ack) begin
    if (ack_edge < 0) ack_edge = clk_edge;
  end

  // test sequence
  logic [31:0] data;
  logic [1:0] response;
  int edges;

  initial begin
    void'($value$plusargs("skew=%d", skew));

    // power-on: no control output unknown once reset is applied, which for
    // the clocked resets is at the third edge of their clock
    repeat (4) @(negedge axi_clk);
    check(!$isunknown({sram_csb, sram_web, loading, loaded_valid, config_valid, ctx_ack}), "fabric controls known in reset");
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, sensor_alarm}), "AXI outputs known in reset");
    check(!$isunknown({sensor_enable, sensor_start, sensor_select, ctx_req}), "sensor and request pins known in reset");
    rst_pin_n = 1'b1;
    axi_rst_pin_n = 1'b1;
    repeat (4) @(negedge axi_clk);

    // registers after reset
    expect_read(ADDR_CONTROL, 32'h1, RESP_OKAY, "CONTROL reset");
    expect_read(ADDR_THRESHOLD, 32'(THRESHOLD_RESET), RESP_OKAY, "THRESHOLD reset");
    expect_read(ADDR_TEMPERATURE, 32'h0, RESP_OKAY, "TEMPERATURE invalid after reset");
    expect_read(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after reset");

    // fill contexts 3 and 5
    for (int w = 0; w < 16; w++) begin
      for (int s = 0; s < 8; s++) begin
        write_context_word(3, w, s, pattern(3, w, s));
        write_context_word(5, w, s, pattern(5, w, s));
      end
    end
    write_context_word(0, 2, 0, 32'h0BADBEEF);
    write_context_word(0, 9, 1, 32'h5EED5EED);
    expect_read(16'h0664, pattern(3, 3, 1), RESP_OKAY, "context read back");
    expect_read(16'h0BFC, pattern(5, 15, 7), RESP_OKAY, "context read back, last word");

    // byte strobes
    axi_write(16'h0A00, 32'hAABBCCDD, 4'b0101, response);
    image[0][80] = {pattern(5, 0, 0)[31:24], 8'hBB, pattern(5, 0, 0)[15:8], 8'hDD};
    check(response == RESP_OKAY, "strobed write OKAY");
    expect_read(16'h0A00, image[0][80], RESP_OKAY, "strobed write");

    // context loads
    load_and_check(3);
    load_and_check(5);
    expect_status(32'h150, "STATUS shows context 5 loaded");

    // stale mark: a write elsewhere keeps the context, one into it does not
    write_context_word(4, 2, 2, 32'h12345678);
    check(loaded_valid, "write to another context keeps it loaded");
    write_context_word(5, 14, 7, 32'h0F0F0F0F);
    check(!loaded_valid, "write into the loaded context marks it stale");
    load_and_check(5);

    // a write issued during a load waits for its end
    fork
      load_and_check(3);
      begin
        repeat (2) @(negedge clk);
        write_context_word(3, 7, 6, 32'hCAFEF00D);
      end
    join
    check(stale_marks == 2, $sformatf("two stale marks so far (%0d)", stale_marks));
    expect_read(16'h06F8, 32'hCAFEF00D, RESP_OKAY, "write during a load performed");

    // register access and errors
    expect_write(ADDR_THRESHOLD, 32'hFFFF_F123, RESP_OKAY, "THRESHOLD write");
    expect_read(ADDR_THRESHOLD, 32'h123, RESP_OKAY, "THRESHOLD read back");
    expect_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET), RESP_OKAY, "THRESHOLD restore");
    expect_read(16'h2018, 32'h0, RESP_SLVERR, "unmapped read");
    expect_read(16'hFFFC, 32'h0, RESP_SLVERR, "unmapped read at the top");
    expect_write(16'h3000, 32'h1, RESP_SLVERR, "unmapped write");
    expect_write(ADDR_TEMPERATURE, 32'h1, RESP_SLVERR, "write to TEMPERATURE");
    expect_write(ADDR_STATUS, 32'h1, RESP_SLVERR, "write to STATUS");
    expect_read(16'h2007, 32'(THRESHOLD_RESET), RESP_OKAY, "unaligned address taken as aligned");

    // read and write waiting together are taken in turn
    begin
      logic [1:0] write_response;
      int read_edge;
      int write_edge;
      fork
        begin
          axi_write(ADDR_CONTROL, 32'h1, 4'hf, write_response);
        end
        begin
          axi_read(ADDR_CONTROL, data, response);
        end
        begin
          @(posedge s_axi_awready);
          write_edge = $time;
        end
        begin
          @(posedge s_axi_arready);
          read_edge = $time;
        end
      join
      // the last transaction was a read, so the write goes first
      check(write_edge < read_edge, "write first after a read");
    end

    // the sensor: monitor runs, the alarm stays low below the threshold
    thermal_sensor_stim_pkg::temperature_code = 10'h2FF;
    thermal_sensor_stim_pkg::process_code = 10'h155;
    wait (u_axi.u_sensor_if.temperature_valid);
    repeat (100) @(negedge axi_clk);
    check(!sensor_alarm, "alarm low below the threshold");
    expect_read(ADDR_TEMPERATURE, 32'h1_02FF, RESP_OKAY, "TEMPERATURE code");

    // a software request for the process code
    expect_write(ADDR_MEASURE, 32'h3, RESP_OKAY, "MEASURE write");
    expect_read(ADDR_MEASURE, 32'h3, RESP_OKAY, "MEASURE pending");
    wait (u_axi.u_sensor_if.process_valid);
    repeat (2) @(negedge axi_clk);
    expect_read(ADDR_PROCESS, 32'h1_0155, RESP_OKAY, "PROCESS code");
    expect_read(ADDR_MEASURE, 32'h2, RESP_OKAY, "MEASURE taken");

    // the alarm follows a hot code one cycle after the code register
    thermal_sensor_stim_pkg::temperature_code = 10'h350;
    @(negedge axi_clk);
    while (u_axi.u_sensor_if.temperature_code != 10'h350) @(negedge axi_clk);
    check(!sensor_alarm, "alarm one cycle after the code");
    @(negedge axi_clk);
    check(sensor_alarm, "alarm high at a hot code");

    // AXI reset while hot and mid-conversion: the alarm comes back by itself
    wait (u_sensor.busy);
    repeat (10) @(negedge axi_clk);
    axi_rst_pin_n = 1'b0;
    #1;
    check(!sensor_alarm, "alarm low in AXI reset");
    repeat (3) @(negedge axi_clk);
    check(!s_axi_awready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid, "AXI outputs low in reset");
    axi_rst_pin_n = 1'b1;
    dones_in_quiet = 0;
    expect_read(ADDR_TEMPERATURE, 32'h0, RESP_OKAY, "TEMPERATURE cleared by the AXI reset");
    wait (quiet_cycles == SENSOR_QUIET_CYCLES - 2);
    check(dones_in_quiet == 1, $sformatf("conversion from before the reset ended in the quiet time (%0d)", dones_in_quiet));
    check(!u_axi.u_sensor_if.temperature_valid && !sensor_alarm, "done in the quiet time discarded");
    wait (sensor_alarm);
    $display("alarm back in AXI cycle %0d after the AXI reset", quiet_cycles);
    check(quiet_cycles > SENSOR_QUIET_CYCLES + 40 && quiet_cycles < SENSOR_QUIET_CYCLES + 46,
          $sformatf("alarm back %0d cycles after the AXI reset", quiet_cycles));

    // A read response waiting for its ready goes low at once with
    // axi_rst_n. A read shown to an idle slave after the second axi_clk
    // edge of the reset is never taken, because the slave takes the reset
    // at the third.
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_THRESHOLD;
    s_axi_rready = 1'b0;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge axi_clk);
    axi_rst_pin_n = 1'b0;
    #1;
    check(!s_axi_rvalid, "read response low at once in the AXI reset");
    repeat (6) @(negedge axi_clk);
    axi_rst_pin_n = 1'b1;
    repeat (8) @(negedge axi_clk);
    axi_rst_pin_n = 1'b0;
    repeat (2) @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    repeat (6) begin
      @(negedge axi_clk);
      check(!s_axi_arready && !s_axi_rvalid, "no read taken after the third edge of the AXI reset");
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_rst_pin_n = 1'b1;
    repeat (8) @(negedge axi_clk);

    // AXI reset in mid-traffic, then an access at the first chance
    fork
      axi_write(16'h0040, 32'h11112222, 4'hf, response);
      begin
        @(posedge ctx_req);
        @(negedge axi_clk);
        axi_rst_pin_n = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    join_any
    disable fork;
    s_axi_bready = 1'b0;
    #1;
    check(!s_axi_bvalid, "AXI response valid low at once in the AXI reset");
    repeat (3) @(negedge axi_clk);
    check(!ctx_req && !s_axi_bvalid, "AXI reset drops the transaction at the third edge");
    axi_rst_pin_n = 1'b1;
    begin
      edges = 0;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 16'h0040;
      s_axi_rready = 1'b1;
      do begin
        @(posedge axi_clk);
        edges++;
        #1;
      end while (!s_axi_arready);
      check(edges == 5, $sformatf("arready at the fifth edge after the AXI reset (%0d)", edges));
      // the handshake is at the next edge
      @(posedge axi_clk);
      @(negedge axi_clk);
      s_axi_arvalid = 1'b0;
      while (!s_axi_rvalid) @(negedge axi_clk);
      check(s_axi_rresp == RESP_OKAY && (s_axi_rdata == 32'h11112222 || s_axi_rdata == image[0][2]),
            "read after an AXI reset gives the old or the new word");
      @(negedge axi_clk);
      s_axi_rready = 1'b0;
    end
    image[0][2] = 32'h11112222;
    write_context_word(0, 2, 0, 32'h11112222);

    // fabric reset with an access outstanding behind a load: SLVERR, not performed
    fork
      begin
        axi_read(16'h0664, data, response);
        check(response == RESP_SLVERR && data == 32'h0, "outstanding read ends with SLVERR in fabric reset");
      end
      begin
        load_context = 4'd3;
        @(negedge clk);
        load_start = 1'b1;
        @(negedge clk);
        load_start = 1'b0;
        @(posedge ctx_req);
        repeat (2) @(negedge clk);
        rst_pin_n = 1'b0;
      end
    join
    check(!loaded_valid && !loading, "fabric reset clears the loaded context");

    // in fabric reset: context accesses wait, registers answer
    expect_status(32'h400, "STATUS shows the fabric in reset");
    fork
      begin
        axi_read(16'h0664, data, response);
        check(response == RESP_OKAY && data == pattern(3, 3, 1), "context read waits out the fabric reset");
      end
      begin
        repeat (20) @(negedge axi_clk);
        check(!s_axi_arready && !ctx_req, "context read held off in fabric reset");
        rst_pin_n = 1'b1;
      end
    join

    // Fabric reset zero to three clk cycles after a write handshake. A
    // write that the fabric acknowledged by edge n+1 (rst_n falling in cycle
    // n) answers OKAY, and a write answered OKAY was performed. One answered
    // SLVERR may or may not have been.
    for (int delay = 0; delay <= 3; delay++) begin
      logic [31:0] value;
      logic [1:0] write_check_response;
      value = 32'hA5A50000 | delay;
      ack_edge = -1;
      fork
        axi_write(16'h0124, value, 4'hf, response);
        begin
          @(posedge s_axi_awready);
          @(posedge axi_clk);
          repeat (delay) @(posedge clk);
          #1;
          rst_pin_n = 1'b0;
          fall_cycle = clk_edge;
          repeat (12) @(negedge clk);
          rst_pin_n = 1'b1;
        end
      join
      wait (!fabric_in_reset);
      axi_read(16'h0124, data, write_check_response);
      check(write_check_response == RESP_OKAY, "first read after the fabric reset");
      check(response == RESP_OKAY ? data == value : (response == RESP_SLVERR && (data == value || data == image[1][9])),
            $sformatf("write with reset after %0d cycles: %08h, response %0d", delay, data, response));
      if (ack_edge >= 0 && ack_edge <= fall_cycle + 1) begin
        check(response == RESP_OKAY, $sformatf("write acknowledged at edge %0d, rst_n fell in cycle %0d, answered %0d", ack_edge, fall_cycle, response));
      end
      $display("fabric reset %0d clk cycles after the handshake edge: acknowledged %0d edges after the fall, response %0d, word %s", delay,
               ack_edge < 0 ? -1 : ack_edge - fall_cycle, response, data == value ? "new" : "old");
      image[1][9] = data;
    end

    // first access after a fabric reset, at the first cycle it can start
    rst_pin_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_pin_n = 1'b1;
    while (fabric_in_reset !== 1'b0) @(negedge axi_clk);
    write_context_word(3, 1, 4, 32'h600DF00D);
    expect_read(16'h0630, 32'h600DF00D, RESP_OKAY, "access just after the fabric reset");
    load_and_check(3);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "periph unit test failed");
    $finish;
  end

  // watchdog
  initial begin
    #(2ms);
    $fatal(1, "periph unit test timed out");
  end

endmodule
