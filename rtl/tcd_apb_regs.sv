// APB3 slave of the decoder array. It holds the global registers, the
// shadow configuration of every port and the APB copies of the MSE results,
// and turns command writes into commit and capture requests. A plain access
// completes in its first access cycle with PREADY high. A capture start or
// a capture read waits for the sym_clk side and ends with its verdict, or
// with PSLVERR as soon as the sym_clk reset state is seen.
module tcd_apb_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,
  input  logic                  sym_down,

  output logic [3:0]            shadow_enable,
  output logic [3:0][11:0]      shadow_delay,
  output logic [3:0][3:0]       shadow_mse_shift,
  output logic [3:0][127:0]     shadow_taps,
  output logic [3:0]            commit,
  input  logic [3:0]            commit_pending,
  input  logic [3:0]            commit_failed,

  output logic [3:0]            capture_start,
  output logic [3:0]            capture_read,
  output logic [3:0][7:0]       capture_address,
  input  logic [3:0]            capture_idle,
  input  logic [3:0]            capture_done,
  input  logic [3:0]            capture_error,
  input  logic [3:0][47:0]      capture_word,
  input  logic [3:0]            capture_busy,
  input  logic [3:0]            capture_finished,

  input  logic [3:0]            mse_req,
  input  logic [3:0][3:0][29:0] mse_result,
  output logic [3:0]            mse_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4401;

  // Word index within a port's block
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] TAPS_A = 4'd1;
  localparam logic [3:0] TAPS_B = 4'd2;
  localparam logic [3:0] TAPS_C = 4'd3;
  localparam logic [3:0] TAPS_D = 4'd4;
  localparam logic [3:0] COMMIT = 4'd5;
  localparam logic [3:0] CAPTURE = 4'd6;
  localparam logic [3:0] CAP_ADDR = 4'd7;
  localparam logic [3:0] CAP_DATA_LO = 4'd8;
  localparam logic [3:0] CAP_DATA_HI = 4'd9;
  localparam logic [3:0] MSE_STATUS = 4'd10;
  localparam logic [3:0] RESERVED = 4'd11;
  localparam logic [3:0] MSE_A = 4'd12;
  localparam logic [3:0] MSE_B = 4'd13;
  localparam logic [3:0] MSE_C = 4'd14;
  localparam logic [3:0] MSE_D = 4'd15;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    WAIT_BUSY,
    WAIT_DONE
  } wait_state_t;

  logic                  access;
  logic                  aligned;
  logic                  global_space;
  logic                  port_space;
  logic [3:0]            port_number;
  logic [1:0]            port;
  logic [3:0]            index;
  logic                  mapped;
  logic                  read_only;
  logic                  shadow;
  logic                  command;
  logic                  waits;
  logic                  waiting;
  logic                  plain_error;
  logic                  plain_write;
  logic                  launch;
  logic                  answer;
  logic [31:0]           global_data;
  logic [31:0]           port_data;
  logic [31:0]           port_data_q;
  wait_state_t           wait_state;
  logic                  wait_error;
  logic [31:0]           wait_data;
  logic [3:0][15:0]      data_high;
  logic [3:0]            mse_ready;
  logic [3:0][3:0][29:0] mse_copy;
  logic [3:0]            mse_level;
  logic [3:0]            mse_rise;
  logic [31:0]           port_view [4];
  logic [47:0]           port_word;

  // Address decode
  assign access = psel & penable;
  assign aligned = (paddr[1:0] == 2'b00);
  assign global_space = (paddr[11:3] == 9'd0);
  assign port_number = paddr[11:8];
  assign port_space = (port_number >= 4'd1) && (port_number <= 4'd4) && (paddr[7:6] == 2'b00);
  assign port = 2'(port_number - 4'd1);
  assign index = paddr[5:2];

  always_comb begin
    mapped = global_space;
    read_only = global_space;
    shadow = 1'b0;
    if (port_space) begin
      mapped = (index != RESERVED);
      read_only = (index == CAP_DATA_LO) || (index == CAP_DATA_HI) || (index >= MSE_A);
      shadow = (index <= TAPS_D);
    end
  end

  assign command = port_space & (index == COMMIT) & pwdata[0];
  assign waits = aligned & port_space & (pwrite ? (index == CAPTURE) & pwdata[0] : (index == CAP_DATA_LO));

  assign plain_error = ~aligned
                     | ~mapped
                     | (pwrite & read_only)
                     | (pwrite & shadow & commit_pending[port])
                     | (pwrite & command & (commit_pending[port] | sym_down));

  // Read data. Each port's word is selected from its own registers first and
  // only then by port, so that 32 wires per port, not its whole register
  // set, reach the shared read register across the north band.
  assign global_data = paddr[2] ? {31'd0, sym_down} : ID_VALUE;

  for (genvar p = 0; p < 4; p++) begin : g_view
    always_comb begin
      case (index)
        CTRL: port_view[p] = {4'd0, shadow_mse_shift[p], 5'd0,
                              shadow_delay[p][11:9], 1'b0,
                              shadow_delay[p][8:6], 1'b0,
                              shadow_delay[p][5:3], 1'b0,
                              shadow_delay[p][2:0], 3'd0,
                              shadow_enable[p]};
        TAPS_A: port_view[p] = shadow_taps[p][31:0];
        TAPS_B: port_view[p] = shadow_taps[p][63:32];
        TAPS_C: port_view[p] = shadow_taps[p][95:64];
        TAPS_D: port_view[p] = shadow_taps[p][127:96];
        COMMIT: port_view[p] = {30'd0, commit_failed[p], commit_pending[p]};
        CAPTURE: port_view[p] = {30'd0, capture_finished[p], capture_busy[p]};
        CAP_ADDR: port_view[p] = {24'd0, capture_address[p]};
        CAP_DATA_HI: port_view[p] = {16'd0, data_high[p]};
        MSE_STATUS: port_view[p] = {31'd0, mse_ready[p]};
        MSE_A: port_view[p] = {2'd0, mse_copy[p][0]};
        MSE_B: port_view[p] = {2'd0, mse_copy[p][1]};
        MSE_C: port_view[p] = {2'd0, mse_copy[p][2]};
        MSE_D: port_view[p] = {2'd0, mse_copy[p][3]};
        default: port_view[p] = '0;
      endcase
    end
  end

  assign port_data = port_space ? port_view[port] : '0;

  // Port registers are read through a register loaded at every edge of the
  // setup phase and of a stalled access phase. The wide mux over the four
  // ports then has a whole apb_clk cycle, and only decode logic lies between
  // PADDR and PRDATA. The register has no reset, since a transfer held in
  // reset must read the reset values.
  always_ff @(posedge clk) begin
    if (psel && !(penable && pready)) begin
      port_data_q <= port_data;
    end
  end

  // Response. PREADY is low while the synchronised reset is, and otherwise
  // only in the access phase of a waiting access.
  assign waiting = access & waits & (wait_state != WAIT_DONE) & ~((wait_state == WAIT_IDLE) & sym_down);
  assign pready = rst_n & ~waiting;

  always_comb begin
    pslverr = 1'b0;
    prdata = '0;
    if (waits) begin
      if (wait_state == WAIT_DONE) begin
        pslverr = wait_error;
        if (!pwrite && !wait_error) begin
          prdata = wait_data;
        end
      end else begin
        pslverr = sym_down;
      end
    end else begin
      pslverr = plain_error;
      if (!pwrite && !plain_error) begin
        prdata = global_space ? global_data : port_data_q;
      end
    end
  end

  assign plain_write = access & pwrite & ~waits & ~plain_error;
  assign launch = access & waits & (wait_state == WAIT_IDLE) & ~sym_down & capture_idle[port];
  assign answer = (wait_state == WAIT_BUSY) & psel & ~sym_down & capture_done[port];

  for (genvar p = 0; p < 4; p++) begin : g_command
    assign commit[p] = plain_write & command & (port == 2'(p));
    assign capture_start[p] = launch & pwrite & (port == 2'(p));
    assign capture_read[p] = launch & ~pwrite & (port == 2'(p));
  end

  // Waiting accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_state <= WAIT_IDLE;
      wait_error <= 1'b0;
    end else begin
      case (wait_state)
        WAIT_IDLE: begin
          if (launch) begin
            wait_state <= WAIT_BUSY;
          end
        end
        WAIT_BUSY: begin
          if (!psel) begin
            wait_state <= WAIT_IDLE;
          end else if (sym_down) begin
            wait_state <= WAIT_DONE;
            wait_error <= 1'b1;
          end else if (answer) begin
            wait_state <= WAIT_DONE;
            wait_error <= capture_error[port];
          end
        end
        default: begin
          wait_state <= WAIT_IDLE;
        end
      endcase
    end
  end

  assign port_word = capture_word[port];

  always_ff @(posedge clk) begin
    if (answer) begin
      wait_data <= port_word[31:0];
    end
  end

  // Per-port registers
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic selected;

    assign selected = plain_write & port_space & (port == 2'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_enable[p] <= 1'b0;
        shadow_delay[p] <= '0;
        shadow_mse_shift[p] <= 4'd10;
        shadow_taps[p] <= '0;
        capture_address[p] <= '0;
        data_high[p] <= '0;
      end else begin
        if (selected) begin
          case (index)
            CTRL: begin
              shadow_enable[p] <= pwdata[0];
              shadow_delay[p] <= {pwdata[18:16], pwdata[14:12], pwdata[10:8], pwdata[6:4]};
              shadow_mse_shift[p] <= pwdata[27:24];
            end
            TAPS_A: shadow_taps[p][31:0] <= pwdata;
            TAPS_B: shadow_taps[p][63:32] <= pwdata;
            TAPS_C: shadow_taps[p][95:64] <= pwdata;
            TAPS_D: shadow_taps[p][127:96] <= pwdata;
            CAP_ADDR: capture_address[p] <= pwdata[7:0];
            default: ;
          endcase
        end
        if (answer && !pwrite && !capture_error[p] && port == 2'(p)) begin
          data_high[p] <= port_word[47:32];
        end
      end
    end

    // MSE results. A result that arrives with a clear keeps READY set, so
    // it is not lost.
    tcd_handshake_rx #(
      .SEEN_HIGH (1'b0)
    ) u_mse_request (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (mse_req[p]),
      .level (mse_level[p]),
      .rise  (mse_rise[p])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mse_ready[p] <= 1'b0;
        mse_copy[p] <= '0;
        mse_ack[p] <= 1'b0;
      end else begin
        if (mse_rise[p]) begin
          mse_copy[p] <= mse_result[p];
          mse_ready[p] <= 1'b1;
        end else if (selected && index == MSE_STATUS && pwdata[0]) begin
          mse_ready[p] <= 1'b0;
        end
        mse_ack[p] <= mse_level[p] & (mse_ack[p] | mse_rise[p]);
      end
    end
  end

endmodule
