// Select-add-compare loop of the 8-state trellis
//
// Every state picks its look-ahead entries with its own last decision and last
// symbols, forms the coset sums of its four branches and keeps the smaller as
// the branch metric. The radix-4 compare adds path metric differences, which
// are ready early, to the difference of the late branch metrics, so no
// full-width add sits in the loop. The winner only loads the decision and path
// metric registers: the symbol of every branch is registered ahead of the
// compare, and the histories are read through the decision afterwards.
module tcd_acs (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          valid,
  input  logic                          first,
  input  logic                          restart,
  input  logic [7:0][3:0][4:0][3:0]     metric_a,
  input  logic [7:0][3:0][4:0][3:0]     metric_b,
  input  logic [7:0][3:0][4:0]          outer,
  input  logic [7:0][3:0][4:0]          negative,
  output logic                          valid_out,
  output logic [7:0][3:0]               survivor_decision,
  output logic [7:0][3:0][2:0]          last_symbol,
  output logic [7:0][3:0][4:0]          last_symbol_one_hot,
  output logic [7:0][9:0]               path_metric,
  output logic [7:0][3:0][1:0][2:0]     history,
  output logic [7:0][3:0][2:0][2:0]     prior_history
);

  // Coset 0 of each 4D subset, one bit per pair, set where the pair uses subset B
  localparam logic [7:0][3:0] COSET_B = {4'b0010, 4'b1010, 4'b1110, 4'b0110,
                                         4'b0100, 4'b1100, 4'b1000, 4'b0000};

  // Loop registers: the winning branch of each state, one copy for each pair's
  // entry select and one for the histories, and the symbol of every branch
  (* keep *) logic [7:0][3:0][3:0] decision;
  (* keep *) logic [7:0][3:0]      history_decision;
  logic [7:0][3:0][3:0][4:0]       branch_choice;

  // Select term (d, a) of state p and pair k is set when p's last decision is
  // d and its last symbol on pair k is a - 2
  logic [7:0][3:0][3:0][4:0] select_term;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        for (int d = 0; d < 4; d++) begin
          select_term[p][k][d] = {5{decision[p][k][d]}} & branch_choice[p][d][k];
        end
      end
    end
  end

  // Last symbols, one-hot and in two's complement
  logic [7:0][3:0][4:0] symbol;

  assign last_symbol_one_hot = symbol;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 5; a++) begin
          symbol[p][k][a] = select_term[p][k][0][a] | select_term[p][k][1][a] | select_term[p][k][2][a] | select_term[p][k][3][a];
        end
        last_symbol[p][k][2] = symbol[p][k][0] | symbol[p][k][1];
        last_symbol[p][k][1] = symbol[p][k][0] | symbol[p][k][1] | symbol[p][k][4];
        last_symbol[p][k][0] = symbol[p][k][1] | symbol[p][k][3];
      end
    end
  end

  // Entry select
  logic [7:0][3:0][3:0] pick_a;
  logic [7:0][3:0][3:0] pick_b;
  logic [7:0][3:0]      pick_outer;
  logic [7:0][3:0]      pick_negative;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        pick_a[p][k] = '0;
        pick_b[p][k] = '0;
        pick_outer[p][k] = '0;
        pick_negative[p][k] = '0;
        for (int d = 0; d < 4; d++) begin
          for (int a = 0; a < 5; a++) begin
            pick_a[p][k] |= {4{select_term[p][k][d][a]}} & metric_a[2 * d + p / 4][k][a];
            pick_b[p][k] |= {4{select_term[p][k][d][a]}} & metric_b[2 * d + p / 4][k][a];
            pick_outer[p][k] |= select_term[p][k][d][a] & outer[2 * d + p / 4][k][a];
            pick_negative[p][k] |= select_term[p][k][d][a] & negative[2 * d + p / 4][k][a];
          end
        end
      end
    end
  end

  // Pair sums, indexed by the subsets of the two pairs (bit 1 = second pair in B)
  logic [7:0][3:0][4:0] sum_low;
  logic [7:0][3:0][4:0] sum_high;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int x = 0; x < 4; x++) begin
        sum_low[p][x] = (x[0] ? 5'(pick_b[p][0]) : 5'(pick_a[p][0])) + (x[1] ? 5'(pick_b[p][1]) : 5'(pick_a[p][1]));
        sum_high[p][x] = (x[0] ? 5'(pick_b[p][2]) : 5'(pick_a[p][2])) + (x[1] ? 5'(pick_b[p][3]) : 5'(pick_a[p][3]));
      end
    end
  end

  // Branch metrics, per state s and predecessor i
  logic [7:0][3:0][1:0][5:0] coset_sum;
  logic [7:0][3:0]           coset_choice;
  logic [7:0][3:0][5:0]      branch_metric;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        automatic int p = 2 * i + s / 4;
        automatic int j = 4 * ((i / 2) ^ ((s / 2) % 2)) + 2 * ((i % 2) ^ (s % 2)) + s / 4;
        automatic logic [3:0] mask = COSET_B[j];
        coset_sum[s][i][0] = 6'(sum_low[p][mask[1:0]]) + 6'(sum_high[p][mask[3:2]]);
        coset_sum[s][i][1] = 6'(sum_low[p][~mask[1:0]]) + 6'(sum_high[p][~mask[3:2]]);
        coset_choice[s][i] = coset_sum[s][i][1] < coset_sum[s][i][0];
        branch_metric[s][i] = coset_choice[s][i] ? coset_sum[s][i][1] : coset_sum[s][i][0];
      end
    end
  end

  // Compare offsets, one per pair of predecessors of a state group: the metric
  // difference plus one, clamped to -60..62. Path metrics never spread by more
  // than 120, so eight bits hold the difference exactly, and beyond the clamp
  // it decides the compare alone. A restart starts from equal metrics.
  logic [7:0][9:0]           start_metric;
  logic [1:0][3:0][3:0][7:0] offset;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      start_metric[p] = first ? 10'd0 : path_metric[p];
    end
    offset = '0;
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          automatic logic signed [7:0] difference = path_metric[2 * j + g][7:0] - path_metric[2 * i + g][7:0] + 8'd1;
          if (first) begin
            offset[g][i][j] = 8'd1;
          end else if (difference > 8'sd62) begin
            offset[g][i][j] = 8'd62;
          end else if (difference < -8'sd60) begin
            offset[g][i][j] = -8'sd60;
          end else begin
            offset[g][i][j] = difference;
          end
        end
      end
    end
  end

  // Sign of (plus - minus + bias - 1), the three operands reduced carry-save
  function automatic logic below(input logic [5:0] plus, input logic [5:0] minus, input logic [7:0] bias);
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] total;
    x = {2'b00, plus};
    y = {2'b11, ~minus};
    total = (x ^ y ^ bias) + {(x[6:0] & y[6:0]) | (x[6:0] & bias[6:0]) | (y[6:0] & bias[6:0]), 1'b0};
    return total[7];
  endfunction

  // Radix-4 compare. Six compares give, for each pair of predecessors, whether
  // the later one is strictly better, so ties go to the lower predecessor.
  logic [7:0][3:0][3:0] later_less;
  logic [7:0][3:0]      winner;
  logic [7:0][3:0][9:0] candidate;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      later_less[s] = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          later_less[s][i][j] = below(branch_metric[s][j], branch_metric[s][i], offset[s / 4][i][j]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        winner[s][i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j < i) begin
            winner[s][i] &= later_less[s][j][i];
          end else if (j > i) begin
            winner[s][i] &= ~later_less[s][i][j];
          end
        end
        candidate[s][i] = start_metric[2 * i + s / 4] + 10'(branch_metric[s][i]);
      end
    end
  end

  // Symbol of each branch, one-hot per pair
  logic [7:0][3:0][3:0][4:0] branch_symbol;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        automatic int p = 2 * i + s / 4;
        automatic int j = 4 * ((i / 2) ^ ((s / 2) % 2)) + 2 * ((i % 2) ^ (s % 2)) + s / 4;
        for (int k = 0; k < 4; k++) begin
          automatic logic use_b = COSET_B[j][k] ^ coset_choice[s][i];
          branch_symbol[s][i][k][0] = ~use_b & pick_outer[p][k] & pick_negative[p][k];
          branch_symbol[s][i][k][1] = use_b & pick_negative[p][k];
          branch_symbol[s][i][k][2] = ~use_b & ~pick_outer[p][k];
          branch_symbol[s][i][k][3] = use_b & ~pick_negative[p][k];
          branch_symbol[s][i][k][4] = ~use_b & pick_outer[p][k] & ~pick_negative[p][k];
        end
      end
    end
  end

  // Path metric select
  logic [7:0][9:0] next_metric;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_metric[s] = '0;
      for (int i = 0; i < 4; i++) begin
        next_metric[s] |= {10{winner[s][i]}} & candidate[s][i];
      end
    end
  end

  // Histories, through the history decision from the predecessors' histories
  // of one valid step earlier
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      history[s] = '0;
      for (int i = 0; i < 4; i++) begin
        automatic int p = 2 * i + s / 4;
        for (int k = 0; k < 4; k++) begin
          history[s][k][0] |= {3{history_decision[s][i]}} & prior_history[p][k][0];
          history[s][k][1] |= {3{history_decision[s][i]}} & prior_history[p][k][1];
        end
      end
    end
  end

  // A restart points the decisions at predecessor 0 with symbol 0 one cycle
  // ahead of the first symbol, so that the entry select needs no clear of its
  // own, and clears the history decision, which reads the histories as zero.
  // The loop is idle in that cycle: after a reset nothing is in flight, and an
  // enable rise follows at least one cycle without input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= {32{4'b0001}};
      history_decision <= '0;
      branch_choice <= {128{5'b00100}};
    end else if (restart) begin
      decision <= {32{4'b0001}};
      history_decision <= '0;
      branch_choice <= {128{5'b00100}};
    end else if (valid) begin
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 4; k++) begin
          decision[s][k] <= winner[s];
        end
      end
      history_decision <= winner;
      branch_choice <= branch_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
      prior_history <= '0;
    end else if (valid) begin
      path_metric <= next_metric;
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 4; k++) begin
          prior_history[s][k] <= {history[s][k], last_symbol[s][k]};
        end
      end
    end
  end

  // Survivor copy of the decisions. The survivors read it only after a valid
  // step, so it loads every cycle, which also keeps it apart from the loop copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      survivor_decision <= '0;
    end else begin
      valid_out <= valid;
      survivor_decision <= winner;
    end
  end

endmodule
