// Copy of tcd_capture_ram.sv from before its read enable register lost its asynchronous reset, a bad input for tests/test_capture_reset.py
// Capture SRAM of one port, with its read data registered beside the macro
module tcd_capture_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [47:0] dout;
  logic        read_q;

  // BIST off, A_DLY high
  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write | read),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  // The read data leaves the macro about 5.3 ns after the clock at the slow
  // corner, so it is registered here with nothing in between. The register
  // has no reset because it also holds a read result for the APB side.
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
