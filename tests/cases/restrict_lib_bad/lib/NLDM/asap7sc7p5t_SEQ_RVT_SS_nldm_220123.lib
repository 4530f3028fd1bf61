library (asap7sc7p5t_SEQ_RVT_SS_nldm_220123) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
