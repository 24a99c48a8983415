// Two-bit stand-in for the tile: one register stage of the ADC bus
module tcd_tile (sym_clk, sym_rst_n, adc_in, adc_out);
  input sym_clk;
  input sym_rst_n;
  input [1:0] adc_in;
  output [1:0] adc_out;

  sg13g2_dfrbpq_1 stage_0 (.CLK(sym_clk), .RESET_B(sym_rst_n), .D(adc_in[0]), .Q(adc_out[0]));
  sg13g2_dfrbpq_1 stage_1 (.CLK(sym_clk), .RESET_B(sym_rst_n), .D(adc_in[1]), .Q(adc_out[1]));
endmodule
