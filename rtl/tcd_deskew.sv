// Pair deskew of one port. Each pair is delayed by 0 to 7 accepted beats
// in a line that moves only when a beat is accepted, so gaps in the input
// never shift one pair against another. The fill count restarts while the
// port is disabled, and a word is passed on only when every pair it selects
// comes from a beat accepted since the port was last enabled.
module tcd_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic [31:0] eq_data,
  input  logic        enable,
  input  logic [11:0] delay,
  output logic        enable_q,
  output logic        word_valid,
  output logic [31:0] word
);

  logic        eq_valid_q;
  logic [31:0] eq_data_q;
  logic [31:0] line [7];
  logic [2:0]  fill;
  logic        accept;
  logic [3:0]  filled;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid_q <= 1'b0;
      eq_data_q <= '0;
      enable_q <= 1'b0;
    end else begin
      eq_valid_q <= eq_valid;
      eq_data_q <= eq_data;
      enable_q <= enable;
    end
  end

  assign accept = eq_valid_q & enable_q;

  // Delay line and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        line[i] <= '0;
      end
      fill <= '0;
    end else begin
      if (accept) begin
        line[0] <= eq_data_q;
        for (int i = 1; i < 7; i++) begin
          line[i] <= line[i-1];
        end
      end
      if (!enable_q) begin
        fill <= '0;
      end else if (accept && fill != 3'd7) begin
        fill <= fill + 3'd1;
      end
    end
  end

  // Pair select
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [2:0] pair_delay;

    assign pair_delay = delay[3*pair +: 3];
    assign filled[pair] = (fill >= pair_delay);

    assign word[8*pair +: 8] = (pair_delay == 3'd0) ? eq_data_q[8*pair +: 8] : line[pair_delay - 3'd1][8*pair +: 8];
  end

  assign word_valid = accept & (&filled);

endmodule
