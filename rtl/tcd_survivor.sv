// Register-exchange survivors, best-state search and output register
//
// On a valid step every state copies the survivor of the predecessor it chose
// and puts its new symbol in front. On a bubble every row shifts in place, so
// each symbol still leaves after the same number of cycles, and the column
// valids mark which columns hold symbols.
module tcd_survivor #(
  parameter int DEPTH = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     valid,
  input  logic [7:0][3:0]          decision,
  input  logic [7:0][3:0][2:0]     last_symbol,
  input  logic [7:0][9:0]          path_metric,
  output logic                     out_valid,
  output logic [11:0]              out_data
);

  logic [7:0][DEPTH-1:0][11:0] survivor;
  logic [DEPTH-1:0]            column_valid;
  logic [7:0]                  best_state;

  // Exchange. The front column takes the last symbols in every cycle, and its
  // column valid tells whether they belong to a valid step.
  logic [7:0][DEPTH-1:0][11:0] next_survivor;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_survivor[s][0] = last_symbol[s];
      for (int i = 1; i < DEPTH; i++) begin
        next_survivor[s][i] = {12{~valid}} & survivor[s][i - 1];
        for (int d = 0; d < 4; d++) begin
          next_survivor[s][i] |= {12{valid & decision[s][d]}} & survivor[2 * d + s / 4][i - 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor <= '0;
      column_valid <= '0;
    end else begin
      survivor <= next_survivor;
      column_valid <= {column_valid[DEPTH-2:0], valid};
    end
  end

  // Best state, ties to the lower state. Path metrics never spread by more
  // than 120, so the sign of an 8-bit difference orders any two of them.
  logic [7:0][7:0] later_less;
  logic [7:0]      next_best;

  always_comb begin
    later_less = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        automatic logic [7:0] difference = path_metric[j][7:0] - path_metric[i][7:0];
        later_less[i][j] = difference[7];
      end
    end
    for (int i = 0; i < 8; i++) begin
      next_best[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          next_best[i] &= later_less[j][i];
        end else if (j > i) begin
          next_best[i] &= ~later_less[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= 8'b00000001;
    end else begin
      best_state <= next_best;
    end
  end

  // Output register
  logic [11:0] best_survivor;

  always_comb begin
    best_survivor = '0;
    for (int s = 0; s < 8; s++) begin
      best_survivor |= {12{best_state[s]}} & survivor[s][DEPTH-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= column_valid[DEPTH-1];
      out_data <= column_valid[DEPTH-1] ? best_survivor : 12'd0;
    end
  end

endmodule
