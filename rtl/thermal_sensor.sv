// Thermal and process sensor, a black box delivered by the analog team
module thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       select,
  input  logic       start,
  output logic [9:0] code,
  output logic       done
);
endmodule
