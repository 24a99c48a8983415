// Look-ahead 1D metrics for every state, pair and candidate last symbol
//
// Each state's older ISI comes from its own three last symbols, so the table
// holds the residual for all five values of the last symbol. While the loop
// holds a bubble the history is read from one valid step earlier.
module tcd_lookahead (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          valid_in,
  input  logic                          first_in,
  input  logic                          first_early,
  input  logic [3:0][4:0][9:0]          partial,
  input  logic [3:0][2:0][7:0]          late_taps,
  input  logic [7:0][3:0][4:0]          symbol,
  input  logic [7:0][3:0][1:0][2:0]     history,
  input  logic [7:0][3:0][2:0][2:0]     prior_history,
  output logic                          valid_out,
  output logic                          first_out,
  output logic [7:0][3:0][4:0][3:0]     metric_a,
  output logic [7:0][3:0][4:0][3:0]     metric_b,
  output logic [7:0][3:0][4:0][1:0]     level_a,
  output logic [7:0][3:0][4:0]          level_b
);

  logic zero_next;
  logic use_current;
  logic use_prior;

  // 1D decisions and metrics of a residual r = 32h + l (0 <= l < 32). The error
  // to the nearest level of a subset is l, 32 - l, 32 + l or 64 - l, chosen by h
  // alone, and anything beyond saturates. Outside -8 <= h <= 7 both metrics
  // saturate, so four bits of h are enough.
  function automatic logic [10:0] slice(input logic [11:0] residual);
    logic       negative;
    logic       in_range;
    logic [3:0] block;
    logic [2:0] quarter;
    logic       fine;
    logic [2:0] falling;
    logic       full;
    logic       rise_a;
    logic       fall_a;
    logic       far_a;
    logic       rise_b;
    logic       fall_b;
    logic       far_b;
    logic       saturate_a;
    logic       saturate_b;
    logic [3:0] distance_a;
    logic [3:0] distance_b;

    negative = residual[11];
    in_range = (residual[11:8] == 4'b0000) || (residual[11:8] == 4'b1111);
    block = residual[8:5];
    quarter = residual[4:2];
    fine = residual[1] | residual[0];

    // floor((32 - l) / 4), which is 8 when l is 0
    falling = fine ? ~quarter : ~quarter + 3'd1;
    full = ~fine & (quarter == 3'd0);

    // Subset A levels sit at h = -2, 0, 2 and subset B levels at h = -1, 1
    rise_a = (block == 4'b1110) || (block == 4'b0000) || (block == 4'b0010) || (block == 4'b0011);
    fall_a = (block == 4'b1101) || (block == 4'b1111) || (block == 4'b0001) || (block == 4'b1100);
    far_a = (block == 4'b0011) || (block == 4'b1100);
    rise_b = (block == 4'b1111) || (block == 4'b0001) || (block == 4'b0010);
    fall_b = (block == 4'b1110) || (block == 4'b0000) || (block == 4'b1101);
    far_b = (block == 4'b0010) || (block == 4'b1101);
    saturate_a = ~in_range | ~(rise_a | fall_a);
    saturate_b = ~in_range | ~(rise_b | fall_b);

    distance_a[3] = saturate_a | far_a | (fall_a & full);
    distance_a[2:0] = (saturate_a || (far_a && fall_a && full)) ? 3'd7 : (rise_a ? quarter : falling);
    distance_b[3] = saturate_b | far_b | (fall_b & full);
    distance_b[2:0] = (saturate_b || (far_b && fall_b && full)) ? 3'd7 : (rise_b ? quarter : falling);

    return {distance_a, distance_b, ~negative & ~(in_range & (block == 4'b0000)), negative & ~(in_range & (block == 4'b1111)), negative};
  endfunction

  // Multiples of tap2 for the newest history symbol: {2t, t, -t, -2t} for the
  // symbols {-2, -1, +1, +2}, negated because the ISI is subtracted
  logic [3:0][3:0][9:0] multiple;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      automatic logic [9:0] tap = 10'(signed'(late_taps[k][0]));
      multiple[k][0] = tap << 1;
      multiple[k][1] = tap;
      multiple[k][2] = ~tap + 10'd1;
      multiple[k][3] = (~tap + 10'd1) << 1;
    end
  end

  // History of each state as the symbol in E1 needs it: none for the first two
  // symbols after a restart, the current one while the loop takes a valid step,
  // and the one from a valid step earlier while the loop holds a bubble. The
  // choice is registered one cycle ahead from the same terms, because it
  // steers every history bit.
  logic [7:0][3:0][2:0][2:0] isi_history;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [2:0] last;
        last[2] = symbol[q][k][0] | symbol[q][k][1];
        last[1] = symbol[q][k][0] | symbol[q][k][1] | symbol[q][k][4];
        last[0] = symbol[q][k][1] | symbol[q][k][3];
        isi_history[q][k] = ({9{use_current}} & {history[q][k], last}) | ({9{use_prior}} & prior_history[q][k]);
      end
    end
  end

  // Residuals and slicing. The older two ISI terms are negated as one's
  // complements, and their carries enter the carry-save sum and the final add.
  logic [7:0][3:0][10:0]      isi;
  logic [7:0][3:0][4:0][10:0] next_entry;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [2:0]  newest = isi_history[q][k][0];
        automatic logic [10:0] term_0 = '0;
        automatic logic [10:0] term_1;
        automatic logic [10:0] term_2;
        automatic logic        flip_1;
        automatic logic        flip_2;
        automatic logic [10:0] sum_bits;
        automatic logic [10:0] carry_bits;
        case (newest)
          3'b110:  term_0 = 11'(signed'(multiple[k][0]));
          3'b111:  term_0 = 11'(signed'(multiple[k][1]));
          3'b001:  term_0 = 11'(signed'(multiple[k][2]));
          3'b010:  term_0 = 11'(signed'(multiple[k][3]));
          default: term_0 = '0;
        endcase
        flip_1 = ~isi_history[q][k][1][2] & (isi_history[q][k][1][1] | isi_history[q][k][1][0]);
        flip_2 = ~isi_history[q][k][2][2] & (isi_history[q][k][2][1] | isi_history[q][k][2][0]);
        term_1 = ({11{isi_history[q][k][1][0]}} & 11'(signed'(late_taps[k][1])))
               | ({11{isi_history[q][k][1][1] & ~isi_history[q][k][1][0]}} & (11'(signed'(late_taps[k][1])) << 1));
        term_2 = ({11{isi_history[q][k][2][0]}} & 11'(signed'(late_taps[k][2])))
               | ({11{isi_history[q][k][2][1] & ~isi_history[q][k][2][0]}} & (11'(signed'(late_taps[k][2])) << 1));
        term_1 = term_1 ^ {11{flip_1}};
        term_2 = term_2 ^ {11{flip_2}};
        sum_bits = term_0 ^ term_1 ^ term_2;
        carry_bits = {(term_0[9:0] & term_1[9:0]) | (term_0[9:0] & term_2[9:0]) | (term_1[9:0] & term_2[9:0]), flip_1};
        isi[q][k] = sum_bits + carry_bits + 11'(flip_2);
        for (int a = 0; a < 5; a++) begin
          next_entry[q][k][a] = slice(12'(signed'(partial[k][a])) + 12'(signed'(isi[q][k])));
        end
      end
    end
  end

  // Table register. The loop reads the table only in the cycle after a valid
  // step here, so the table loads every cycle and needs no hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      zero_next <= 1'b0;
      use_current <= 1'b0;
      use_prior <= 1'b0;
    end else begin
      automatic logic zero = first_early | (valid_in ? first_in : zero_next);
      valid_out <= valid_in;
      use_current <= ~zero & valid_in;
      use_prior <= ~zero & ~valid_in;
      if (valid_in) begin
        zero_next <= first_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_out <= 1'b0;
      metric_a <= '0;
      metric_b <= '0;
      level_a <= '0;
      level_b <= '0;
    end else begin
      first_out <= first_in;
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 4; k++) begin
          for (int a = 0; a < 5; a++) begin
            metric_a[q][k][a] <= next_entry[q][k][a][10:7];
            metric_b[q][k][a] <= next_entry[q][k][a][6:3];
            level_a[q][k][a] <= next_entry[q][k][a][2:1];
            level_b[q][k][a] <= next_entry[q][k][a][0];
          end
        end
      end
    end
  end

endmodule
