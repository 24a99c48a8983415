// Quiet stand-in for tcd_tile in benches of the APB and capture read path
module tcd_tile #(
  parameter int SURVIVOR_DEPTH = 12
) (
  input  logic         sym_clk,
  input  logic         sym_rst_n,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [127:0] taps,
  output logic         out_valid,
  output logic [11:0]  out_data,
  output logic         echo_valid,
  output logic [31:0]  echo_data,
  input  logic [127:0] adc_in,
  output logic [127:0] adc_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign out_valid = 1'b0;
  assign out_data = '0;
  assign echo_valid = 1'b0;
  assign echo_data = '0;
  assign adc_out = '0;
  assign scan_out = '0;

endmodule
