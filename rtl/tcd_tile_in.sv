// Tile input registers and the tap1 precompute
module tcd_tile_in (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           accept,
  input  logic                           first,
  input  logic [31:0]                    in_data,
  input  logic [127:0]                   taps,
  output logic                           valid_out,
  output logic                           first_out,
  output logic                           first_early,
  output logic [3:0][4:0][9:0]           partial,
  output logic [3:0][2:0][7:0]           late_taps
);

  logic                 valid_in;
  logic                 first_in;
  logic [3:0][7:0]      sample;
  logic [3:0][3:0][7:0] live_taps;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= accept;
    end
  end

  // Held between accepted words, so that a bubble leaves the table logic still
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_in <= 1'b0;
      sample <= '0;
      live_taps <= '0;
    end else if (accept) begin
      first_in <= first;
      sample <= in_data;
      live_taps <= taps;
    end
  end

  assign first_early = first_in;

  // Sample less tap1 times each candidate symbol
  logic [3:0][4:0][9:0] next_partial;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      automatic logic signed [9:0] y = 10'(signed'(sample[k]));
      automatic logic signed [9:0] tap = 10'(signed'(live_taps[k][0]));
      next_partial[k][0] = y + (tap <<< 1);
      next_partial[k][1] = y + tap;
      next_partial[k][2] = y;
      next_partial[k][3] = y - tap;
      next_partial[k][4] = y - (tap <<< 1);
    end
  end

  // Precompute register. The taps travel with their sample. The table reads
  // these registers only after a valid cycle, so they need no hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_out <= 1'b0;
      partial <= '0;
      late_taps <= '0;
    end else begin
      first_out <= first_in;
      partial <= next_partial;
      for (int k = 0; k < 4; k++) begin
        late_taps[k] <= live_taps[k][3:1];
      end
    end
  end

endmodule
