// sym_rst_n asserted during a capture of tcd_capture, at several phases of one sym_clk cycle
`timescale 1ns / 10ps

module tcd_capture_reset_tb;

  localparam int CHECK_PINS = 0;
  localparam int CHECK_WINDOW = 1;
  localparam int CHECK_WRITTEN = 2;
  localparam int CHECK_LANDING = 3;
  localparam int CHECK_KEPT = 4;
  localparam int CHECK_STOPPED = 5;
  localparam int CHECK_STATUS = 6;
  localparam int CHECK_READ = 7;
  localparam int CHECK_SETUP = 8;
  localparam int CHECKS = 9;

  localparam int STAGE_IDLE = 0;
  localparam int STAGE_BASE = 1;
  localparam int STAGE_TEST = 2;

  localparam int PIN_MEN = 0;
  localparam int PIN_WEN = 1;
  localparam int PIN_REN = 2;
  localparam int PIN_ADDR = 3;
  localparam int PIN_DIN = 4;
  localparam int PINS = 5;

  localparam realtime PERIOD = 8.0;
  localparam realtime RESOLVE_DELAY = 1.5;
  localparam int RUNS = 6;
  localparam int WORDS = 256;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int PRINT_LIMIT = 16;

  // Run table
  // Each run resets after the edge at which the macro writes the run's word. Every reset edge lands off the
  // sym_clk and apb_clk edges, so that no reset meets a clock edge in the same time step.
  function automatic realtime phase_of(input int run);
    case (run)
      0: return 0.1;
      1: return 0.5;
      2: return 1.1;
      3: return 4.0;
      4: return 7.5;
      default: return 7.9;
    endcase
  endfunction

  function automatic int word_of(input int run);
    case (run)
      0: return 200;
      1: return 37;
      2: return 128;
      3: return 0;
      4: return 254;
      default: return 99;
    endcase
  endfunction

  function automatic realtime width_of(input int run);
    case (run)
      2: return 1.3;
      3: return 150.3;
      5: return 0.7;
      default: return 21.3;
    endcase
  endfunction

  // Setup and hold of the macro's pins in ns, the largest of each table in the kit's slow-corner Liberty.
  // The address and data setups are negative there and count as 0.
  function automatic realtime setup_of(input int pin);
    case (pin)
      PIN_MEN: return 0.98;
      PIN_WEN: return 0.97;
      PIN_REN: return 0.65;
      default: return 0.0;
    endcase
  endfunction

  function automatic realtime hold_of(input int pin);
    case (pin)
      PIN_MEN: return 0.91;
      PIN_WEN: return 0.92;
      PIN_REN: return 0.94;
      PIN_ADDR: return 1.39;
      default: return 1.25;
    endcase
  endfunction

  function automatic string pin_name(input int pin);
    case (pin)
      PIN_MEN: return "A_MEN";
      PIN_WEN: return "A_WEN";
      PIN_REN: return "A_REN";
      PIN_ADDR: return "A_ADDR";
      default: return "A_DIN";
    endcase
  endfunction

  function automatic string check_name(input int check);
    case (check)
      CHECK_PINS: return "pins";
      CHECK_WINDOW: return "window";
      CHECK_WRITTEN: return "written";
      CHECK_LANDING: return "landing";
      CHECK_KEPT: return "kept";
      CHECK_STOPPED: return "stopped";
      CHECK_STATUS: return "status";
      CHECK_READ: return "read";
      default: return "setup";
    endcase
  endfunction

  // Clocks
  logic sym_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #4 sym_clk = ~sym_clk;

  initial begin
    #1.33;
    forever begin
      apb_clk = 1'b1;
      #20;
      apb_clk = 1'b0;
      #20;
    end
  end

  // Resets, wired as in tcd_top
  logic sym_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic sym_reset_n;
  logic apb_reset_n;
  logic sym_up;
  logic sym_up_sync;
  logic sym_down;

  tcd_reset_sync u_sym_reset (
    .clk        (sym_clk),
    .rst_n      (sym_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (sym_reset_n)
  );

  tcd_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (apb_reset_n)
  );

  tcd_reset_sync u_sym_state (
    .clk        (apb_clk),
    .rst_n      (sym_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (sym_up)
  );

  tcd_sync_cell u_sym_state_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (sym_up),
    .q     (sym_up_sync)
  );

  assign sym_down = ~sym_up_sync;

  // Tile outputs
  // Every cycle carries its own sample, so that each SRAM word names the capture and the cycle it came from
  function automatic logic [47:0] sample_word(input logic [7:0] tag_value, input int cycle_value);
    logic [23:0] count;
    logic [11:0] decision;
    count = 24'(cycle_value);
    decision = 12'(cycle_value * 7) ^ {tag_value[3:0], 8'd0};
    return {2'b00, count[1], count[0] ^ tag_value[0], decision, tag_value, count};
  endfunction

  int cycle = 0;
  logic [7:0] tag = 8'd0;
  logic [47:0] source_word;
  logic echo_valid;
  logic [31:0] echo_data;
  logic out_valid;
  logic [11:0] out_data;

  always @(posedge sym_clk) begin
    cycle <= cycle + 1;
    source_word <= sample_word(tag, cycle + 1);
  end

  assign {out_valid, echo_valid, out_data, echo_data} = source_word[45:0];

  // Unit and SRAM
  logic start = 1'b0;
  logic read = 1'b0;
  logic [7:0] read_address = 8'd0;
  logic idle;
  logic done;
  logic error;
  logic [47:0] read_word;
  logic status_busy;
  logic status_done;
  logic ram_write;
  logic ram_read;
  logic [7:0] ram_address;
  logic [47:0] ram_wdata;
  logic [47:0] ram_rdata;

  tcd_capture dut (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_reset_n),
    .sym_down     (sym_down),
    .start        (start),
    .read         (read),
    .read_address (read_address),
    .idle         (idle),
    .done         (done),
    .error        (error),
    .read_word    (read_word),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .sym_clk      (sym_clk),
    .sym_rst_n    (sym_reset_n),
    .echo_valid   (echo_valid),
    .echo_data    (echo_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .ram_write    (ram_write),
    .ram_read     (ram_read),
    .ram_address  (ram_address),
    .ram_wdata    (ram_wdata),
    .ram_rdata    (ram_rdata)
  );

  tcd_capture_ram u_ram (
    .clk     (sym_clk),
`ifdef RAM_RESET_PORT
    .rst_n   (sym_reset_n),
