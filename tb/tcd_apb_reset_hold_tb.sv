// Capture read of tcd_top held through an APB reset, over reset start, width, apb_clk phase and port
`timescale 1ns / 10ps

module tcd_apb_reset_hold_tb;

  // Held access bound
  localparam int WAIT_LIMIT = 9;
  localparam int EDGE_LIMIT = 12;

  // Plain access and handshake steps
  localparam int PLAIN_WAIT_LIMIT = 8;
  localparam int RELEASE_EDGE = 2;
  localparam int ANSWER_EDGES = 4;

  localparam int CHECK_WAIT = 0;
  localparam int CHECK_EDGE = 1;
  localparam int CHECK_DATA = 2;
  localparam int CHECK_ERROR = 3;
  localparam int CHECK_RESET = 4;
  localparam int CHECK_RELEASE = 5;
  localparam int CHECK_EARLY = 6;
  localparam int CHECK_STALE = 7;
  localparam int CHECK_CROSSING = 8;
  localparam int CHECK_ANSWER = 9;
  localparam int CHECK_PLAIN = 10;
  localparam int CHECK_SETUP = 11;
  localparam int CHECKS = 12;

  localparam int PHASES = 6;
  localparam int STARTS = 9;
  localparam int WIDTHS = 6;
  localparam int PORTS = 4;
  localparam realtime SYM_PERIOD = 8.0;
  localparam realtime APB_PERIOD = 40.0;
  localparam int TIMEOUT_CYCLES = 40;
  localparam int PRINT_LIMIT = 12;
  localparam realtime EDGE_MARGIN = 0.05;

  localparam logic [11:0] CAP_ADDR = 12'h1C;
  localparam logic [11:0] CAP_DATA_LO = 12'h20;
  localparam logic [11:0] CAP_DATA_HI = 12'h24;

  // Sweep grid
  // sym_clk rises at 4 ns + 8k and apb_clk the phase after a sym_clk edge. Phases below 1 ns put an
  // acknowledge change just before an apb_clk edge, and phases above 7 ns a request change just before a
  // sym_clk edge, where the late-sample cells act. Starts count from the edge that begins the access phase,
  // and every reset edge stays clear of both clocks' edges.
  function automatic realtime phase_of(input int index);
    case (index)
      0: return 0.35;
      1: return 1.6;
      2: return 3.85;
      3: return 5.4;
      4: return 7.15;
      default: return 7.7;
    endcase
  endfunction

  function automatic realtime start_of(input int index);
    case (index)
      0: return 2.52;
      1: return 38.03;
      2: return 75.01;
      3: return 107.45;
      4: return 142.1;
      5: return 172.75;
      6: return 210.3;
      7: return 240.23;
      default: return 274.85;
    endcase
  endfunction

  function automatic realtime width_of(input int index);
    case (index)
      0: return 0.5;
      1: return 4.28;
      2: return 11.74;
      3: return 27.81;
      4: return 44.42;
      default: return 60.0;
    endcase
  endfunction

  function automatic string check_name(input int check);
    case (check)
      CHECK_WAIT: return "wait";
      CHECK_EDGE: return "edge";
      CHECK_DATA: return "data";
      CHECK_ERROR: return "error";
      CHECK_RESET: return "reset";
      CHECK_RELEASE: return "release";
      CHECK_EARLY: return "early";
      CHECK_STALE: return "stale";
      CHECK_CROSSING: return "crossing";
      CHECK_ANSWER: return "answer";
      CHECK_PLAIN: return "plain";
      default: return "setup";
    endcase
  endfunction

  function automatic logic [11:0] port_reg(input int port, input logic [11:0] offset);
    return 12'(12'h100 * (port + 1)) + offset;
  endfunction

  // SRAM words, distinct across ports and addresses
  function automatic logic [47:0] word_of(input int port, input int address);
    logic [7:0] high;
    logic [7:0] mark;
    high = 8'(address * 3 + 1);
    mark = 8'(port * 49 + 23);
    return {8'(8'hC0 + port * 17), high, 8'(8'h5A ^ port), 8'(address), ~8'(address), mark};
  endfunction

  // Clocks
  logic sym_clk = 1'b0;
  logic apb_clk = 1'b0;
  realtime apb_phase;
  bit apb_realign = 1'b0;

  always #(SYM_PERIOD / 2) sym_clk = ~sym_clk;

  initial begin
    apb_phase = phase_of(0);
  end

  always begin
    @(posedge sym_clk);
    #(apb_phase);
    apb_realign = 1'b0;
    while (!apb_realign) begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  realtime last_sym_edge = 0.0;
  realtime last_apb_edge = 0.0;

  always @(posedge sym_clk) begin
    last_sym_edge = $realtime;
  end

  always @(posedge apb_clk) begin
    last_apb_edge = $realtime;
  end

  // Design
  logic sym_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [3:0] pcs_valid;
  logic [11:0] pcs_data [4];
  logic [127:0] adc_out;
  logic [8:0] scan_out;

  // The tiles and the MSE monitors take no part in the capture read path, so quiet stand-ins from tb/ replace them
  tcd_top dut (
    .sym_clk     (sym_clk),
    .apb_clk     (apb_clk),
    .sym_rst_n   (sym_rst_n),
    .apb_rst_n   (apb_rst_n),
    .eq0_valid   (1'b0),
    .eq0_data    (32'd0),
    .eq1_valid   (1'b0),
    .eq1_data    (32'd0),
    .eq2_valid   (1'b0),
    .eq2_data    (32'd0),
    .eq3_valid   (1'b0),
    .eq3_data    (32'd0),
    .pcs0_valid  (pcs_valid[0]),
    .pcs0_data   (pcs_data[0]),
    .pcs1_valid  (pcs_valid[1]),
    .pcs1_data   (pcs_data[1]),
    .pcs2_valid  (pcs_valid[2]),
    .pcs2_data   (pcs_data[2]),
    .pcs3_valid  (pcs_valid[3]),
    .pcs3_data   (pcs_data[3]),
    .adc_in      (128'd0),
    .adc_out     (adc_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Capture read handshake of each port, APB side
  wire [3:0] read_launch = {dut.g_port[3].u_capture.read, dut.g_port[2].u_capture.read,
                            dut.g_port[1].u_capture.read, dut.g_port[0].u_capture.read};
  wire [3:0] read_request = {dut.g_port[3].u_capture.read_req, dut.g_port[2].u_capture.read_req,
                             dut.g_port[1].u_capture.read_req, dut.g_port[0].u_capture.read_req};
  wire [3:0] ack_seen = {dut.g_port[3].u_capture.read_ack_level, dut.g_port[2].u_capture.read_ack_level,
                         dut.g_port[1].u_capture.read_ack_level, dut.g_port[0].u_capture.read_ack_level};

  wire [3:0] read_done = {dut.g_port[3].u_capture.read_done, dut.g_port[2].u_capture.read_done,
                          dut.g_port[1].u_capture.read_done, dut.g_port[0].u_capture.read_done};

  wire [3:0] ack_source = {dut.g_port[3].u_capture.read_ack, dut.g_port[2].u_capture.read_ack,
                           dut.g_port[1].u_capture.read_ack, dut.g_port[0].u_capture.read_ack};
  wire [3:0] request_seen = {dut.g_port[3].u_capture.read_level, dut.g_port[2].u_capture.read_level,
                             dut.g_port[1].u_capture.read_level, dut.g_port[0].u_capture.read_level};

  // Late samples on the wait's path
  function automatic int ack_late_count(input int port);
`ifdef LATE_SAMPLE
    case (port)
      0: return dut.g_port[0].u_capture.u_read_ack_sync.late_edges;
      1: return dut.g_port[1].u_capture.u_read_ack_sync.late_edges;
      2: return dut.g_port[2].u_capture.u_read_ack_sync.late_edges;
      default: return dut.g_port[3].u_capture.u_read_ack_sync.late_edges;
    endcase
