/* The same model with its supplies as pg_pin groups, as flow/views.tcl rewrites them */
library (block_slow) {
  delay_model : table_lookup;
  voltage_map(VDD, 1.08);
  voltage_map(VSS, 0.0);
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1, pf);
  cell (block) {
    pin("clock") {
      direction : input;
      clock : true;
      capacitance : 0.0020;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
  }
}
