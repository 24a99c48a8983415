// One register stage of the ADC sample bus
module tcd_adc_stage (
  input  logic         clk,
  input  logic [127:0] adc_in,
  output logic [127:0] adc_out
);

  always_ff @(posedge clk) begin
    adc_out <= adc_in;
  end

endmodule
