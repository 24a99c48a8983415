// Top level of the decoder array: four decoder tiles with their deskew
// feeders, MSE monitors, live configuration, capture SRAMs and PCS output
// registers, the APB3 registers and the ADC bus edge registers. The tiles
// and the per-port logic run on sym_clk and the registers on apb_clk.
// Configuration, capture and MSE data cross between the two only through
// four-phase handshakes from holding registers.
module tcd_top (
  input  logic         sym_clk,
  input  logic         apb_clk,
  input  logic         sym_rst_n,
  input  logic         apb_rst_n,

  input  logic         eq0_valid,
  input  logic [31:0]  eq0_data,
  input  logic         eq1_valid,
  input  logic [31:0]  eq1_data,
  input  logic         eq2_valid,
  input  logic [31:0]  eq2_data,
  input  logic         eq3_valid,
  input  logic [31:0]  eq3_data,

  output logic         pcs0_valid,
  output logic [11:0]  pcs0_data,
  output logic         pcs1_valid,
  output logic [11:0]  pcs1_data,
  output logic         pcs2_valid,
  output logic [11:0]  pcs2_data,
  output logic         pcs3_valid,
  output logic [11:0]  pcs3_data,

  input  logic [127:0] adc_in,
  output logic [127:0] adc_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                  sym_reset_n;
  logic                  apb_reset_n;
  logic                  sym_up;
  logic                  sym_up_sync;
  logic                  sym_down;

  logic [3:0]            eq_valid;
  logic [3:0][31:0]      eq_data;
  logic [3:0]            pcs_valid;
  logic [3:0][11:0]      pcs_data;

  logic [3:0]            shadow_enable;
  logic [3:0][11:0]      shadow_delay;
  logic [3:0][3:0]       shadow_mse_shift;
  logic [3:0][127:0]     shadow_taps;
  logic [3:0]            commit;
  logic [3:0]            commit_pending;
  logic [3:0]            commit_failed;
  logic [3:0]            live_enable;
  logic [3:0][11:0]      live_delay;
  logic [3:0][3:0]       live_mse_shift;
  logic [3:0][127:0]     live_taps;

  logic [3:0]            enable_q;
  logic [3:0]            word_valid;
  logic [3:0][31:0]      word;
  logic [3:0]            out_valid;
  logic [3:0][11:0]      out_data;
  logic [3:0]            echo_valid;
  logic [3:0][31:0]      echo_data;

  logic [3:0]            mse_req;
  logic [3:0]            mse_ack;
  logic [3:0][3:0][29:0] mse_result;

  logic [3:0]            capture_start;
  logic [3:0]            capture_read;
  logic [3:0][7:0]       capture_address;
  logic [3:0]            capture_idle;
  logic [3:0]            capture_done;
  logic [3:0]            capture_error;
  logic [3:0][47:0]      capture_word;
  logic [3:0]            capture_busy;
  logic [3:0]            capture_finished;
  logic [3:0]            ram_write;
  logic [3:0]            ram_read;
  logic [3:0][7:0]       ram_address;
  logic [3:0][47:0]      ram_wdata;
  logic [3:0][47:0]      ram_rdata;

  logic [127:0]          adc_west;
  logic [3:0][127:0]     adc_hop;
  logic [3:0][7:0]       scan_chain;

  // Resets
  tcd_reset_sync u_sym_reset (
    .clk        (sym_clk),
    .rst_n      (sym_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sym_reset_n)
  );

  tcd_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_reset_n)
  );

  // The sym_clk reset state as seen in apb_clk. It is set with sym_rst_n
  // and released two apb_clk edges after it, so a short pulse is never
  // missed, and it passes a synchroniser before the APB logic uses it.
  tcd_reset_sync u_sym_state (
    .clk        (apb_clk),
    .rst_n      (sym_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sym_up)
  );

  tcd_sync_cell u_sym_state_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (sym_up),
    .q     (sym_up_sync)
  );

  assign sym_down = ~sym_up_sync;

  // Port buses
  assign eq_valid = {eq3_valid, eq2_valid, eq1_valid, eq0_valid};
  assign eq_data = {eq3_data, eq2_data, eq1_data, eq0_data};
  assign {pcs3_valid, pcs2_valid, pcs1_valid, pcs0_valid} = pcs_valid;
  assign {pcs3_data, pcs2_data, pcs1_data, pcs0_data} = pcs_data;

  // Registers
  tcd_apb_regs u_regs (
    .clk              (apb_clk),
    .rst_n            (apb_reset_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .sym_down         (sym_down),
    .shadow_enable    (shadow_enable),
    .shadow_delay     (shadow_delay),
    .shadow_mse_shift (shadow_mse_shift),
    .shadow_taps      (shadow_taps),
    .commit           (commit),
    .commit_pending   (commit_pending),
    .commit_failed    (commit_failed),
    .capture_start    (capture_start),
    .capture_read     (capture_read),
    .capture_address  (capture_address),
    .capture_idle     (capture_idle),
    .capture_done     (capture_done),
    .capture_error    (capture_error),
    .capture_word     (capture_word),
    .capture_busy     (capture_busy),
    .capture_finished (capture_finished),
    .mse_req          (mse_req),
    .mse_result       (mse_result),
    .mse_ack          (mse_ack)
  );

  // Per-port logic
  for (genvar p = 0; p < 4; p++) begin : g_port
    tcd_config_cdc u_config (
      .apb_clk          (apb_clk),
      .apb_rst_n        (apb_reset_n),
      .sym_down         (sym_down),
      .commit           (commit[p]),
      .shadow_enable    (shadow_enable[p]),
      .shadow_delay     (shadow_delay[p]),
      .shadow_mse_shift (shadow_mse_shift[p]),
      .shadow_taps      (shadow_taps[p]),
      .pending          (commit_pending[p]),
      .failed           (commit_failed[p]),
      .sym_clk          (sym_clk),
      .sym_rst_n        (sym_reset_n),
      .live_enable      (live_enable[p]),
      .live_delay       (live_delay[p]),
      .live_mse_shift   (live_mse_shift[p]),
      .live_taps        (live_taps[p])
    );

    tcd_deskew u_deskew (
      .clk        (sym_clk),
      .rst_n      (sym_reset_n),
      .eq_valid   (eq_valid[p]),
      .eq_data    (eq_data[p]),
      .enable     (live_enable[p]),
      .delay      (live_delay[p]),
      .enable_q   (enable_q[p]),
      .word_valid (word_valid[p]),
      .word       (word[p])
    );

    tcd_mse u_mse (
      .clk        (sym_clk),
      .rst_n      (sym_reset_n),
      .enable_q   (enable_q[p]),
      .word_valid (word_valid[p]),
      .word       (word[p]),
      .taps       (live_taps[p]),
      .mse_shift  (live_mse_shift[p]),
      .ack        (mse_ack[p]),
      .req        (mse_req[p]),
      .result     (mse_result[p])
    );

    tcd_capture u_capture (
      .apb_clk      (apb_clk),
      .apb_rst_n    (apb_reset_n),
      .sym_down     (sym_down),
      .start        (capture_start[p]),
      .read         (capture_read[p]),
      .read_address (capture_address[p]),
      .idle         (capture_idle[p]),
      .done         (capture_done[p]),
      .error        (capture_error[p]),
      .read_word    (capture_word[p]),
      .status_busy  (capture_busy[p]),
      .status_done  (capture_finished[p]),
      .sym_clk      (sym_clk),
      .sym_rst_n    (sym_reset_n),
      .echo_valid   (echo_valid[p]),
      .echo_data    (echo_data[p]),
      .out_valid    (out_valid[p]),
      .out_data     (out_data[p]),
      .ram_write    (ram_write[p]),
      .ram_read     (ram_read[p]),
      .ram_address  (ram_address[p]),
      .ram_wdata    (ram_wdata[p]),
      .ram_rdata    (ram_rdata[p])
    );

    // PCS output register
    always_ff @(posedge sym_clk or negedge sym_reset_n) begin
      if (!sym_reset_n) begin
        pcs_valid[p] <= 1'b0;
        pcs_data[p] <= '0;
      end else begin
        pcs_valid[p] <= out_valid[p];
        pcs_data[p] <= out_data[p];
      end
    end
  end

  // ADC bus, west edge
  tcd_adc_edge u_adc_west (
    .clk (sym_clk),
    .d   (adc_in),
    .q   (adc_west)
  );

  // Decoder tiles
  tcd_tile u_tile0 (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .enable     (live_enable[0]),
    .in_valid   (word_valid[0]),
    .in_data    (word[0]),
    .taps       (live_taps[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .echo_valid (echo_valid[0]),
    .echo_data  (echo_data[0]),
    .adc_in     (adc_west),
    .adc_out    (adc_hop[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_chain[0])
  );

  tcd_tile u_tile1 (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .enable     (live_enable[1]),
    .in_valid   (word_valid[1]),
    .in_data    (word[1]),
    .taps       (live_taps[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .echo_valid (echo_valid[1]),
    .echo_data  (echo_data[1]),
    .adc_in     (adc_hop[0]),
    .adc_out    (adc_hop[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  tcd_tile u_tile2 (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .enable     (live_enable[2]),
    .in_valid   (word_valid[2]),
    .in_data    (word[2]),
    .taps       (live_taps[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .echo_valid (echo_valid[2]),
    .echo_data  (echo_data[2]),
    .adc_in     (adc_hop[1]),
    .adc_out    (adc_hop[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  tcd_tile u_tile3 (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .enable     (live_enable[3]),
    .in_valid   (word_valid[3]),
    .in_data    (word[3]),
    .taps       (live_taps[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .echo_valid (echo_valid[3]),
    .echo_data  (echo_data[3]),
    .adc_in     (adc_hop[2]),
    .adc_out    (adc_hop[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  // ADC bus, east edge
  tcd_adc_edge u_adc_east (
    .clk (sym_clk),
    .d   (adc_hop[3]),
    .q   (adc_out)
  );

  // Capture SRAMs
  tcd_capture_ram u_ram0 (
    .clk     (sym_clk),
    .write   (ram_write[0]),
    .read    (ram_read[0]),
    .address (ram_address[0]),
    .wdata   (ram_wdata[0]),
    .rdata   (ram_rdata[0])
  );

  tcd_capture_ram u_ram1 (
    .clk     (sym_clk),
    .write   (ram_write[1]),
    .read    (ram_read[1]),
    .address (ram_address[1]),
    .wdata   (ram_wdata[1]),
    .rdata   (ram_rdata[1])
  );

  tcd_capture_ram u_ram2 (
    .clk     (sym_clk),
    .write   (ram_write[2]),
    .read    (ram_read[2]),
    .address (ram_address[2]),
    .wdata   (ram_wdata[2]),
    .rdata   (ram_rdata[2])
  );

  tcd_capture_ram u_ram3 (
    .clk     (sym_clk),
    .write   (ram_write[3]),
    .read    (ram_read[3]),
    .address (ram_address[3]),
    .wdata   (ram_wdata[3]),
    .rdata   (ram_rdata[3])
  );

  // Chains 0 to 7 leave through tile 3, and the flow stitches the top's own
  // sym_clk registers in front of tile 0. The flow also stitches chain 8.
  assign scan_out[7:0] = scan_chain[3];
  assign scan_out[8]   = 1'b0;

endmodule
