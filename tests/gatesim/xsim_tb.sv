// Four-state simulation of the tcd_top netlist after reset
`timescale 1ns/10ps

module xsim_tb;
  reg sym_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg sym_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;
  reg [3:0] eq_valid = 4'd0;
  reg [127:0] eq_data = 128'd0;
  reg [127:0] adc_in = 128'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg traffic = 1'b0;
  reg checking = 1'b0;
  wire [3:0] pcs_valid;
  wire [47:0] pcs_data;
  wire [127:0] adc_out;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  tcd_top dut (
    .sym_clk(sym_clk),
    .apb_clk(apb_clk),
    .sym_rst_n(sym_rst_n),
    .apb_rst_n(apb_rst_n),
    .eq0_valid(eq_valid[0]),
    .eq0_data(eq_data[31:0]),
    .eq1_valid(eq_valid[1]),
    .eq1_data(eq_data[63:32]),
    .eq2_valid(eq_valid[2]),
    .eq2_data(eq_data[95:64]),
    .eq3_valid(eq_valid[3]),
    .eq3_data(eq_data[127:96]),
    .pcs0_valid(pcs_valid[0]),
    .pcs0_data(pcs_data[11:0]),
    .pcs1_valid(pcs_valid[1]),
    .pcs1_data(pcs_data[23:12]),
    .pcs2_valid(pcs_valid[2]),
    .pcs2_data(pcs_data[35:24]),
    .pcs3_valid(pcs_valid[3]),
    .pcs3_data(pcs_data[47:36]),
    .adc_in(adc_in),
    .adc_out(adc_out),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Clocks, apb_clk at an odd phase to sym_clk
  always #4 sym_clk = ~sym_clk;

  initial begin
    #3.3;
    forever #20 apb_clk = ~apb_clk;
  end

  // Stimulus moves just after the sym_clk edge. Beats come on a quarter of
  // the cycles and carry PAM5 levels, which keeps the run short.
  integer seed = 7;
  integer lane;
  reg beat;

  function [7:0] level(input integer draw);
    level = 8'd32 * ((draw % 5 + 5) % 5) - 8'd64;
  endfunction

  always @(posedge sym_clk) begin
    #1;
    adc_in <= {$random(seed), $random(seed), $random(seed), $random(seed)};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      beat = traffic && $random(seed) % 4 == 0;
      eq_valid[lane] <= beat;
      if (beat)
        eq_data[32 * lane +: 32] <= {level($random(seed)), level($random(seed)), level($random(seed)), level($random(seed))};
    end
  end

  // Checks in the middle of each clock's cycle
  integer sym_checks = 0;
  integer apb_checks = 0;
  integer control_unknown = 0;
  integer data_unknown = 0;
  integer decisions [0:3];
  integer index;

  initial
    for (index = 0; index < 4; index = index + 1)
      decisions[index] = 0;

  always @(negedge sym_clk)
    if (checking) begin
      sym_checks = sym_checks + 1;
      for (index = 0; index < 4; index = index + 1)
        if (pcs_valid[index] === 1'b1)
          decisions[index] = decisions[index] + 1;
      if (^{pcs_valid, scan_out} === 1'bx) begin
        control_unknown = control_unknown + 1;
        if (control_unknown <= 10)
          $display("%t: unknown control output pcs_valid %b scan_out %b", $realtime, pcs_valid, scan_out);
      end
      if (^{pcs_data, adc_out} === 1'bx) begin
        data_unknown = data_unknown + 1;
        if (data_unknown <= 10)
          $display("%t: unknown data output pcs_data %h adc_out %h", $realtime, pcs_data, adc_out);
      end
    end

  always @(negedge apb_clk)
    if (checking) begin
      apb_checks = apb_checks + 1;
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        control_unknown = control_unknown + 1;
        if (control_unknown <= 10)
          $display("%t: unknown control output apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
      if (^apb_prdata === 1'bx) begin
        data_unknown = data_unknown + 1;
        if (data_unknown <= 10)
          $display("%t: unknown data output apb_prdata %h", $realtime, apb_prdata);
      end
    end

  // Progress, since a large netlist runs slowly
  always begin
    #1000;
    $display("%t: running", $realtime);
    $fflush;
  end

  // One APB3 transfer, bounded so that an unknown PREADY cannot hang the run
  reg [31:0] read_data;
  reg read_error;
  integer apb_stalls = 0;
  integer surprises = 0;

  task apb(input write, input [11:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(posedge apb_clk);
      end
      if (wait_cycles == 200)
        apb_stalls = apb_stalls + 1;
      read_data = apb_prdata;
      read_error = apb_pslverr;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'd0;
      apb_pwdata = 32'd0;
    end
  endtask

  // Port p has its registers at 0x100 * (p + 1)
  integer port;
  integer tries;

  initial begin
    // Both resets with both clocks running, then released apart
    repeat (20) @(posedge apb_clk);
    #7 apb_rst_n = 1'b1;
    repeat (3) @(posedge sym_clk);
    #2.5 sym_rst_n = 1'b1;
    checking = 1'b1;
    $display("%t: resets released", $realtime);
    $fflush;

    // APB idle, traffic off and then on, all ports disabled
    repeat (200) @(posedge sym_clk);
    traffic = 1'b1;
    $display("%t: traffic on", $realtime);
    $fflush;
    repeat (200) @(posedge sym_clk);
    $display("%t: ports enabled", $realtime);
    $fflush;

    // Every port enabled with unequal pair delays, taps and a short MSE window
    for (port = 0; port < 4; port = port + 1) begin
      apb(1'b1, 12'h104 + 12'h100 * port, 32'hFE05_F428);
      apb(1'b1, 12'h108 + 12'h100 * port, 32'h01FD_0A30);
      apb(1'b1, 12'h10C + 12'h100 * port, 32'h0000_F814);
      apb(1'b1, 12'h110 + 12'h100 * port, 32'h0302_01F0);
      apb(1'b1, 12'h100 + 12'h100 * port, 32'h0400_0001 | (port << 4) | (port << 16));
      apb(1'b1, 12'h114 + 12'h100 * port, 32'd1);
    end
    for (port = 0; port < 4; port = port + 1) begin
      tries = 0;
      read_data = 32'd1;
      while (read_data[0] !== 1'b0 && tries < 20) begin
        apb(1'b0, 12'h114 + 12'h100 * port, 32'd0);
        tries = tries + 1;
      end
      if (read_data !== 32'd0) begin
        surprises = surprises + 1;
        $display("%t: port %0d COMMIT reads %h", $realtime, port, read_data);
      end
    end

    // Decoding, then status, MSE and a capture of port 0 read back
    $display("%t: commits done", $realtime);
    $fflush;
    repeat (150) @(posedge sym_clk);
    traffic = 1'b0;
    $display("%t: registers read", $realtime);
    $fflush;
    apb(1'b0, 12'h000, 32'd0);
    if (read_data !== 32'h5443_4401) begin
      surprises = surprises + 1;
      $display("%t: ID reads %h", $realtime, read_data);
    end
    apb(1'b0, 12'h004, 32'd0);
    for (port = 0; port < 4; port = port + 1) begin
      apb(1'b0, 12'h128 + 12'h100 * port, 32'd0);
      apb(1'b0, 12'h130 + 12'h100 * port, 32'd0);
    end
    apb(1'b1, 12'h118, 32'd1);
    tries = 0;
    read_data = 32'd0;
    while (read_data[1] !== 1'b1 && tries < 40) begin
      apb(1'b0, 12'h118, 32'd0);
      tries = tries + 1;
    end
    if (read_data[1] !== 1'b1) begin
      surprises = surprises + 1;
      $display("%t: capture of port 0 not done, CAPTURE reads %h", $realtime, read_data);
    end
    apb(1'b1, 12'h11C, 32'd5);
    apb(1'b0, 12'h120, 32'd0);
    if (read_error !== 1'b0) begin
      surprises = surprises + 1;
      $display("%t: CAP_DATA_LO refused", $realtime);
    end
    apb(1'b0, 12'h124, 32'd0);

    // An unmapped address, refused
    apb(1'b0, 12'h02C, 32'd0);
    repeat (50) @(posedge sym_clk);

    finish_run;
  end

  // Summary, also after the first hundred unknown outputs
  task finish_run;
    begin
      $display("xsim: %0d sym_clk and %0d apb_clk cycles checked, %0d unknown control outputs, %0d unknown data outputs, %0d stalled transfers",
               sym_checks, apb_checks, control_unknown, data_unknown, apb_stalls);
      $display("xsim: decisions on ports 0 to 3: %0d %0d %0d %0d, %0d unexpected register values",
               decisions[0], decisions[1], decisions[2], decisions[3], surprises);
      if (control_unknown == 0 && data_unknown == 0 && apb_stalls == 0 && surprises == 0 &&
          decisions[0] > 0 && decisions[1] > 0 && decisions[2] > 0 && decisions[3] > 0)
        $display("XSIM PASS");
      else
        $display("XSIM FAIL");
      $finish;
    end
  endtask

  always @(posedge apb_clk)
    if (control_unknown + data_unknown >= 100)
      finish_run;
endmodule
