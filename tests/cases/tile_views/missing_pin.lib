/* The same view without chain_in[1], which the abstract has */
library (ixf_tile_test) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  lu_table_template(slew_2) {
    variable_1 : input_net_transition;
    index_1("0,0.5");
  }
  lu_table_template(delay_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0,0.1");
  }
  cell (ixf_tile) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(slew_2) {
 values("1.8,2.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(slew_2) {
 values("2.0,2.2");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
 values("1.3,1.28",\
 "1.6,1.58");
        }
        fall_constraint(check_2x2) {
 values("1.3,1.28",\
 "1.6,1.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("1.2,1.22",\
 "0.9,0.92");
        }
        fall_constraint(check_2x2) {
 values("1.2,1.22",\
 "0.9,0.92");
        }
      }
    }
    pin("operand_a[0]") {
      direction : input;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
 values("1.4,1.38",\
 "1.7,1.68");
        }
        fall_constraint(check_2x2) {
 values("1.4,1.38",\
 "1.7,1.68");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("-1.0,-0.98",\
 "-1.3,-1.28");
        }
        fall_constraint(check_2x2) {
 values("-1.0,-0.98",\
 "-1.3,-1.28");
        }
      }
    }
    bus("chain_in") {
      direction : input;
    pin("chain_in[0]") {
      direction : input;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
 values("1.35,1.33",\
 "1.65,1.63");
        }
        fall_constraint(check_2x2) {
 values("1.35,1.33",\
 "1.65,1.63");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("-1.1,-1.08",\
 "-1.40,-1.38");
        }
        fall_constraint(check_2x2) {
 values("-1.1,-1.08",\
 "-1.40,-1.38");
        }
      }
    }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("2.5,2.52",\
 "2.2,2.22");
        }
        fall_constraint(check_2x2) {
 values("2.5,2.52",\
 "2.2,2.22");
        }
      }
    }
    bus("chain_out") {
      direction : output;
    pin("chain_out[0]") {
      direction : output;
      capacitance : 0.001;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2) {
 values("2.7,3.1");
        }
        cell_fall(delay_2) {
 values("2.6,3.0");
        }
      }
    }
    }
  }
}
