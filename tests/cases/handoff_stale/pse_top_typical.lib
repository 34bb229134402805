library (pse_top_typical) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("pse_top") {
    pin("in_data") {
      direction : input;
    }
    pin("out_data") {
      direction : output;
    }
  }
}
