library (case_top_fast) {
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
 values("89.00,92.00",\
 "93.00,96.00");
        }
        fall_constraint(constraint_template) {
 values("93.00,96.00",\
 "97.00,100.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
 values("-61.00,-58.00",\
 "-57.00,-54.00");
        }
        fall_constraint(constraint_template) {
 values("-57.00,-54.00",\
 "-53.00,-50.00");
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
 values("90.00,93.00",\
 "94.00,97.00");
        }
        fall_constraint(constraint_template) {
 values("94.00,97.00",\
 "98.00,101.00");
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
 values("-58.00,-55.00",\
 "-54.00,-51.00");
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
 values("215.00,235.00",\
 "219.00,239.00");
        }
        cell_fall(delay_template) {
 values("211.00,231.00",\
 "215.00,235.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("230.00,250.00",\
 "234.00,254.00");
        }
        cell_fall(delay_template) {
 values("226.00,246.00",\
 "230.00,250.00");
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
 values("215.00,235.00",\
 "219.00,239.00");
        }
        cell_fall(delay_template) {
 values("211.00,231.00",\
 "215.00,235.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("230.00,250.00",\
 "234.00,254.00");
        }
        cell_fall(delay_template) {
 values("226.00,246.00",\
 "230.00,250.00");
        }
      }
    }
    }
  }
}
