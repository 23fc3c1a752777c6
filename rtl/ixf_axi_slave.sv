// AXI4-Lite slave: context memory, sensor and status registers
//
// One transaction runs at a time. From idle we raise the ready of a read or
// a write for one cycle once its channels are valid and its target can take
// it, alternating between the two kinds when both wait. Context accesses go
// to the fabric over a four-phase handshake (ctx_req held until ctx_ack) and
// complete with SLVERR when the fabric is in reset. Registers at 0x2000 are
// answered here, with the sensor behind ixf_sensor_if.
//
// fabric_in_reset rises between axi_clk edges, when either reset asserts,
// and falls at an edge. It reaches the readies' decision in one flip-flop
// only: of the two address-phase flip-flops, at most one can depend on it
// at any edge, and every other use goes through fabric_reset_seen.
module ixf_axi_slave
  import ixf_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     axi_rst_clocked_n,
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

  typedef enum logic [1:0] {
    IDLE,
    CONTEXT_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  // The address phases are flip-flops of their own, which drive the
  // readies: the slave is idle when neither is set and state is IDLE.
  state_t state;
  logic   write_address_phase;
  logic   read_address_phase;
  logic   write_handshake;
  logic   read_handshake;
  logic   idle;
  logic   last_was_write;
  logic   fabric_reset_seen;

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
  logic write_waiting;
  logic write_first;
  logic read_first;
  logic context_open;
  logic context_closed;
  logic take_write;
  logic take_read;

  assign write_is_context = s_axi_awaddr[15:13] == 3'b000;
  assign read_is_context = s_axi_araddr[15:13] == 3'b000;

  assign s_axi_awready = write_address_phase;
  assign s_axi_wready = write_address_phase;
  assign s_axi_arready = read_address_phase;
  assign idle = state == IDLE && !write_address_phase && !read_address_phase;

  // A phase acts only together with its valids. When axi_rst_n falls, the
  // master drops them at once, while the phase goes on to the slave's
  // clocked reset.
  assign write_handshake = write_address_phase && s_axi_awvalid && s_axi_wvalid;
  assign read_handshake = read_address_phase && s_axi_arvalid;

  // The kind that goes first follows the valids alone.
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign write_first = write_waiting && (!s_axi_arvalid || !last_was_write);
  assign read_first = s_axi_arvalid && !write_first;

  // A context access is taken only while the fabric runs and has dropped
  // the previous acknowledge (context_open, which reads fabric_in_reset
  // itself). The other kind passes a blocked context access only once the
  // block shows in flip-flops (context_closed), so that the two decisions
  // never both read fabric_in_reset.
  assign context_open = !fabric_in_reset && !fabric_reset_seen && !ctx_ack;
  assign context_closed = fabric_reset_seen || ctx_ack;

  assign take_write = idle
                      && ((write_first && (!write_is_context || context_open))
                          || (read_first && read_is_context && context_closed
                              && write_waiting && !write_is_context));
  assign take_read = idle
                     && ((read_first && (!read_is_context || context_open))
                         || (write_first && write_is_context && context_closed
                             && s_axi_arvalid && !read_is_context));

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

  // Transaction sequence. The state and the address phases reach the
  // request to the fabric, so they take the clocked reset and change only
  // at axi_clk edges.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_clocked_n) begin
      state <= IDLE;
      write_address_phase <= 1'b0;
      read_address_phase <= 1'b0;
      last_was_write <= 1'b0;
      fabric_reset_seen <= 1'b0;
    end else begin
      write_address_phase <= take_write;
      read_address_phase <= take_read;
      fabric_reset_seen <= fabric_in_reset;

      if (write_handshake) begin
        last_was_write <= 1'b1;
        state <= write_is_context ? CONTEXT_WAIT : WRITE_RESPONSE;
      end

      if (read_handshake) begin
        last_was_write <= 1'b0;
        state <= read_is_context ? CONTEXT_WAIT : READ_RESPONSE;
      end

      unique case (state)
        IDLE: begin
        end

        // An acknowledge that arrives is taken, even when the fabric's
        // reset follows it.
        CONTEXT_WAIT: begin
          if (ctx_ack || fabric_reset_seen) begin
            state <= ctx_write ? WRITE_RESPONSE : READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) state <= IDLE;
        end

        READ_RESPONSE: begin
          if (s_axi_rready) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The responses go low at once when axi_rst_n falls.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (write_handshake && !write_is_context) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_register_ok ? RESP_OKAY : RESP_SLVERR;
      end

      if (read_handshake && !read_is_context) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= register_read_ok ? RESP_OKAY : RESP_SLVERR;
        s_axi_rdata <= register_rdata;
      end

      if (state == CONTEXT_WAIT && (ctx_ack || fabric_reset_seen)) begin
        if (ctx_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= ctx_ack ? RESP_OKAY : RESP_SLVERR;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= ctx_ack ? RESP_OKAY : RESP_SLVERR;
          s_axi_rdata <= ctx_ack ? ctx_rdata : 32'd0;
        end
      end

      if (state == WRITE_RESPONSE && s_axi_bready) s_axi_bvalid <= 1'b0;
      if (state == READ_RESPONSE && s_axi_rready) s_axi_rvalid <= 1'b0;
    end
  end

  // Request to the fabric. These flops are sampled by clk, so they take the
  // clocked reset and change only at axi_clk edges.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_clocked_n) begin
      ctx_req <= 1'b0;
      ctx_write <= 1'b0;
      ctx_addr <= '0;
      ctx_wdata <= '0;
      ctx_wstrb <= '0;
    end else if (write_handshake && write_is_context) begin
      ctx_req <= 1'b1;
      ctx_write <= 1'b1;
      ctx_addr <= s_axi_awaddr[12:2];
      ctx_wdata <= s_axi_wdata;
      ctx_wstrb <= s_axi_wstrb;
    end else if (read_handshake && read_is_context) begin
      ctx_req <= 1'b1;
      ctx_write <= 1'b0;
      ctx_addr <= s_axi_araddr[12:2];
    end else if (state == CONTEXT_WAIT && (ctx_ack || fabric_reset_seen)) begin
      ctx_req <= 1'b0;
    end
  end

  // Control registers. monitor reaches the sensor's pins, so it takes the
  // clocked reset; threshold reaches only the alarm.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_clocked_n) begin
      monitor <= 1'b1;
    end else if (write_handshake && write_address == ADDR_CONTROL) begin
      monitor <= s_axi_wdata[0];
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (write_handshake && write_address == ADDR_THRESHOLD) begin
      threshold <= s_axi_wdata[SENSOR_CODE_BITS-1:0];
    end
  end

  assign request_write = write_handshake && write_address == ADDR_MEASURE && s_axi_wdata[0];

  ixf_sensor_if u_sensor_if (
    .clk               (axi_clk),
    .rst_n             (axi_rst_n),
    .rst_clocked_n     (axi_rst_clocked_n),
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
