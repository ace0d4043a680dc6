/* Reduced TT model: the pins less scan_en, and no arcs */
library (lancelet_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";

  type ("dac_i") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("trig_profile") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }

  cell ("lancelet") {
    area : 2400.000;
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.5000;
    }
    pin("mark_start") {
      direction : output;
      capacitance : 0.5000;
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.5000;
    }
    bus("dac_i") {
      bus_type : dac_i;
      direction : output;
    pin("dac_i[3]") {
      direction : output;
      capacitance : 0.5000;
    }
    pin("dac_i[2]") {
      direction : output;
      capacitance : 0.5000;
    }
    pin("dac_i[1]") {
      direction : output;
      capacitance : 0.5000;
    }
    pin("dac_i[0]") {
      direction : output;
      capacitance : 0.5000;
    }
    }
    bus("trig_profile") {
      bus_type : trig_profile;
      direction : input;
    pin("trig_profile[2]") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("trig_profile[1]") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("trig_profile[0]") {
      direction : input;
      capacitance : 0.5000;
    }
    }
  }
}
