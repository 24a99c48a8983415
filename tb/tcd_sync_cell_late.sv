// Two-flop synchroniser for simulation, taking a change that came just before an edge one edge late at random
module tcd_sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Far wider than a real flop's window, so that the swept clock phases reach it
  localparam realtime WINDOW = 1.0;

  realtime changed;
  logic [31:0] state;
  int late_edges;

  // Each instance draws from its own stream, seeded from +late_seed and its hierarchical name
  initial begin : seed_stream
    string name;
    int seed;
    seed = 1;
    void'($value$plusargs("late_seed=%d", seed));
    name = $sformatf("%m");
    state = 32'(seed) ^ 32'h9E37_79B9;
    for (int i = 0; i < name.len(); i++) begin
      state = (state ^ 32'(name[i])) * 32'h0100_0193;
    end
    if (state == 32'd0) begin
      state = 32'h1;
    end
    changed = -1.0e9;
    late_edges = 0;
  end

  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  always @(d) begin
    changed = $realtime;
  end

  // A late sample leaves the first flop at its old value for one edge, as a metastable flop that resolves
  // back would
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      if (meta !== d && $realtime - changed < WINDOW && draw()) begin
        late_edges <= late_edges + 1;
      end else begin
        meta <= d;
      end
      q <= meta;
    end
  end

endmodule