`endif
    .write   (ram_write),
    .read    (ram_read),
    .address (ram_address),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  wire        pin_men = u_ram.u_sram.A_MEN;
  wire        pin_wen = u_ram.u_sram.A_WEN;
  wire        pin_ren = u_ram.u_sram.A_REN;
  wire [7:0]  pin_address = u_ram.u_sram.A_ADDR;
  wire [47:0] pin_data = u_ram.u_sram.A_DIN;

  // Run state
  bit armed = 1'b0;
  int stage = STAGE_IDLE;
  int run_index = -1;
  realtime run_phase = 0.0;
  int run_word = -1;
  realtime run_width = 0.0;

  bit run_check_failed [CHECKS];
  int check_failures [CHECKS];
  int check_printed [CHECKS];
  int run_failures;
  int failed_runs = 0;

  task automatic fail(input int check, input string detail);
    if (!run_check_failed[check] || check_printed[check] < PRINT_LIMIT) begin
      check_printed[check]++;
      $display("FAIL check=%s run=%0d phase=%0.2f word=%0d time=%0.2f %s", check_name(check), run_index, run_phase,
               run_word, $realtime, detail);
    end
    if (!run_check_failed[check]) begin
      run_check_failed[check] = 1'b1;
      check_failures[check]++;
      run_failures++;
    end
  endtask

  function automatic logic [47:0] differ(input logic [47:0] first, input logic [47:0] second);
    logic [47:0] bits;
    for (int index = 0; index < 48; index++) begin
      bits[index] = first[index] !== second[index];
    end
    return bits;
  endfunction

  function automatic logic [47:0] unknown_bits(input logic [47:0] value);
    logic [47:0] bits;
    for (int index = 0; index < 48; index++) begin
      bits[index] = value[index] !== 1'b0 && value[index] !== 1'b1;
    end
    return bits;
  endfunction

  // Pin monitor
  // A register output moves in the time step of its clock edge. Any other move of a macro pin comes from an
  // asynchronous clear, and one inside the pin's setup or hold window is noted for the access at that edge.
  realtime last_edge = 0.0;
  logic [47:0] last_value [PINS];
  logic [47:0] edge_value [PINS];
  logic [47:0] setup_moved [PINS];
  logic [47:0] hold_moved [PINS];

  task automatic pin_moved(input int pin, input logic [47:0] value);
    realtime since;
    logic [47:0] previous;
    previous = last_value[pin];
    last_value[pin] = value;
    since = $realtime - last_edge;
    if (!armed || since == 0.0) begin
      return;
    end
    fail(CHECK_PINS, $sformatf("%s moved to %h %0.2f ns after a sym_clk edge", pin_name(pin), value, since));

    // In hardware the edge's own update arrives after the hold window, so a clear inside it competes with
    // the value from before the edge
    if (since <= hold_of(pin)) begin
      hold_moved[pin] |= differ(edge_value[pin], value);
    end
    if (since >= PERIOD - setup_of(pin)) begin
      setup_moved[pin] |= differ(previous, value);
    end
  endtask

  always @(pin_men) pin_moved(PIN_MEN, 48'(pin_men));
  always @(pin_wen) pin_moved(PIN_WEN, 48'(pin_wen));
  always @(pin_ren) pin_moved(PIN_REN, 48'(pin_ren));
  always @(pin_address) pin_moved(PIN_ADDR, 48'(pin_address));
  always @(pin_data) pin_moved(PIN_DIN, pin_data);

  // Setup and hold of the macro
  // The kit's functional model takes every pin at the clock edge and has no timing checks. Where a pin moved
  // inside its window, the macro can take each moved bit at either value, so the bench fills every word that
  // such an access can write, and the read data, with unknowns.
  logic [47:0] edge_moved [PINS];

  task automatic resolve_access();
    logic [47:0] unknown [PINS];
    bit moved;
    bit write_possible;
    bit read_possible;
    bit match;
    string words;
    string pins;

    moved = 1'b0;
    for (int pin = 0; pin < PINS; pin++) begin
      if (edge_moved[pin] != 48'd0) begin
        moved = 1'b1;
      end
    end
    if (!moved) begin
      return;
    end
    pins = "";
    for (int pin = 0; pin < PINS; pin++) begin
      unknown[pin] = edge_moved[pin] | unknown_bits(edge_value[pin]);
      if (edge_moved[pin] != 48'd0) begin
        pins = {pins, " ", pin_name(pin)};
      end
    end

    write_possible = (edge_value[PIN_MEN][0] === 1'b1 || unknown[PIN_MEN][0])
                     && (edge_value[PIN_WEN][0] === 1'b1 || unknown[PIN_WEN][0]);
    read_possible = (edge_value[PIN_MEN][0] === 1'b1 || unknown[PIN_MEN][0])
                    && (edge_value[PIN_REN][0] === 1'b1 || unknown[PIN_REN][0]);
    words = "";
    if (write_possible) begin
      for (int address = 0; address < WORDS; address++) begin
        match = 1'b1;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (!unknown[PIN_ADDR][bit_index] && address[bit_index] != edge_value[PIN_ADDR][bit_index]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = {48{1'bx}};
          words = {words, $sformatf(" %0d", address)};
        end
      end
    end
    if (read_possible) begin
      u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r = {48{1'bx}};
      words = {words, " and the read data"};
    end
    if (write_possible || read_possible) begin
      fail(CHECK_WINDOW, $sformatf("moved inside the window of the edge at %0.2f:%s, now unknown:%s", last_edge,
                                   pins, words));
    end
  endtask

  always begin
    @(posedge sym_clk);
    last_edge = $realtime;
    edge_value[PIN_MEN] = 48'(pin_men);
    edge_value[PIN_WEN] = 48'(pin_wen);
    edge_value[PIN_REN] = 48'(pin_ren);
    edge_value[PIN_ADDR] = 48'(pin_address);
    edge_value[PIN_DIN] = pin_data;
    for (int pin = 0; pin < PINS; pin++) begin
      edge_moved[pin] = setup_moved[pin];
      setup_moved[pin] = 48'd0;
      hold_moved[pin] = 48'd0;
    end
    #(RESOLVE_DELAY);
    for (int pin = 0; pin < PINS; pin++) begin
      edge_moved[pin] |= hold_moved[pin];
    end
    resolve_access();
  end

  // Capture watch at the macro's edges
  bit first_seen;
  int first_cycle;
  bit reset_armed;
  bit reset_started;
  bit reset_done;
  bit landing_passed;
  bit landing_write;
  logic [7:0] landing_address;
  bit writing;
  event target_edge;

  always @(posedge sym_clk) begin
    writing = pin_men === 1'b1 && pin_wen === 1'b1;
    if ((stage == STAGE_BASE || stage == STAGE_TEST) && writing && pin_address === 8'd0 && !first_seen) begin
      first_seen = 1'b1;
      first_cycle = int'(pin_data[23:0]);
      if (pin_data[31:24] !== tag) begin
        fail(CHECK_SETUP, $sformatf("word 0 carries tag %h, expected %h", pin_data[31:24], tag));
      end
    end
    if (stage == STAGE_TEST && reset_started) begin
      if (!landing_passed) begin
        landing_passed = 1'b1;
        landing_write = writing;
        landing_address = pin_address;
      end else if (writing) begin
        fail(CHECK_STOPPED, $sformatf("word %0d written after the reset's first edge", pin_address));
      end
    end
    if (stage == STAGE_TEST && !reset_armed && writing && pin_address === 8'(run_word)) begin
      reset_armed = 1'b1;
      ->target_edge;
    end
  end

  // Reset injection
  always @(target_edge) begin
    #(run_phase);
    sym_rst_n = 1'b0;
    reset_started = 1'b1;
    #(run_width);
    sym_rst_n = 1'b1;
    reset_done = 1'b1;
  end

  // BUSY and DONE from the first apb_clk cycle with SYM_RESET at 1 until the run ends
  bit sym_down_seen;

  always @(negedge apb_clk) begin
    if (stage == STAGE_TEST && reset_started) begin
      if (sym_down) begin
        sym_down_seen = 1'b1;
      end
      if (sym_down_seen && (status_busy !== 1'b0 || status_done !== 1'b0)) begin
        fail(CHECK_STATUS, $sformatf("BUSY=%b DONE=%b SYM_RESET=%b after the reset", status_busy, status_done,
                                     sym_down));
      end
    end
  end

  // APB-side access: a start or a read, one launch pulse, then the answer. SYM_RESET ends it as tcd_apb_regs
  // does.
  task automatic access(input bit start_access, input logic [7:0] address, output bit refused,
                        output bit ended_by_reset, output logic [47:0] word);
    int cycles;
    cycles = 0;
    while (!idle && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    read_address = address;
    if (start_access) begin
      start = 1'b1;
    end else begin
      read = 1'b1;
    end
    @(negedge apb_clk);
    start = 1'b0;
    read = 1'b0;
    cycles = 0;
    while (!done && !sym_down && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    ended_by_reset = !done && sym_down;
    refused = !done || error !== 1'b0;
    word = read_word;
  endtask

  task automatic wait_capture_end(output bit ended);
    int cycles;
    cycles = 0;
    while (!(status_done === 1'b1 && status_busy === 1'b0) && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    ended = status_done === 1'b1 && status_busy === 1'b0;
  endtask

  // One run: a whole capture, then a capture with the reset, then every word read back
  task automatic run_case(input int run);
    bit refused;
    bit ended_by_reset;
    bit ended;
    int cycles;
    int base_cycle;
    bit base_seen;
    logic [7:0] base_tag;
    logic [7:0] test_tag;
    logic [47:0] word;
    logic [47:0] written_word;
    logic [47:0] kept_word;
    logic [47:0] readback [WORDS];
    string landing;

    run_index = run;
    run_phase = phase_of(run);
    run_word = word_of(run);
    run_width = width_of(run);
    run_failures = 0;
    for (int check = 0; check < CHECKS; check++) begin
      run_check_failed[check] = 1'b0;
    end

    // Whole capture
    base_tag = 8'(2 * run + 1);
    test_tag = 8'(2 * run + 2);
    tag = base_tag;
    first_seen = 1'b0;
    stage = STAGE_BASE;
    access(1'b1, 8'd0, refused, ended_by_reset, word);
    if (refused) begin
      fail(CHECK_SETUP, "whole capture not started");
    end
    wait_capture_end(ended);
    if (!ended) begin
      fail(CHECK_SETUP, $sformatf("whole capture did not end, BUSY=%b DONE=%b", status_busy, status_done));
    end
    base_seen = first_seen;
    base_cycle = first_cycle;

    // Capture with the reset
    tag = test_tag;
    first_seen = 1'b0;
    reset_armed = 1'b0;
    reset_started = 1'b0;
    reset_done = 1'b0;
    landing_passed = 1'b0;
    sym_down_seen = 1'b0;
    stage = STAGE_TEST;
    access(1'b1, 8'd0, refused, ended_by_reset, word);
    if (refused && !ended_by_reset) begin
      fail(CHECK_SETUP, "capture not started");
    end
    cycles = 0;
    while (!reset_done && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    if (!reset_done) begin
      fail(CHECK_SETUP, $sformatf("the capture never wrote word %0d", run_word));
    end
    cycles = 0;
    while ((!sym_down_seen || sym_down) && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    if (!sym_down_seen || sym_down) begin
      fail(CHECK_SETUP, "SYM_RESET did not rise and fall");
    end

    // Read-out, from the first apb_clk cycle with SYM_RESET at 0
    for (int address = 0; address < WORDS; address++) begin
      access(1'b0, 8'(address), refused, ended_by_reset, word);
      readback[address] = word;
      if (refused) begin
        fail(CHECK_READ, $sformatf("read of word %0d refused or unanswered", address));
      end
    end

    // Words before the reset, at its first edge and after it
    if (!first_seen || !base_seen) begin
      fail(CHECK_SETUP, "a capture never wrote word 0");
    end
    landing = "none";
    for (int address = 0; address < WORDS; address++) begin
      written_word = sample_word(test_tag, first_cycle + address);
      kept_word = sample_word(base_tag, base_cycle + address);
      if (address <= run_word) begin
        if (readback[address] !== written_word) begin
          fail(CHECK_WRITTEN, $sformatf("word %0d reads %h, expected %h", address, readback[address],
                                        written_word));
        end
      end else if (address == run_word + 1) begin
        if (readback[address] === written_word) begin
          landing = "written";
        end else if (readback[address] === kept_word) begin
          landing = "kept";
        end else begin
          landing = "other";
          fail(CHECK_LANDING, $sformatf("word %0d reads %h, expected %h or the previous %h", address,
                                        readback[address], written_word, kept_word));
        end
      end else if (readback[address] !== kept_word) begin
        fail(CHECK_KEPT, $sformatf("word %0d reads %h, expected the previous %h", address, readback[address],
                                   kept_word));
      end
    end

    stage = STAGE_IDLE;
    if (run_failures > 0) begin
      failed_runs++;
    end
    $display("RUN run=%0d phase=%0.2f word=%0d width=%0.2f landing=%s landing_edge_write=%0d failures=%0d", run,
             run_phase, run_word, run_width, landing, landing_write && landing_address == 8'(run_word + 1),
             run_failures);
  endtask

  initial begin
    int failures;

    for (int check = 0; check < CHECKS; check++) begin
      check_failures[check] = 0;
      check_printed[check] = 0;
      run_check_failed[check] = 1'b0;
    end
    for (int pin = 0; pin < PINS; pin++) begin
      setup_moved[pin] = 48'd0;
      hold_moved[pin] = 48'd0;
    end

    // Both resets, released off every clock edge
    #101.7;
    apb_rst_n = 1'b1;
    sym_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    if (sym_down || !apb_reset_n || !sym_reset_n) begin
      fail(CHECK_SETUP, "resets not released");
    end
    armed = 1'b1;

    for (int run = 0; run < RUNS; run++) begin
      run_case(run);
    end

    failures = 0;
    for (int check = 0; check < CHECKS; check++) begin
      failures += check_failures[check];
      $display("CHECK name=%s failures=%0d", check_name(check), check_failures[check]);
    end
    $display("RESULT runs=%0d failed_runs=%0d failures=%0d", RUNS, failed_runs, failures);
    $finish;
  end

  // A bench that hangs prints no RESULT line
  initial begin
    #5_000_000;
    $display("TIMEOUT time=%0.2f", $realtime);
    $finish;
  end

endmodule
