/* Small TT model of the functional mode, with no arc on mark_start */
library (lancelet_func_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.7;

  type ("dac_i") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("lancelet") {
    area : 200;
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      capacitance : 0.5;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("250"); }
        cell_fall(scalar) { values("250"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("300"); }
        cell_fall(scalar) { values("300"); }
      }
    }
    pin("trig_start") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("15"); }
        fall_constraint(scalar) { values("15"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("15"); }
        fall_constraint(scalar) { values("15"); }
      }
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("15"); }
        fall_constraint(scalar) { values("15"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("15"); }
        fall_constraint(scalar) { values("15"); }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    pin("mark_start") {
      direction : output;
    }
    bus("dac_i") {
      bus_type : dac_i;
      direction : output;
      pin("dac_i[1]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(scalar) { values("320"); }
        cell_fall(scalar) { values("320"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      }
      pin("dac_i[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(scalar) { values("320"); }
        cell_fall(scalar) { values("320"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      }
    }
  }
}
