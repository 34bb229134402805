library (case_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  lu_table_template(constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,21");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell ("case_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    pin("in_data[1]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_template) {
 values("118.00,121.00",\
 "122.00,125.00");
        }
        fall_constraint(constraint_template) {
 values("124.00,127.00",\
 "128.00,131.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
 values("-82.00,-79.00",\
 "-78.00,-75.00");
        }
        fall_constraint(constraint_template) {
 values("-79.00,-76.00",\
 "-75.00,-72.00");
        }
      }
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_template) {
 values("120.00,123.00",\
 "124.00,127.00");
        }
        fall_constraint(constraint_template) {
 values("125.00,128.00",\
 "129.00,132.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
 values("-60.00,-57.00",\
 "-56.00,-53.00");
        }
        fall_constraint(constraint_template) {
 values("-78.00,-75.00",\
 "-74.00,-71.00");
        }
      }
    }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
    pin("out_data[1]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("290.00,310.00",\
 "294.00,314.00");
        }
        cell_fall(delay_template) {
 values("286.00,306.00",\
 "290.00,310.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("310.00,330.00",\
 "314.00,334.00");
        }
        cell_fall(delay_template) {
 values("305.00,325.00",\
 "309.00,329.00");
        }
      }
    }
    pin("out_data[0]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("290.00,310.00",\
 "294.00,314.00");
        }
        cell_fall(delay_template) {
 values("286.00,306.00",\
 "290.00,310.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("310.00,330.00",\
 "314.00,334.00");
        }
        cell_fall(delay_template) {
 values("305.00,325.00",\
 "309.00,329.00");
        }
      }
    }
    }
  }
}
