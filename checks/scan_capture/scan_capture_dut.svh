// The design under test with its inputs drawn from the pattern, shared by the
// reference bench on the RTL and the tester on the netlist

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;

`ifdef SCAN_CAPTURE_TOP
  localparam int CHAINS = 32;

  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic core_issue_valid;
  logic [7:0] core_issue_opcode;
  logic [3:0] core_issue_rs1;
  logic [3:0] core_issue_rs2;
  logic [3:0] core_issue_rs3;
  logic [3:0] core_issue_rd;
  logic core_load_valid;
  logic [3:0] core_load_rd;
  logic [127:0] core_load_data;
  logic core_store_valid;
  logic [3:0] core_store_rs;
  logic s_axi_awvalid;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [15:0] s_axi_araddr;
  logic s_axi_rready;

  wire core_issue_ready;
  wire core_load_ready;
  wire core_store_ready;
  wire core_store_data_valid;
  wire [127:0] core_store_data;
  wire core_done_valid;
  wire [3:0] core_done_rd;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire sensor_alarm;

  localparam int OUTPUT_BITS = 180;
  wire [OUTPUT_BITS-1:0] outputs = {core_issue_ready, core_load_ready, core_store_ready, core_store_data_valid,
    core_store_data, core_done_valid, core_done_rd, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, sensor_alarm};

  ixf_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_issue_valid(core_issue_valid),
    .core_issue_opcode(core_issue_opcode),
    .core_issue_rs1(core_issue_rs1),
    .core_issue_rs2(core_issue_rs2),
    .core_issue_rs3(core_issue_rs3),
    .core_issue_rd(core_issue_rd),
    .core_issue_ready(core_issue_ready),
    .core_load_valid(core_load_valid),
    .core_load_rd(core_load_rd),
    .core_load_data(core_load_data),
    .core_load_ready(core_load_ready),
    .core_store_valid(core_store_valid),
    .core_store_rs(core_store_rs),
    .core_store_ready(core_store_ready),
    .core_store_data_valid(core_store_data_valid),
    .core_store_data(core_store_data),
    .core_done_valid(core_done_valid),
    .core_done_rd(core_done_rd),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rready(s_axi_rready),
    .sensor_alarm(sensor_alarm)
  );

  // every data input from its own field of the pattern
  task automatic drive_inputs(int pattern);
    logic [255:0] value;

    scan_capture_pkg::pattern = pattern;
    value = scan_capture_pkg::draw(pattern, 0);
    core_issue_valid = value[0];
    core_issue_opcode = value[15:8];
    core_issue_rs1 = value[19:16];
    core_issue_rs2 = value[23:20];
    core_issue_rs3 = value[27:24];
    core_issue_rd = value[31:28];
    core_load_valid = value[32];
    core_load_rd = value[39:36];
    core_store_valid = value[40];
    core_store_rs = value[47:44];
    s_axi_awvalid = value[48];
    s_axi_wvalid = value[49];
    s_axi_bready = value[50];
    s_axi_arvalid = value[51];
    s_axi_rready = value[52];
    s_axi_wstrb = value[59:56];
    s_axi_awaddr = value[79:64];
    s_axi_araddr = value[95:80];
    s_axi_wdata = value[127:96];
    value = scan_capture_pkg::draw(pattern, 1);
    core_load_data = value[127:0];
  endtask
`else
  localparam int CHAINS = 6;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] operand_c;
  logic issue_valid;
  logic [1:0] issue_variant;
  logic [2:0] result_row;
  logic [132:0] chain_in;
  logic config_valid;
  logic [3:0] config_word;
  logic [63:0] config_data;

  wire [127:0] result;
  wire [132:0] chain_out;

  localparam int OUTPUT_BITS = 261;
  wire [OUTPUT_BITS-1:0] outputs = {result, chain_out};

  ixf_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .issue_valid(issue_valid),
    .issue_variant(issue_variant),
    .result_row(result_row),
    .result(result),
    .chain_in(chain_in),
    .chain_out(chain_out),
    .config_valid(config_valid),
    .config_word(config_word),
    .config_data(config_data)
  );

  task automatic drive_inputs(int pattern);
    logic [255:0] value;

    scan_capture_pkg::pattern = pattern;
    value = scan_capture_pkg::draw(pattern, 0);
    operand_a = value[127:0];
    operand_b = value[255:128];
    value = scan_capture_pkg::draw(pattern, 1);
    operand_c = value[127:0];
    issue_valid = value[128];
    issue_variant = value[130:129];
    result_row = value[133:131];
    config_valid = value[134];
    config_word = value[139:136];
    config_data = value[207:144];
    value = scan_capture_pkg::draw(pattern, 2);
    chain_in = value[132:0];
  endtask
`endif
