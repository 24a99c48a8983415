library (block_slow) {
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0029;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.45387");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[0]") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.07993");
        }
        fall_constraint(scalar) {
          values("0.20035");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.00321");
        }
        fall_constraint(scalar) {
          values("-0.09569");
        }
      }
    }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340");
          values("1.10000, 1.20000");
        }
      }
    }
  }
}
