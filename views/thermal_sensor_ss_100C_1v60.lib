/* Thermal and process sensor at ss_100C_1v60. The analog team gave one set of
   interface figures for all corners, so setup, hold and output delays are the
   same in every view, and only the supply changes. */
library (thermal_sensor_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1mW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_voltage : 1.60;
  nom_temperature : 100.0;
  operating_conditions (ss_100C_1v60) {
    process : 1.0;
    voltage : 1.60;
    temperature : 100.0;
  }
  default_operating_conditions : ss_100C_1v60;
  voltage_map (VDD, 1.60);
  voltage_map (VSS, 0.0);
  input_threshold_pct_rise : 50.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  slew_lower_threshold_pct_rise : 20.0;
  slew_lower_threshold_pct_fall : 20.0;
  slew_upper_threshold_pct_rise : 80.0;
  slew_upper_threshold_pct_fall : 80.0;
  default_max_transition : 1.5;
  default_input_pin_cap : 0.003;
  default_output_pin_cap : 0.0;
  default_inout_pin_cap : 0.0;
  default_fanout_load : 1.0;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 1.5");
    index_2 ("0.0005, 0.05");
  }
  lu_table_template (sensor_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01, 1.5");
    index_2 ("0.01, 1.5");
  }

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 10800;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    /* The outputs change anywhere from 1.0 to 6.0 ns after clk. Each output has one
       arc for each end of that window, kept apart by these two modes, which the timer
       takes together, so hold sees 1.0 ns and setup 6.0 ns. Without the modes it
       would keep only the first arc. */
    mode_definition (window) {
      mode_value (early) {
      }
      mode_value (late) {
      }
    }

    /* The sensor's 1.2 mA is given to the power and IR analysis as macro
       power in the sign-off limits, so it is not counted here again. */
    cell_leakage_power : 0.0;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ("2.0, 2.0", "2.0, 2.0");
        }
        fall_constraint (sensor_check) {
          values ("2.0, 2.0", "2.0, 2.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ("0.4, 0.4", "0.4, 0.4");
        }
        fall_constraint (sensor_check) {
          values ("0.4, 0.4", "0.4, 0.4");
        }
      }
    }

    pin (select) {
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ("2.0, 2.0", "2.0, 2.0");
        }
        fall_constraint (sensor_check) {
          values ("2.0, 2.0", "2.0, 2.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ("0.4, 0.4", "0.4, 0.4");
        }
        fall_constraint (sensor_check) {
          values ("0.4, 0.4", "0.4, 0.4");
        }
      }
    }

    pin (start) {
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ("2.0, 2.0", "2.0, 2.0");
        }
        fall_constraint (sensor_check) {
          values ("2.0, 2.0", "2.0, 2.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ("0.4, 0.4", "0.4, 0.4");
        }
        fall_constraint (sensor_check) {
          values ("0.4, 0.4", "0.4, 0.4");
        }
      }
    }

    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        mode (window, early);
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("1.0, 1.0", "1.0, 1.0");
        }
        cell_fall (sensor_delay) {
          values ("1.0, 1.0", "1.0, 1.0");
        }
        rise_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
        fall_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
      }
      timing () {
        mode (window, late);
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("6.0, 6.0", "6.0, 6.0");
        }
        cell_fall (sensor_delay) {
          values ("6.0, 6.0", "6.0, 6.0");
        }
        rise_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
        fall_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 0.05;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        mode (window, early);
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("1.0, 1.0", "1.0, 1.0");
        }
        cell_fall (sensor_delay) {
          values ("1.0, 1.0", "1.0, 1.0");
        }
        rise_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
        fall_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
      }
      timing () {
        mode (window, late);
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("6.0, 6.0", "6.0, 6.0");
        }
        cell_fall (sensor_delay) {
          values ("6.0, 6.0", "6.0, 6.0");
        }
        rise_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
        fall_transition (sensor_delay) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
      }
    }

  }
}
