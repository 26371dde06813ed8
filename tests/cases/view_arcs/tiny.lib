library (tiny_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.72000, 2.88000, 11.52000");
  }
  cell ("tiny") {
    area : 1.458 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.7774;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("20.00000");
        }
        cell_fall(scalar) {
          values("24.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("25.00000");
        }
        cell_fall(scalar) {
          values("29.00000");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 1.0982;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("93.30000");
        }
        fall_constraint(scalar) {
          values("111.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.90000");
        }
        fall_constraint(scalar) {
          values("-89.30000");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.72000, 2.88000, 11.52000");
          values("157.80000, 169.90000, 213.70000");
        }
        rise_transition(template_1) {
          index_1("0.72000, 2.88000, 11.52000");
          values("16.20000, 38.50000, 135.70000");
        }
        cell_fall(template_1) {
          index_1("0.72000, 2.88000, 11.52000");
          values("157.00000, 166.70000, 200.00000");
        }
        fall_transition(template_1) {
          index_1("0.72000, 2.88000, 11.52000");
          values("12.40000, 27.80000, 95.50000");
        }
      }
    }
  }
}
