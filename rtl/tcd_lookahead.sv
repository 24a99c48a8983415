// Look-ahead 1D metrics for every state, pair and candidate last symbol
//
// Each state's older ISI comes from its own three last symbols, so the table
// holds the residual for all five values of the last symbol. While the loop
// holds a bubble the history is read from one valid step earlier. A metric
// saturates once the error reaches 60, so only residuals in [-128, 127] are
// sliced exactly, from their low byte, and the others are clamped.
module tcd_lookahead (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          valid_in,
  input  logic                          first_in,
  input  logic                          first_early,
  input  logic [3:0][4:0][9:0]          partial,
  input  logic [3:0][2:0][7:0]          late_taps,
  input  logic [7:0][3:0][4:0]          last_symbol_one_hot,
  input  logic [7:0][3:0][1:0][2:0]     history,
  input  logic [7:0][3:0][2:0][2:0]     prior_history,
  output logic                          valid_out,
  output logic                          first_out,
  output logic [7:0][3:0][4:0][3:0]     metric_a,
  output logic [7:0][3:0][4:0][3:0]     metric_b,
  output logic [7:0][3:0][4:0]          outer,
  output logic [7:0][3:0][4:0]          negative
);

  logic zero_next;
  logic use_current;
  logic use_prior;

  // Decisions and metrics of one residual r
  //
  // The caller gives the low byte of r + 128, whether r fits in [-128, 127]
  // and whether r is negative. Within that range region k holds r in
  // [32k, 32k + 32), and every multiple of 32 is a level of one subset, so
  // r[4:2] counts steps of 4 up from the region's lower edge. The outer
  // regions add 8 steps.
  function automatic logic [9:0] slice(input logic [7:0] sum, input logic fits, input logic below_zero);
    logic [2:0] region;
    logic [2:0] steps;
    logic       exact;
    logic       under_a, under_b, outer_a, outer_b;
    logic [3:0] steps_a, steps_b;
    logic       saturate_a, saturate_b;
    logic [3:0] distance_a, distance_b;

    region = {~sum[7], sum[6:5]};
    steps = sum[4:2];
    exact = sum[1:0] == 2'b00;

    // A residual under its level counts the steps of the complement, rounded up
    under_a = region == 3'b001 || region == 3'b111 || region == 3'b101 || region == 3'b100;
    under_b = region == 3'b000 || region == 3'b110 || region == 3'b101;
    steps_a = {1'b0, steps ^ {3{under_a}}} + 4'(under_a & exact);
    steps_b = {1'b0, steps ^ {3{under_b}}} + 4'(under_b & exact);

    // Outer regions and saturation
    outer_a = region == 3'b011 || region == 3'b100;
    outer_b = region == 3'b010 || region == 3'b101;
    saturate_a = !fits || outer_a && steps_a[3];
    saturate_b = !fits || outer_a || outer_b && steps_b[3];
    distance_a = {outer_a | steps_a[3], steps_a[2:0]} | {4{saturate_a}};
    distance_b = {outer_b | steps_b[3], steps_b[2:0]} | {4{saturate_b}};

    // The subset A decision is +-2 outside -32 <= r < 32, with the sign of r
    return {distance_a, distance_b, ~fits | (region != 3'b000 && region != 3'b111), fits ? region[2] : below_zero};
  endfunction

  // History of each state as the symbol in E1 needs it: none for the first two
  // symbols after a restart, the current one while the loop takes a valid step,
  // and the one from a valid step earlier while the loop holds a bubble. The
  // choice is registered one cycle ahead from the same terms, because it
  // steers every history bit. The newest symbol comes from the loop one-hot,
  // which gives its tap multiple without decoding the two's complement code.
  logic [7:0][3:0][1:0][2:0] older_history;
  logic [7:0][3:0]           newest_single;
  logic [7:0][3:0]           newest_double;
  logic [7:0][3:0]           newest_negative;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [4:0] current = last_symbol_one_hot[q][k];
        automatic logic [2:0] prior = prior_history[q][k][0];
        older_history[q][k] = ({6{use_current}} & history[q][k]) | ({6{use_prior}} & prior_history[q][k][2:1]);
        newest_single[q][k] = use_current & (current[1] | current[3]) | use_prior & prior[0] & (prior[1] ~^ prior[2]);
        newest_double[q][k] = use_current & (current[0] | current[4]) | use_prior & ~prior[0] & prior[1];
        newest_negative[q][k] = use_current & (current[0] | current[1]) | use_prior & prior[2];
      end
    end
  end

  // Negated older ISI plus 128, per state and pair
  //
  // Each term is the tap or twice the tap, inverted for a positive symbol,
  // and the inversion's +1 goes into the sum. The older codes come from the
  // loop's histories, which hold legal symbols only, so a short decode serves.
  logic [7:0][3:0][10:0] negated_isi;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [2:0][8:0] term;
        automatic logic [2:0]      negate;
        for (int i = 0; i < 3; i++) begin
          automatic logic [7:0] tap = late_taps[k][i];
          automatic logic       single;
          automatic logic       double;
          if (i == 0) begin
            single = newest_single[q][k];
            double = newest_double[q][k];
            negate[i] = ~newest_negative[q][k];
          end else begin
            automatic logic [2:0] value = older_history[q][k][i - 1];
            single = value[0];
            double = ~value[0] & value[1];
            negate[i] = ~value[2] & (value[1] | value[0]);
          end
          term[i] = ({9{single}} & 9'(signed'(tap)) | {9{double}} & {tap, 1'b0}) ^ {9{negate[i]}};
        end
        negated_isi[q][k] = (11'(signed'(term[0])) + 11'(signed'(term[1])) + 11'(negate[0]))
                          + (11'(signed'(term[2])) + 11'(negate[1]) + 11'(negate[2]) + 11'd128);
      end
    end
  end

  // Residuals and slicing
  //
  // The low byte of partial + negated_isi is r + 128. The upper bits decide
  // whether r fits in [-128, 127], and when it does not, its sign.
  logic [7:0][3:0][4:0][9:0]  next_entry;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 5; a++) begin
          automatic logic        [8:0] sum = {1'b0, partial[k][a][7:0]} + {1'b0, negated_isi[q][k][7:0]};
          automatic logic signed [3:0] upper = 4'(signed'(partial[k][a][9:8])) + 4'(signed'(negated_isi[q][k][10:8]));
          automatic logic              fits = sum[8] ? upper == -4'sd1 : upper == 4'sd0;
          next_entry[q][k][a] = slice(sum[7:0], fits, upper[3]);
        end
      end
    end
  end

  // Stage control
  logic next_zero;

  assign next_zero = first_early | (valid_in ? first_in : zero_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      zero_next <= 1'b0;
      use_current <= 1'b0;
      use_prior <= 1'b0;
    end else begin
      valid_out <= valid_in;
      use_current <= ~next_zero & valid_in;
      use_prior <= ~next_zero & ~valid_in;
      if (valid_in) begin
        zero_next <= first_in;
      end
    end
  end

  // Table register. The loop reads the table only in the cycle after a valid
  // step here, so the table loads every cycle and needs no hold.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_out <= 1'b0;
      metric_a <= '0;
      metric_b <= '0;
      outer <= '0;
      negative <= '0;
    end else begin
      first_out <= first_in;
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 4; k++) begin
          for (int a = 0; a < 5; a++) begin
            metric_a[q][k][a] <= next_entry[q][k][a][9:6];
            metric_b[q][k][a] <= next_entry[q][k][a][5:2];
            outer[q][k][a] <= next_entry[q][k][a][1];
            negative[q][k][a] <= next_entry[q][k][a][0];
          end
        end
      end
    end
  end

endmodule
