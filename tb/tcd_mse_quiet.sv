// Quiet stand-in for tcd_mse in benches of the APB and capture read path
module tcd_mse (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable_q,
  input  logic             word_valid,
  input  logic [31:0]      word,
  input  logic [127:0]     taps,
  input  logic [3:0]       mse_shift,
  input  logic             ack,
  output logic             req,
  output logic [3:0][29:0] result
);

  assign req = 1'b0;
  assign result = '0;

endmodule
