// Select-add-compare loop of the 8-state trellis
//
// Every state picks its look-ahead entries by the symbol of each branch first
// and by its last decision last, so the decision registers drive only the
// final level of the select. Each branch's coset sums are formed alone, for
// the coset choice and branch metric, and with the path metric relative to
// one predecessor, so the radix-4 compare is a plain compare of the smaller
// totals. The candidate path metrics are added while the compare runs, and
// the winner only loads the decision and path metric registers.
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
  // entry select and one for the histories, and the symbol of every branch.
  // Bit 0 of the decision is stored inverted, so that all of its registers
  // reset to zero and none needs the inverters of a set flop.
  (* keep *) logic [7:0][3:0][3:0] decision;
  logic [7:0][3:0][3:0]            select;
  (* keep *) logic [7:0][3:0]      history_decision;
  logic [7:0][3:0][3:0][4:0]       branch_choice;

  // Select term (d, a) of state p and pair k is set when p's last decision is
  // d and its last symbol on pair k is a - 2
  logic [7:0][3:0][3:0][4:0] select_term;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        select[p][k] = decision[p][k] ^ 4'b0001;
        for (int d = 0; d < 4; d++) begin
          select_term[p][k][d] = {5{select[p][k][d]}} & branch_choice[p][d][k];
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

  // Entry select, by the symbol of each branch first and then by the decision,
  // so that the decision registers drive the last level of the tree only
  logic [7:0][3:0][3:0][3:0] branch_a;
  logic [7:0][3:0][3:0][3:0] branch_b;
  logic [7:0][3:0][3:0]      branch_outer;
  logic [7:0][3:0][3:0]      branch_negative;
  logic [7:0][3:0][3:0]      pick_a;
  logic [7:0][3:0][3:0]      pick_b;
  logic [7:0][3:0]           pick_outer;
  logic [7:0][3:0]           pick_negative;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        pick_a[p][k] = '0;
        pick_b[p][k] = '0;
        pick_outer[p][k] = '0;
        pick_negative[p][k] = '0;
        for (int d = 0; d < 4; d++) begin
          branch_a[p][k][d] = '0;
          branch_b[p][k][d] = '0;
          branch_outer[p][k][d] = '0;
          branch_negative[p][k][d] = '0;
          for (int a = 0; a < 5; a++) begin
            branch_a[p][k][d] |= {4{branch_choice[p][d][k][a]}} & metric_a[2 * d + p / 4][k][a];
            branch_b[p][k][d] |= {4{branch_choice[p][d][k][a]}} & metric_b[2 * d + p / 4][k][a];
            branch_outer[p][k][d] |= branch_choice[p][d][k][a] & outer[2 * d + p / 4][k][a];
            branch_negative[p][k][d] |= branch_choice[p][d][k][a] & negative[2 * d + p / 4][k][a];
          end
          pick_a[p][k] |= {4{select[p][k][d]}} & branch_a[p][k][d];
          pick_b[p][k] |= {4{select[p][k][d]}} & branch_b[p][k][d];
          pick_outer[p][k] |= select[p][k][d] & branch_outer[p][k][d];
          pick_negative[p][k] |= select[p][k][d] & branch_negative[p][k][d];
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

  // Path metrics of the predecessors relative to one of them, a different
  // one for each state of a group, so that no difference drives more than two
  // coset totals. Path metrics never spread by more than 120, so nine bits
  // compare any two totals exactly. A restart starts from equal metrics.
  logic [7:0][9:0]      start_metric;
  logic [7:0][3:0][8:0] relative_metric;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      start_metric[p] = first ? 10'd0 : path_metric[p];
    end
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        relative_metric[s][i] = first ? 9'd0 : path_metric[2 * i + s / 4][8:0] - path_metric[2 * (s % 4) + s / 4][8:0];
      end
    end
  end

  // Coset sums of every branch, per state s and predecessor i, alone and with
  // the relative path metric
  logic [7:0][3:0][1:0][5:0] coset_sum;
  logic [7:0][3:0][1:0][8:0] coset_total;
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
        if (i == s % 4) begin
          coset_total[s][i][0] = 9'(coset_sum[s][i][0]);
          coset_total[s][i][1] = 9'(coset_sum[s][i][1]);
        end else begin
          coset_total[s][i][0] = 9'(sum_low[p][mask[1:0]]) + 9'(sum_high[p][mask[3:2]]) + relative_metric[s][i];
          coset_total[s][i][1] = 9'(sum_low[p][~mask[1:0]]) + 9'(sum_high[p][~mask[3:2]]) + relative_metric[s][i];
        end
        coset_choice[s][i] = coset_sum[s][i][1] < coset_sum[s][i][0];
        branch_metric[s][i] = coset_choice[s][i] ? coset_sum[s][i][1] : coset_sum[s][i][0];
      end
    end
  end

  // Radix-4 compare of the smaller coset totals. Six compares give, for each
  // pair of predecessors, whether the later one is strictly better, so ties
  // go to the lower predecessor.
  logic [7:0][3:0][8:0] branch_total;
  logic [7:0][3:0][3:0] later_less;
  logic [7:0][3:0]      winner;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      later_less[s] = '0;
      for (int i = 0; i < 4; i++) begin
        branch_total[s][i] = coset_choice[s][i] ? coset_total[s][i][1] : coset_total[s][i][0];
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          automatic logic [8:0] difference = branch_total[s][j] - branch_total[s][i];
          later_less[s][i][j] = difference[8];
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

  // Candidate path metric, its upper bits chosen by the carry of the lower
  function automatic logic [9:0] select_add(input logic [9:0] base, input logic [5:0] step);
    logic [6:0] low;
    low = 7'(base[5:0]) + 7'(step);
    return {low[6] ? base[9:6] + 4'd1 : base[9:6], low[5:0]};
  endfunction

  // Path metric select
  logic [7:0][3:0][9:0] candidate;
  logic [7:0][9:0]      next_metric;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_metric[s] = '0;
      for (int i = 0; i < 4; i++) begin
        candidate[s][i] = select_add(start_metric[2 * i + s / 4], branch_metric[s][i]);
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
  logic [7:0][3:0][3:0] next_decision;

  // The hold and restart are applied here and not in the registers' enable,
  // because the kept registers are mapped apart from the winner's cone.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (restart) begin
          next_decision[s][k] = 4'b0000;
        end else if (valid) begin
          next_decision[s][k] = winner[s] ^ 4'b0001;
        end else begin
          next_decision[s][k] = decision[s][k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
    end else begin
      decision <= next_decision;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_decision <= '0;
      branch_choice <= {128{5'b00100}};
    end else if (restart) begin
      history_decision <= '0;
      branch_choice <= {128{5'b00100}};
    end else if (valid) begin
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
