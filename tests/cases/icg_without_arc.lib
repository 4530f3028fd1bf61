/* Bad input for scripts/icg_clock_arcs.py, written for this project: a clock
   gate whose CLK-to-GCLK arc has no enable condition to drop, which the script
   must refuse. */
library (icg_without_arc) {
  time_unit : "1ps";
  cell (ICGx1_TEST) {
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_rise;
        when : "(!ENA * !SE)";
      }
    }
  }
}
