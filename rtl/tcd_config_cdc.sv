// Commit of one port's shadow configuration into its live configuration.
// A commit copies the shadows into holding registers, which have no reset
// and stay unchanged until the commit is over, and then raises a level
// request. The sym_clk side loads the live configuration from the holding
// registers on the rising edge of the synchronised request and acknowledges.
// A sym_clk reset while the commit is pending cancels it and marks it failed.
module tcd_config_cdc (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         sym_down,
  input  logic         commit,
  input  logic         shadow_enable,
  input  logic [11:0]  shadow_delay,
  input  logic [3:0]   shadow_mse_shift,
  input  logic [127:0] shadow_taps,
  output logic         pending,
  output logic         failed,

  input  logic         sym_clk,
  input  logic         sym_rst_n,
  output logic         live_enable,
  output logic [11:0]  live_delay,
  output logic [3:0]   live_mse_shift,
  output logic [127:0] live_taps
);

  logic         hold_enable;
  logic [11:0]  hold_delay;
  logic [3:0]   hold_mse_shift;
  logic [127:0] hold_taps;
  logic         req;
  logic         acknowledged;
  logic         ack;
  logic         ack_level;
  logic         req_level;
  logic         req_rise;

  // Holding registers
  always_ff @(posedge apb_clk) begin
    if (commit) begin
      hold_enable <= shadow_enable;
      hold_delay <= shadow_delay;
      hold_mse_shift <= shadow_mse_shift;
      hold_taps <= shadow_taps;
    end
  end

  // Request side
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      failed <= 1'b0;
      req <= 1'b0;
      acknowledged <= 1'b0;
    end else if (sym_down) begin
      if (pending) begin
        failed <= 1'b1;
      end
      pending <= 1'b0;
      req <= 1'b0;
      acknowledged <= 1'b0;
    end else if (commit) begin
      pending <= 1'b1;
      failed <= 1'b0;
    end else begin
      if (pending && !req && !acknowledged && !ack_level) begin
        req <= 1'b1;
      end
      if (req && ack_level) begin
        req <= 1'b0;
        acknowledged <= 1'b1;
      end
      if (acknowledged && !ack_level) begin
        acknowledged <= 1'b0;
        pending <= 1'b0;
      end
    end
  end

  tcd_sync_cell u_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_level)
  );

  // Live configuration
  tcd_handshake_rx #(
    .SEEN_HIGH (1'b1)
  ) u_request (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .req   (req),
    .level (req_level),
    .rise  (req_rise)
  );

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      live_enable <= 1'b0;
      live_delay <= '0;
      live_mse_shift <= 4'd10;
      live_taps <= '0;
      ack <= 1'b0;
    end else begin
      if (req_rise) begin
        live_enable <= hold_enable;
        live_delay <= hold_delay;
        live_mse_shift <= hold_mse_shift;
        live_taps <= hold_taps;
      end
      ack <= req_level & (ack | req_rise);
    end
  end

endmodule
