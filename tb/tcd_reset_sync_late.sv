// Reset synchroniser for simulation, taking a release that came just before an edge one edge late at random
module tcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Far wider than a real flop's recovery window, so that the swept reset edges reach it
  localparam realtime WINDOW = 1.0;

  realtime released;
  logic [31:0] state;
  int late_edges;

  initial begin : seed_stream
    string name;
    int seed;
    seed = 1;
    void'($value$plusargs("late_seed=%d", seed));
    name = $sformatf("%m");
    state = 32'(seed) ^ 32'h7F4A_7C15;
    for (int i = 0; i < name.len(); i++) begin
      state = (state ^ 32'(name[i])) * 32'h0100_0193;
    end
    if (state == 32'd0) begin
      state = 32'h1;
    end
    released = -1.0e9;
    late_edges = 0;
  end

  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  always @(posedge rst_n) begin
    released = $realtime;
  end

  // The first flop's clear lifts inside its recovery window, so it may stay at 0 for one more edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (!stage[0] && $realtime - released < WINDOW && draw()) begin
      late_edges <= late_edges + 1;
      stage <= {stage[0], 1'b0};
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
