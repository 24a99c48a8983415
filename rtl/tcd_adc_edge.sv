// ADC sample bus register at a block edge (free-running, no reset)
module tcd_adc_edge (
  input  logic         clk,
  input  logic [127:0] d,
  output logic [127:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
