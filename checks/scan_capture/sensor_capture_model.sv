// Thermal and process sensor for the capture runs: code and done from the pattern
module thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       select,
  input  logic       start,
  output logic [9:0] code,
  output logic       done
);

  logic [255:0] value;

  assign value = scan_capture_pkg::draw(scan_capture_pkg::pattern, scan_capture_pkg::SENSOR_FIELD);
  assign code = value[9:0];
  assign done = value[10];

endmodule
