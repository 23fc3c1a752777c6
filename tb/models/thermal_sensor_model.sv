// Behavioral model of the thermal and process sensor
//
// A start while enable is high begins a 40-cycle conversion of the selected
// quantity, and a start during a conversion begins it again. Done is high
// for one cycle with the code, which is read from thermal_sensor_stim_pkg
// when the conversion ends. Dropping enable abandons a conversion. The code
// is unknown until the first conversion ends, as in the macro, which has no
// reset.
module thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       select,
  input  logic       start,
  output logic [9:0] code,
  output logic       done
);

  localparam int CONVERSION_CYCLES = 40;

  logic       busy;
  logic [5:0] remaining;
  logic       measured_select;

  // power-on state: idle
  initial begin
    busy = 1'b0;
    done = 1'b0;
  end

  always @(posedge clk) begin
    done <= 1'b0;
    if (enable !== 1'b1) begin
      busy <= 1'b0;
    end else if (start === 1'b1) begin
      busy <= 1'b1;
      remaining <= 6'(CONVERSION_CYCLES - 1);
      measured_select <= select;
    end else if (busy) begin
      if (remaining == 0) begin
        busy <= 1'b0;
        done <= 1'b1;
        code <= measured_select ? thermal_sensor_stim_pkg::process_code : thermal_sensor_stim_pkg::temperature_code;
      end else begin
        remaining <= remaining - 1'b1;
      end
    end
  end

endmodule
