/* Timing view of cdist with faults for scripts/check_liberty.py: clk_apb is not
   a clock, ing_valid lacks its hold check, apb_psel is timed against clk_core,
   rbo_valid has no clock-to-output arc, rst_core_n has a setup arc and
   spare_out is a pin that no rule names */
library (cdist_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0,10");
  }
  cell ("cdist") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("250"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("290"); }
      }
    }
    pin("clk_apb") {
      direction : input;
    }
    pin("ing_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint) { values("20,25", "15,20"); }
      }
    }
    pin("apb_psel") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint) { values("20,25", "15,20"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(constraint) { values("5,8", "3,6"); }
      }
    }
    pin("rbo_valid") {
      direction : output;
    }
    pin("rst_core_n") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint) { values("20,25", "15,20"); }
      }
    }
    pin("spare_out") {
      direction : output;
    }
  }
}