`else
    return 0;
`endif
  endfunction

  function automatic int request_late_count(input int port);
`ifdef LATE_SAMPLE
    case (port)
      0: return dut.g_port[0].u_capture.u_read_request.u_sync.late_edges;
      1: return dut.g_port[1].u_capture.u_read_request.u_sync.late_edges;
      2: return dut.g_port[2].u_capture.u_read_request.u_sync.late_edges;
      default: return dut.g_port[3].u_capture.u_read_request.u_sync.late_edges;
    endcase
`else
    return 0;
`endif
  endfunction

  function automatic int late_release_count();
`ifdef LATE_RESET
    return dut.u_apb_reset.late_edges;
`else
    return 0;
`endif
  endfunction

  // Run state
  int run_index = -1;
  int run_port;
  realtime run_phase;
  realtime run_start;
  realtime run_width;

  bit run_check_failed [CHECKS];
  int check_failures [CHECKS];
  int check_printed [CHECKS];
  int run_failures;
  int failed_runs = 0;
  bit monitors_armed = 1'b0;

  task automatic fail(input int check, input string detail);
    if (!run_check_failed[check]) begin
      run_check_failed[check] = 1'b1;
      check_failures[check]++;
      run_failures++;
      if (check_printed[check] < PRINT_LIMIT) begin
        check_printed[check]++;
        $display("FAIL check=%s run=%0d port=%0d phase=%0.2f start=%0.2f width=%0.2f time=%0.2f %s",
                 check_name(check), run_index, run_port, run_phase, run_start, run_width, $realtime, detail);
      end
    end
  endtask

  // APB master
  // Inputs change 1 ns after an apb_clk edge. A transfer completes at the edge that finds PREADY high in
  // its access phase, read before that edge's own updates, since a reset can lower PREADY between edges.
  event access_edge;
  bit access_open = 1'b0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          input bit timed, output logic [31:0] rdata, output logic error, output int waits);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    if (timed) begin
      access_open = 1'b1;
      ->access_edge;
    end
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    access_open = 1'b0;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic plain_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int waits;
    transfer(1'b1, address, data, 1'b0, rdata, error, waits);
    if (error !== 1'b0 || waits != 0) begin
      fail(CHECK_PLAIN, $sformatf("write 0x%03h: PSLVERR %b after %0d waits", address, error, waits));
    end
  endtask

  task automatic plain_read(input logic [11:0] address, input logic [31:0] expected, input int check,
                            input string what);
    logic [31:0] rdata;
    logic error;
    int waits;
    transfer(1'b0, address, 32'd0, 1'b0, rdata, error, waits);
    if (error !== 1'b0) begin
      fail(CHECK_ERROR, $sformatf("%s: PSLVERR %b", what, error));
    end else if (rdata !== expected) begin
      fail(check, $sformatf("%s: PRDATA %h, expected %h", what, rdata, expected));
    end
    if (waits > PLAIN_WAIT_LIMIT) begin
      fail(CHECK_PLAIN, $sformatf("%s: %0d waits, the limit is %0d", what, waits, PLAIN_WAIT_LIMIT));
    end
  endtask

  // Reset injection, timed from the edge that begins the held access phase
  bit inject = 1'b0;
  bit injected;
  bit reset_fell;
  bit reset_rose;
  bit access_done;
  bit held;

  task automatic check_clear_of_edges(input string what);
    realtime sym_distance;
    realtime apb_distance;
    sym_distance = $realtime - last_sym_edge;
    apb_distance = $realtime - last_apb_edge;
    if (sym_distance < EDGE_MARGIN || SYM_PERIOD - sym_distance < EDGE_MARGIN || apb_distance < EDGE_MARGIN
        || APB_PERIOD - apb_distance < EDGE_MARGIN) begin
      fail(CHECK_SETUP, $sformatf("apb_rst_n %s within %0.2f ns of a clock edge", what, EDGE_MARGIN));
    end
  endtask

  always @(access_edge) begin
    if (inject) begin
      #(run_start);
      held = access_open;
      if (!held) begin
        fail(CHECK_SETUP, "access completed before the reset");
      end else begin
        check_clear_of_edges("falls");
        apb_rst_n = 1'b0;
        reset_fell = 1'b1;
        #(run_width);
        check_clear_of_edges("rises");
        apb_rst_n = 1'b1;
        reset_rose = 1'b1;
      end
      injected = 1'b1;
    end
  end

  always @(negedge apb_rst_n) begin
    #0.01;
    if (inject && apb_pready !== 1'b0) begin
      fail(CHECK_RESET, "PREADY high just after apb_rst_n fell");
    end
  end

  // Held access monitor
  // Every count is taken at an apb_clk edge from the values before that edge. Edge 1 is the first edge after
  // apb_rst_n rises, and the release edge is the one whose update lifts the APB logic's reset.
  int edges_after_rise;
  int release_edge;
  int waits_after_release;
  int complete_edge;
  bit launched_after_release;
  bit ack_hold;

  always @(posedge apb_clk) begin
    if (inject && reset_fell && !access_done) begin
      if (reset_rose) begin
        edges_after_rise++;
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        access_done = 1'b1;
        complete_edge = edges_after_rise;
        if (release_edge < 0) begin
          fail(CHECK_RESET, "access completed while the APB logic was in reset");
        end
      end else if (release_edge >= 0) begin
        waits_after_release++;
      end
      if (release_edge < 0 && apb_pready !== 1'b0) begin
        fail(CHECK_RESET, "PREADY high while the APB logic was in reset");
      end
      if (release_edge >= 0 && !launched_after_release) begin
        if (read_launch[run_port]) begin
          launched_after_release = 1'b1;
        end else if (ack_seen[run_port]) begin
          ack_hold = 1'b1;
        end
      end
    end
  end

  always @(posedge dut.apb_reset_n) begin
    if (inject && reset_rose && release_edge < 0) begin
      release_edge = edges_after_rise;
    end
  end

  // Launch order
  // A port's next read starts only once its previous request and the synchronised acknowledge are both low.
  // A start over a high acknowledge could be answered by it. While the APB logic is in reset the launch
  // registers ignore the launch, which may then be high.
  always @(posedge apb_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (monitors_armed && dut.apb_reset_n === 1'b1 && read_launch[port] === 1'b1
          && (read_request[port] !== 1'b0 || ack_seen[port] !== 1'b0)) begin
        fail(CHECK_EARLY, $sformatf("port %0d read launched with request %b and acknowledge seen %b", port,
                                    read_request[port], ack_seen[port]));
      end
    end
  end

  // Answer order
  // An answer must come from an acknowledge that the sym_clk side raised after the request being answered
  // rose. One left over from an abandoned request could otherwise close a new access, with whatever word the
  // SRAM register holds at that moment.
  for (genvar p = 0; p < PORTS; p++) begin : g_answer
    realtime request_rise = 0.0;
    realtime ack_rise = 0.0;

    always @(posedge read_request[p]) begin
      request_rise = $realtime;
    end

    always @(posedge ack_source[p]) begin
      ack_rise = $realtime;
    end

    always @(posedge apb_clk) begin
      if (monitors_armed && dut.apb_reset_n === 1'b1 && read_done[p] === 1'b1 && ack_rise < request_rise) begin
        fail(CHECK_STALE, $sformatf("port %0d answered by an acknowledge from %0.2f, the request rose at %0.2f", p,
                                    ack_rise, request_rise));
      end
    end
  end

  // Synchroniser crossings of the read handshake
  // A two-flop synchroniser shows after edge n the level that its input had before edge n-1, or before edge
  // n-2 where the late-sample cell took edge n-1 late. Everything is read before an edge, so the output seen
  // at edge n is the one after edge n-1, and the late counts include edge n-1.
  for (genvar p = 0; p < PORTS; p++) begin : g_crossing
    logic ack_history [3];
    int ack_late_history [2];
    logic request_history [3];
    int request_late_history [2];
    logic seen_previous;
    int seen_edges;

    always @(posedge apb_clk) begin
      logic expected;
      expected = ack_late_history[0] != ack_late_history[1] ? ack_history[2] : ack_history[1];
      if (monitors_armed && ack_seen[p] !== expected) begin
        fail(CHECK_CROSSING, $sformatf("port %0d acknowledge seen as %b in apb_clk, %b two edges before", p,
                                       ack_seen[p], ack_history[1]));
      end
      ack_history[2] = ack_history[1];
      ack_history[1] = ack_history[0];
      ack_history[0] = ack_source[p];
      ack_late_history[1] = ack_late_history[0];
      ack_late_history[0] = ack_late_count(p);
    end

    always @(posedge sym_clk) begin
      logic expected;
      expected = request_late_history[0] != request_late_history[1] ? request_history[2] : request_history[1];
      if (monitors_armed && request_seen[p] !== expected) begin
        fail(CHECK_CROSSING, $sformatf("port %0d request seen as %b in sym_clk, %b two edges before", p,
                                       request_seen[p], request_history[1]));
      end
      request_history[2] = request_history[1];
      request_history[1] = request_history[0];
      request_history[0] = read_request[p];
      request_late_history[1] = request_late_history[0];
      request_late_history[0] = request_late_count(p);

      // Answer on the sym_clk side
      if (request_seen[p] === 1'b1 && seen_previous !== 1'b1) begin
        seen_edges = 0;
      end else if (request_seen[p] === 1'b1) begin
        seen_edges++;
      end
      if (monitors_armed && request_seen[p] === 1'b1 && ack_source[p] === 1'b1 && seen_edges < ANSWER_EDGES) begin
        fail(CHECK_ANSWER, $sformatf("port %0d acknowledge high %0d sym_clk edges after the request was seen", p,
                                     seen_edges));
      end
      if (monitors_armed && request_seen[p] === 1'b1 && seen_edges == ANSWER_EDGES && ack_source[p] !== 1'b1) begin
        fail(CHECK_ANSWER, $sformatf("port %0d acknowledge still low %0d sym_clk edges after the request was seen",
                                     p, seen_edges));
      end
      seen_previous = request_seen[p];
    end
  end

  // Distribution of the held accesses
  int distribution [TIMEOUT_CYCLES + 2][TIMEOUT_CYCLES + 8];
  int worst_waits = 0;
  int worst_edge = 0;
  int held_runs = 0;
  int ack_hold_runs = 0;
  int late_sync_runs = 0;
  int late_release_runs = 0;

  // One run
  task automatic run_case(input int run, input int port, input realtime phase, input realtime start,
                          input realtime width);
    logic [7:0] address;
    logic [47:0] abandoned_word;
    logic [47:0] reset_word;
    logic [31:0] rdata;
    logic error;
    int waits;
    int late_sync;
    int late_release;
    int late_release_before;
    int expected_release;
    int waits_shown;
    int edge_shown;

    run_index = run;
    run_port = port;
    run_phase = phase;
    run_start = start;
    run_width = width;
    run_failures = 0;
    for (int check = 0; check < CHECKS; check++) begin
      run_check_failed[check] = 1'b0;
    end

    address = 8'(1 + (run * 97) % 255);
    abandoned_word = word_of(port, address);
    reset_word = word_of(port, 0);
    plain_write(port_reg(port, CAP_ADDR), 32'(address));

    // Held read
    injected = 1'b0;
    reset_fell = 1'b0;
    reset_rose = 1'b0;
    access_done = 1'b0;
    held = 1'b0;
    edges_after_rise = 0;
    release_edge = -1;
    waits_after_release = 0;
    complete_edge = -1;
    launched_after_release = 1'b0;
    ack_hold = 1'b0;
    late_sync = ack_late_count(port) + request_late_count(port);
    late_release_before = late_release_count();
    inject = 1'b1;
    transfer(1'b0, port_reg(port, CAP_DATA_LO), 32'd0, 1'b1, rdata, error, waits);
    wait (injected);
    inject = 1'b0;
    late_sync = ack_late_count(port) + request_late_count(port) - late_sync;
    late_release = late_release_count() - late_release_before;

    if (held) begin
      held_runs++;
    end
    if (!access_done) begin
      complete_edge = edges_after_rise + 1;
      fail(CHECK_WAIT, $sformatf("no completion within %0d cycles", TIMEOUT_CYCLES));
    end

    // Bound
    expected_release = RELEASE_EDGE + late_release;
    if (release_edge != expected_release) begin
      fail(CHECK_RELEASE, $sformatf("APB logic left reset at edge %0d after apb_rst_n rose, expected %0d",
                                    release_edge, expected_release));
    end
    if (waits_after_release > WAIT_LIMIT) begin
      fail(CHECK_WAIT, $sformatf("%0d waiting cycles after the release edge, the limit is %0d",
                                 waits_after_release, WAIT_LIMIT));
    end
    if (complete_edge > EDGE_LIMIT) begin
      fail(CHECK_EDGE, $sformatf("completed at edge %0d after apb_rst_n rose, the limit is %0d", complete_edge,
                                 EDGE_LIMIT));
    end

    // Answer against the reset values
    if (access_done) begin
      if (error !== 1'b0) begin
        fail(CHECK_ERROR, $sformatf("held read ended with PSLVERR %b", error));
      end else if (rdata !== reset_word[31:0]) begin
        fail(CHECK_DATA, $sformatf("held read returned %h, expected word 0 %h (word %0d is %h)", rdata,
                                   reset_word[31:0], address, abandoned_word[31:0]));
      end
    end
    plain_read(port_reg(port, CAP_DATA_HI), 32'(reset_word[47:32]), CHECK_DATA,
               "CAP_DATA_HI after the held read");
    plain_read(port_reg(port, CAP_ADDR), 32'd0, CHECK_RESET, "CAP_ADDR after the held read");

    waits_shown = waits_after_release > TIMEOUT_CYCLES ? TIMEOUT_CYCLES + 1 : waits_after_release;
    edge_shown = complete_edge > TIMEOUT_CYCLES + 7 ? TIMEOUT_CYCLES + 7 : complete_edge;
    if (held) begin
      distribution[waits_shown][edge_shown]++;
    end
    if (waits_shown > worst_waits) begin
      worst_waits = waits_shown;
    end
    if (edge_shown > worst_edge) begin
      worst_edge = edge_shown;
    end
    if (ack_hold) begin
      ack_hold_runs++;
    end
    if (late_sync > 0) begin
      late_sync_runs++;
    end
    if (late_release > 0) begin
      late_release_runs++;
    end
    if (run_failures > 0) begin
      failed_runs++;
    end
    $display({"RUN run=%0d port=%0d phase=%0.2f start=%0.2f width=%0.2f release=%0d waits=%0d edge=%0d",
              " prdata=%h pslverr=%b held=%0d ack_hold=%0d late_sync=%0d late_release=%0d failures=%0d"},
             run, port, phase, start, width, release_edge, waits_shown, edge_shown, rdata, error, held,
             ack_hold, late_sync, late_release, run_failures);
  endtask

  // New apb_clk phase
  task automatic align(input realtime phase);
    logic [47:0] word;
    run_index = -1;
    run_phase = phase;
    run_start = 0.0;
    run_width = 0.0;
    for (int check = 0; check < CHECKS; check++) begin
      run_check_failed[check] = 1'b0;
    end
    apb_rst_n = 1'b0;
    if (phase != apb_phase) begin
      apb_phase = phase;
      apb_realign = 1'b1;
      wait (!apb_realign);
    end
    repeat (3) @(posedge apb_clk);
    #13.3;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    if (dut.apb_reset_n !== 1'b1) begin
      fail(CHECK_SETUP, "APB logic still in reset after realignment");
    end

    for (int port = 0; port < PORTS; port++) begin
      run_port = port;
      word = word_of(port, 255 - port);
      plain_write(port_reg(port, CAP_ADDR), 32'(255 - port));
      plain_read(port_reg(port, CAP_DATA_LO), word[31:0], CHECK_PLAIN, $sformatf("port %0d word %0d", port,
                                                                                 255 - port));
      plain_read(port_reg(port, CAP_DATA_HI), 32'(word[47:32]), CHECK_PLAIN,
                 $sformatf("port %0d word %0d, high half", port, 255 - port));
    end
  endtask

  // Sweep
  initial begin
    int phase_count;
    int start_count;
    int width_count;
    int port_count;
    int runs;
    int failures;

    phase_count = PHASES;
    start_count = STARTS;
    width_count = WIDTHS;
    port_count = PORTS;
    void'($value$plusargs("phases=%d", phase_count));
    void'($value$plusargs("starts=%d", start_count));
    void'($value$plusargs("widths=%d", width_count));
    void'($value$plusargs("ports=%d", port_count));
    for (int check = 0; check < CHECKS; check++) begin
      check_failures[check] = 0;
      check_printed[check] = 0;
      run_check_failed[check] = 1'b0;
    end
    $display("BOUND waits=%0d edge=%0d", WAIT_LIMIT, EDGE_LIMIT);

    // Power-on reset and SRAM preload
    #101.7;
    sym_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    if (dut.sym_down !== 1'b0 || dut.apb_reset_n !== 1'b1) begin
      fail(CHECK_SETUP, "resets not released");
    end
    for (int address = 0; address < 256; address++) begin
      dut.u_ram0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = word_of(0, address);
      dut.u_ram1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = word_of(1, address);
      dut.u_ram2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = word_of(2, address);
      dut.u_ram3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = word_of(3, address);
    end
    monitors_armed = 1'b1;

    runs = 0;
    for (int phase = 0; phase < phase_count; phase++) begin
      align(phase_of(phase));
      for (int start = 0; start < start_count; start++) begin
        for (int width = 0; width < width_count; width++) begin
          for (int port = 0; port < port_count; port++) begin
            run_case(runs, port, phase_of(phase), start_of(start), width_of(width));
            runs++;
          end
        end
      end
    end

    for (int waits = 0; waits < TIMEOUT_CYCLES + 2; waits++) begin
      for (int edge_index = 0; edge_index < TIMEOUT_CYCLES + 8; edge_index++) begin
        if (distribution[waits][edge_index] > 0) begin
          $display("DIST waits=%0d edge=%0d runs=%0d", waits, edge_index, distribution[waits][edge_index]);
        end
      end
    end
    failures = 0;
    for (int check = 0; check < CHECKS; check++) begin
      failures += check_failures[check];
      $display("CHECK name=%s failures=%0d", check_name(check), check_failures[check]);
    end
    $display({"RESULT runs=%0d failed_runs=%0d failures=%0d held=%0d worst_waits=%0d worst_edge=%0d",
              " ack_hold=%0d late_sync=%0d late_release=%0d"},
             runs, failed_runs, failures, held_runs, worst_waits, worst_edge, ack_hold_runs, late_sync_runs,
             late_release_runs);
    $finish;
  end

  // A bench that hangs prints no RESULT line
  initial begin
    #20_000_000;
    $display("TIMEOUT time=%0.2f", $realtime);
    $finish;
  end

endmodule
