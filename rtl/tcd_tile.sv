// Trellis decoder tile of one port
//
// The decoder core runs on a gated clock that closes once the port is disabled
// and the pipeline has drained. The enable, restart and drain control, the echo
// register and the ADC bus stage stay on the free clock.
module tcd_tile #(
  parameter int SURVIVOR_DEPTH = 12
) (
  input  logic         sym_clk,
  input  logic         sym_rst_n,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [127:0] taps,
  output logic         out_valid,
  output logic [11:0]  out_data,
  output logic         echo_valid,
  output logic [31:0]  echo_data,
  input  logic [127:0] adc_in,
  output logic [127:0] adc_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LATENCY = SURVIVOR_DEPTH + 5;

  logic rst_n;

  tcd_reset_sync u_reset_sync (
    .clk        (sym_clk),
    .rst_n      (sym_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_n)
  );

  // Enable, restart and drain
  logic       enable_q;
  logic       enable_prev;
  logic       restart_pending;
  logic [4:0] drain;
  logic       accept;
  logic       first;

  assign accept = in_valid & enable_q;
  assign first = restart_pending | (enable_q & ~enable_prev);

  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      enable_prev <= 1'b0;
      restart_pending <= 1'b1;
      drain <= '0;
    end else begin
      enable_q <= enable;
      enable_prev <= enable_q;
      restart_pending <= first & ~accept;
      if (accept) begin
        drain <= 5'(LATENCY + 1);
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
    end
  end

  logic core_clk;

  tcd_clock_gate u_core_gate (
    .clk         (sym_clk),
    .enable      (enable_q | (drain != 5'd0)),
    .test_enable (scan_mode),
    .gated_clk   (core_clk)
  );

  // Echo of the accepted input
  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      echo_data <= '0;
    end else begin
      echo_valid <= accept;
      if (accept) begin
        echo_data <= in_data;
      end
    end
  end

  // Decoder core
  logic                      valid_1;
  logic                      first_1;
  logic                      first_0;
  logic [3:0][4:0][9:0]      partial;
  logic [3:0][2:0][7:0]      late_taps;
  logic                      valid_2;
  logic                      first_2;
  logic [7:0][3:0][4:0][3:0] metric_a;
  logic [7:0][3:0][4:0][3:0] metric_b;
  logic [7:0][3:0][4:0]      outer;
  logic [7:0][3:0][4:0]      negative;
  logic                      valid_3;
  logic [7:0][3:0]           survivor_decision;
  logic [7:0][3:0][2:0]      last_symbol;
  logic [7:0][3:0][4:0]      last_symbol_one_hot;
  logic [7:0][9:0]           path_metric;
  logic [7:0][3:0][1:0][2:0] history;
  logic [7:0][3:0][2:0][2:0] prior_history;

  tcd_tile_in u_in (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .accept      (accept),
    .first       (first),
    .in_data     (in_data),
    .taps        (taps),
    .valid_out   (valid_1),
    .first_out   (first_1),
    .first_early (first_0),
    .partial     (partial),
    .late_taps   (late_taps)
  );

  tcd_lookahead u_lookahead (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .valid_in            (valid_1),
    .first_in            (first_1),
    .first_early         (first_0),
    .partial             (partial),
    .late_taps           (late_taps),
    .last_symbol_one_hot (last_symbol_one_hot),
    .history             (history),
    .prior_history       (prior_history),
    .valid_out           (valid_2),
    .first_out           (first_2),
    .metric_a            (metric_a),
    .metric_b            (metric_b),
    .outer               (outer),
    .negative            (negative)
  );

  tcd_acs u_acs (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .valid               (valid_2),
    .first               (first_2),
    .restart             (valid_1 & first_1),
    .metric_a            (metric_a),
    .metric_b            (metric_b),
    .outer               (outer),
    .negative            (negative),
    .valid_out           (valid_3),
    .survivor_decision   (survivor_decision),
    .last_symbol         (last_symbol),
    .last_symbol_one_hot (last_symbol_one_hot),
    .path_metric         (path_metric),
    .history             (history),
    .prior_history       (prior_history)
  );

  tcd_survivor #(
    .DEPTH (SURVIVOR_DEPTH)
  ) u_survivor (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .valid       (valid_3),
    .decision    (survivor_decision),
    .last_symbol (last_symbol),
    .path_metric (path_metric),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // ADC bus stage
  tcd_adc_stage u_adc_stage (
    .clk     (sym_clk),
    .adc_in  (adc_in),
    .adc_out (adc_out)
  );

  assign scan_out = '0;

endmodule
