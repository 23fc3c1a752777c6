// Sensor interface: starts measurements, captures codes, drives the alarm
//
// With monitor set we run temperature measurements back to back, and a
// software request goes next whenever the sensor is idle. Each code is
// captured on done into the register of the select that started it, with a
// valid bit. The sensor has no reset, so after a reset we wait
// SENSOR_QUIET_CYCLES before the first start and ignore every done in that
// time, because a conversion started before the reset may still finish.
module ixf_sensor_if
  import ixf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_clocked_n,

  input  logic                        monitor,
  input  logic [SENSOR_CODE_BITS-1:0] threshold,
  input  logic                        request_write,
  input  logic                        request_select,
  output logic                        request_pending,
  output logic                        pending_select,

  output logic [SENSOR_CODE_BITS-1:0] temperature_code,
  output logic                        temperature_valid,
  output logic [SENSOR_CODE_BITS-1:0] process_code,
  output logic                        process_valid,
  output logic                        busy,
  output logic                        alarm,

  output logic                        sensor_enable,
  output logic                        sensor_select,
  output logic                        sensor_start,
  input  logic [SENSOR_CODE_BITS-1:0] sensor_code,
  input  logic                        sensor_done
);

  logic [7:0] quiet_count;
  logic       quiet;
  logic       launch;
  logic       launch_select;
  logic       capture;

  // The quiet time, the request and busy reach the flops at the sensor
  // pins, so they take the clocked reset with them.

  // quiet time after reset
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      quiet_count <= '0;
      quiet <= 1'b1;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
      if (quiet_count == 8'(SENSOR_QUIET_CYCLES - 1)) quiet <= 1'b0;
    end
  end

  // next measurement
  assign launch = !quiet && !busy && (request_pending || monitor);
  assign launch_select = request_pending ? pending_select : 1'b0;
  assign capture = busy && sensor_done;

  // software request
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      request_pending <= 1'b0;
      pending_select <= 1'b0;
    end else if (request_write) begin
      request_pending <= 1'b1;
      pending_select <= request_select;
    end else if (launch && request_pending) begin
      request_pending <= 1'b0;
    end
  end

  // The flops at the sensor pins take the clocked reset, so the reset
  // reaches their inputs only at axi_clk edges, where the sensor's setup
  // and hold are timed.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      sensor_enable <= 1'b1;
      sensor_select <= 1'b0;
      sensor_start <= 1'b0;
    end else begin
      sensor_enable <= monitor || request_pending || busy || launch;
      sensor_start <= launch;
      if (launch) sensor_select <= launch_select;
    end
  end

  // measurement in progress
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) busy <= 1'b0;
    else if (launch) busy <= 1'b1;
    else if (capture) busy <= 1'b0;
  end

  // code capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      temperature_code <= '0;
      temperature_valid <= 1'b0;
      process_code <= '0;
      process_valid <= 1'b0;
    end else if (capture) begin
      if (sensor_select) begin
        process_code <= sensor_code;
        process_valid <= 1'b1;
      end else begin
        temperature_code <= sensor_code;
        temperature_valid <= 1'b1;
      end
    end
  end

  // alarm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alarm <= 1'b0;
    else alarm <= monitor && temperature_valid && (temperature_code >= threshold);
  end

endmodule
