// Receiving end of a four-phase handshake: synchroniser and rising-edge detector
module tcd_handshake_rx #(
  parameter bit SEEN_HIGH = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic level,
  output logic rise
);

  logic previous;

  // The synchroniser has no reset, so it shows the real request as soon as
  // this side leaves reset. With SEEN_HIGH a request that is still high from
  // before the reset must fall before it counts again.
  tcd_sync_cell u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= SEEN_HIGH;
    end else begin
      previous <= level;
    end
  end

  assign rise = level & ~previous;

endmodule
