/* A block model as write_timing_model gives it, with the supplies as plain inputs */
library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1, pf);
  cell (block) {
    pin("clock") {
      direction : input;
      clock : true;
      capacitance : 0.0020;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
