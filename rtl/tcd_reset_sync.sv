// Reset synchroniser, asynchronous assert and synchronous release
module tcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan mode hands the raw reset straight to the flops it serves
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
