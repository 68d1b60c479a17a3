/* written by make_cases.py */
library (m) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.72000,  1.44000,  2.88000");
  }

  cell ("m") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.4611;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
      }
    }
    pin("a") {
      direction : input;
      capacitance : 0.6100;
    }
    pin("b") {
      direction : input;
      capacitance : 0.5491;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-6.9");
        }
        fall_constraint(scalar) {
          values("14.0");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "a";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000");
          values("26.6,31.2,38.8");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000,  1.44000,  2.88000");
          values("60.0,65.0,72.0");
        }
      }
    }
  }
}
