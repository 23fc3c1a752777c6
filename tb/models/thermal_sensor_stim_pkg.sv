// Codes that the sensor model returns, set by the testbench
package thermal_sensor_stim_pkg;

  logic [9:0] temperature_code = 10'h200;
  logic [9:0] process_code = 10'h155;

endpackage
