/* views_modes_func.lib: functional model of a two-pin block, test_clk parked */
library (views_modes_SS) {
  time_unit : "1ps";
  lu_table_template(constraint_slew) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("0.00000, 40.00000");
    index_2("0.00000");
  }
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 2.00000");
  }
  cell (views_modes) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
    }
    pin("test_clk") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("scan_in") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_slew) {
          index_1("0.00000, 40.00000");
          index_2("0.00000");
          values("10.00000", "8.00000");
        }
      }
    }
    pin("scan_out") {
      direction : output;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 2.00000");
          values("100.00000, 110.00000");
        }
      }
    }
  }
}
