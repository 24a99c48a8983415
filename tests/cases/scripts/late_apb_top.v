// The stand-in top of late_clock_top.v with an apb_clk domain of two
// registers, the second behind three delay cells, so that apb_clk's skew fails
module tcd_top (sym_clk, sym_rst_n, adc_in, adc_out, apb_clk, apb_in, apb_out);
  input sym_clk;
  input apb_clk;
  input apb_in;
  output apb_out;
  input sym_rst_n;
  input [1:0] adc_in;
  output [1:0] adc_out;
  wire [1:0] west;
  wire [1:0] hop;
  wire [1:0] east;
  wire late_0;
  wire late_1;
  wire late_clock;
  wire apb_late_0;
  wire apb_late_1;
  wire apb_late_clock;
  wire apb_mid;

  sg13g2_dfrbpq_1 west_0 (.CLK(sym_clk), .RESET_B(sym_rst_n), .D(adc_in[0]), .Q(west[0]));
  sg13g2_dfrbpq_1 west_1 (.CLK(sym_clk), .RESET_B(sym_rst_n), .D(adc_in[1]), .Q(west[1]));
  tcd_tile u_tile0 (.sym_clk(sym_clk), .sym_rst_n(sym_rst_n), .adc_in(west), .adc_out(hop));
  sg13g2_dlygate4sd3_1 delay_0 (.A(sym_clk), .X(late_0));
  sg13g2_dlygate4sd3_1 delay_1 (.A(late_0), .X(late_1));
  sg13g2_dlygate4sd3_1 delay_2 (.A(late_1), .X(late_clock));
  tcd_tile u_tile1 (.sym_clk(late_clock), .sym_rst_n(sym_rst_n), .adc_in(hop), .adc_out(east));
  sg13g2_dfrbpq_1 east_0 (.CLK(sym_clk), .RESET_B(sym_rst_n), .D(east[0]), .Q(adc_out[0]));
  sg13g2_dfrbpq_1 east_1 (.CLK(sym_clk), .RESET_B(sym_rst_n), .D(east[1]), .Q(adc_out[1]));
  sg13g2_dlygate4sd3_1 apb_delay_0 (.A(apb_clk), .X(apb_late_0));
  sg13g2_dlygate4sd3_1 apb_delay_1 (.A(apb_late_0), .X(apb_late_1));
  sg13g2_dlygate4sd3_1 apb_delay_2 (.A(apb_late_1), .X(apb_late_clock));
  sg13g2_dfrbpq_1 apb_0 (.CLK(apb_clk), .RESET_B(sym_rst_n), .D(apb_in), .Q(apb_mid));
  sg13g2_dfrbpq_1 apb_1 (.CLK(apb_late_clock), .RESET_B(sym_rst_n), .D(apb_mid), .Q(apb_out));
endmodule
