/* Timing view of the two-bit stand-in tile, one scalar value per arc */
library (tiny_tile) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.32;
  nom_temperature : -40.0;
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (tcd_tile) {
    area : 100.0;
    pin (sym_clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (sym_rst_n) {
      direction : input;
      capacitance : 0.002;
    }
    bus (adc_in) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "sym_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "sym_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.02"); }
        fall_constraint (scalar) { values ("0.02"); }
      }
    }
    bus (adc_out) {
      bus_type : bus2;
      direction : output;
      timing () {
        related_pin : "sym_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.30"); }
        cell_fall (scalar) { values ("0.30"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
  }
}
