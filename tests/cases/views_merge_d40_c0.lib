/* Case of flow/common/views_merge.py: the same block at a data input slew of 40 ps */
library (views_merge_case) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  4.00000");
  }
  cell ("case_block") {
    area : 10.0
    is_macro_cell : true;
    pin("q") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  4.00000");
          values("100.00000,120.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  4.00000");
          values("10.00000,20.00000");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("200.00000");
        }
        cell_fall(scalar) {
          values("200.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("48.00000");
        }
        fall_constraint(scalar) {
          values("48.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.00000");
        }
        fall_constraint(scalar) {
          values("-38.00000");
        }
      }
    }
  }

}
