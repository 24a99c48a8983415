// Scan shift of every chain of tcd_tile, or of tcd_top with TOP defined
`timescale 1ns/1ps

module scan_tb;
`ifdef TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  int cycles;
  string trace_file;
  int trace;

  // Shift mode holds the resets released and every functional input at 0
`ifdef TOP
  tcd_top dut (
    .sym_clk(clock),
    .apb_clk(clock),
    .sym_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .eq0_valid(1'b0),
    .eq0_data(32'd0),
    .eq1_valid(1'b0),
    .eq1_data(32'd0),
    .eq2_valid(1'b0),
    .eq2_data(32'd0),
    .eq3_valid(1'b0),
    .eq3_data(32'd0),
    .pcs0_valid(),
    .pcs0_data(),
    .pcs1_valid(),
    .pcs1_data(),
    .pcs2_valid(),
    .pcs2_data(),
    .pcs3_valid(),
    .pcs3_data(),
    .adc_in(128'd0),
    .adc_out(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  tcd_tile dut (
    .sym_clk(clock),
    .sym_rst_n(1'b1),
    .enable(1'b0),
    .in_valid(1'b0),
    .in_data(32'd0),
    .taps(128'd0),
    .out_valid(),
    .out_data(),
    .echo_valid(),
    .echo_data(),
    .adc_in(128'd0),
    .adc_out(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Both clocks shift at 25 MHz
  always #20 clock = ~clock;

  // scan_out is read in the middle of the low phase, while the lock-up latch
  // is open, and scan_in changes there too. A chain of N registers then
  // returns bit j in the sample taken N cycles later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "usage: +cycles=N +trace=FILE");
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_file);
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));

    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'd0);
      end
      $fwrite(trace, "%0d %h %h\n", cycle, scan_in, scan_out);
      #40;
    end
    $fclose(trace);
    $finish;
  end
endmodule
