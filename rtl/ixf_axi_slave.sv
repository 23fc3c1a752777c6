// AXI4-Lite slave: context memory, sensor and status registers
//
// One transaction runs at a time. From idle we raise the ready of a read or
// a write for one cycle once its channels are valid and its target can take
// it, alternating between the two kinds when both wait. Context accesses go
// to the fabric over a four-phase handshake (ctx_req held until ctx_ack) and
// complete with SLVERR when the fabric is in reset. Registers at 0x2000 are
// answered here, with the sensor behind ixf_sensor_if.
module ixf_axi_slave
  import ixf_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     scan_en,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     sensor_alarm,

  output logic                     ctx_req,
  output logic                     ctx_write,
  output logic [12:2]              ctx_addr,
  output logic [31:0]              ctx_wdata,
  output logic [3:0]               ctx_wstrb,
  input  logic                     ctx_ack,
  input  logic [31:0]              ctx_rdata,

  input  logic                     fabric_in_reset,
  input  logic [3:0]               loaded_context,
  input  logic                     loaded_valid,
  input  logic                     loading,

  output logic                     sensor_enable,
  output logic                     sensor_select,
  output logic                     sensor_start,
  input  logic [9:0]               sensor_code,
  input  logic                     sensor_done
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    READ_ADDRESS,
    CONTEXT_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   last_was_write;

  logic   monitor;
  logic [SENSOR_CODE_BITS-1:0] threshold;
  logic   request_write;
  logic   request_pending;
  logic   pending_select;
  logic [SENSOR_CODE_BITS-1:0] temperature_code;
  logic   temperature_valid;
  logic [SENSOR_CODE_BITS-1:0] process_code;
  logic   process_valid;
  logic   sensor_busy;

  // target decode
  logic write_is_context;
  logic read_is_context;
  logic context_available;
  logic write_possible;
  logic read_possible;
  logic take_write;
  logic take_read;

  assign write_is_context = s_axi_awaddr[15:13] == 3'b000;
  assign read_is_context = s_axi_araddr[15:13] == 3'b000;

  // The fabric must have dropped the previous acknowledge, and a fabric in
  // reset takes no new context access.
  assign context_available = !fabric_in_reset && !ctx_ack;

  assign write_possible = s_axi_awvalid && s_axi_wvalid && (!write_is_context || context_available);
  assign read_possible = s_axi_arvalid && (!read_is_context || context_available);
  assign take_write = write_possible && (!read_possible || !last_was_write);
  assign take_read = read_possible && !take_write;

  // register read mux
  logic [31:0] register_rdata;
  logic        register_read_ok;

  always_comb begin
    register_rdata = '0;
    register_read_ok = 1'b1;
    unique case ({s_axi_araddr[15:2], 2'b00})
      ADDR_CONTROL: register_rdata[0] = monitor;
      ADDR_THRESHOLD: register_rdata[SENSOR_CODE_BITS-1:0] = threshold;
      ADDR_MEASURE: register_rdata[1:0] = {pending_select, request_pending};
      ADDR_TEMPERATURE: register_rdata[16:0] = {temperature_valid, 6'd0, temperature_code};
      ADDR_PROCESS: register_rdata[16:0] = {process_valid, 6'd0, process_code};
      ADDR_STATUS: register_rdata[10:0] = {fabric_in_reset, loading, loaded_valid, loaded_context, 2'b00, sensor_busy, sensor_alarm};
      default: register_read_ok = 1'b0;
    endcase
  end

  // register write decode
  logic [15:0] write_address;
  logic        write_register_ok;

  assign write_address = {s_axi_awaddr[15:2], 2'b00};
  assign write_register_ok = write_address == ADDR_CONTROL || write_address == ADDR_THRESHOLD || write_address == ADDR_MEASURE;

  // transaction sequence
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      last_was_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take_write) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            last_was_write <= 1'b1;
            state <= WRITE_ADDRESS;
          end else if (take_read) begin
            s_axi_arready <= 1'b1;
            last_was_write <= 1'b0;
            state <= READ_ADDRESS;
          end
        end

        WRITE_ADDRESS: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (write_is_context) begin
            state <= CONTEXT_WAIT;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= write_register_ok ? RESP_OKAY : RESP_SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        READ_ADDRESS: begin
          s_axi_arready <= 1'b0;
          if (read_is_context) begin
            state <= CONTEXT_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= register_read_ok ? RESP_OKAY : RESP_SLVERR;
            s_axi_rdata <= register_rdata;
            state <= READ_RESPONSE;
          end
        end

        CONTEXT_WAIT: begin
          if (fabric_in_reset || ctx_ack) begin
            if (ctx_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= fabric_in_reset ? RESP_SLVERR : RESP_OKAY;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= fabric_in_reset ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= fabric_in_reset ? 32'd0 : ctx_rdata;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Request to the fabric. These flops are sampled by clk, so they take the
  // reset synchronously and change only at axi_clk edges.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ctx_req <= 1'b0;
      ctx_write <= 1'b0;
      ctx_addr <= '0;
      ctx_wdata <= '0;
      ctx_wstrb <= '0;
    end else if (state == WRITE_ADDRESS && write_is_context) begin
      ctx_req <= 1'b1;
      ctx_write <= 1'b1;
      ctx_addr <= s_axi_awaddr[12:2];
      ctx_wdata <= s_axi_wdata;
      ctx_wstrb <= s_axi_wstrb;
    end else if (state == READ_ADDRESS && read_is_context) begin
      ctx_req <= 1'b1;
      ctx_write <= 1'b0;
      ctx_addr <= s_axi_araddr[12:2];
    end else if (state == CONTEXT_WAIT && (fabric_in_reset || ctx_ack)) begin
      ctx_req <= 1'b0;
    end
  end

  // control registers
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      monitor <= 1'b1;
      threshold <= THRESHOLD_RESET;
    end else if (state == WRITE_ADDRESS) begin
      if (write_address == ADDR_CONTROL) monitor <= s_axi_wdata[0];
      if (write_address == ADDR_THRESHOLD) threshold <= s_axi_wdata[SENSOR_CODE_BITS-1:0];
    end
  end

  assign request_write = state == WRITE_ADDRESS && write_address == ADDR_MEASURE && s_axi_wdata[0];

  ixf_sensor_if u_sensor_if (
    .clk               (axi_clk),
    .rst_n             (axi_rst_n),
    .monitor           (monitor),
    .threshold         (threshold),
    .request_write     (request_write),
    .request_select    (s_axi_wdata[1]),
    .request_pending   (request_pending),
    .pending_select    (pending_select),
    .temperature_code  (temperature_code),
    .temperature_valid (temperature_valid),
    .process_code      (process_code),
    .process_valid     (process_valid),
    .busy              (sensor_busy),
    .alarm             (sensor_alarm),
    .sensor_enable     (sensor_enable),
    .sensor_select     (sensor_select),
    .sensor_start      (sensor_start),
    .sensor_code       (sensor_code),
    .sensor_done       (sensor_done)
  );

endmodule
