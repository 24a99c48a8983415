// Copy of tcd_capture.sv from before its SRAM pin registers lost their asynchronous reset, a bad input for tests/test_capture_reset.py
// Capture control of one port. A capture writes the tile's echo and
// decision outputs of 256 consecutive cycles into the port's SRAM, and a
// capture read fetches one word back for the APB side. Start and read each
// have a four-phase handshake from apb_clk. The sym_clk side refuses either
// while a capture runs, and answers with a refusal bit and, for a read, the
// word, both in holding registers.
module tcd_capture (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        sym_down,
  input  logic        start,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic        idle,
  output logic        done,
  output logic        error,
  output logic [47:0] read_word,
  output logic        status_busy,
  output logic        status_done,

  input  logic        sym_clk,
  input  logic        sym_rst_n,
  input  logic        echo_valid,
  input  logic [31:0] echo_data,
  input  logic        out_valid,
  input  logic [11:0] out_data,
  output logic        ram_write,
  output logic        ram_read,
  output logic [7:0]  ram_address,
  output logic [47:0] ram_wdata,
  input  logic [47:0] ram_rdata
);

  logic [7:0] hold_address;
  logic       start_launch;
  logic       start_req;
  logic       start_ack;
  logic       start_ack_level;
  logic       start_level;
  logic       start_rise;
  logic       start_step;
  logic       start_error;
  logic       read_launch;
  logic       read_req;
  logic       read_ack;
  logic       read_ack_level;
  logic       read_level;
  logic       read_rise;
  logic [2:0] read_step;
  logic       read_error;
  logic       start_done;
  logic       read_done;
  logic       sampling;
  logic       finished;
  logic       busy;
  logic       accept_start;
  logic       accept_read;

  // Holding register of the read address
  always_ff @(posedge apb_clk) begin
    if (read) begin
      hold_address <= read_address;
    end
  end

  // Requests
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_launch <= 1'b0;
      start_req <= 1'b0;
      read_launch <= 1'b0;
      read_req <= 1'b0;
    end else if (sym_down) begin
      start_launch <= 1'b0;
      start_req <= 1'b0;
      read_launch <= 1'b0;
      read_req <= 1'b0;
    end else begin
      start_launch <= start;
      read_launch <= read;
      if (start_launch) begin
        start_req <= 1'b1;
      end else if (start_ack_level) begin
        start_req <= 1'b0;
      end
      if (read_launch) begin
        read_req <= 1'b1;
      end else if (read_ack_level) begin
        read_req <= 1'b0;
      end
    end
  end

  tcd_sync_cell u_start_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (start_ack_level)
  );

  tcd_sync_cell u_read_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (read_ack),
    .q     (read_ack_level)
  );

  assign idle = ~start_launch & ~start_req & ~start_ack_level & ~read_launch & ~read_req & ~read_ack_level;
  assign start_done = start_req & start_ack_level;
  assign read_done = read_req & read_ack_level;
  assign done = start_done | read_done;
  assign error = start_done ? start_error : read_error;
  assign read_word = ram_rdata;

  // Status levels into apb_clk
  tcd_sync_cell u_busy_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (busy),
    .q     (status_busy)
  );

  tcd_sync_cell u_done_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (finished),
    .q     (status_done)
  );

  // Request edges
  tcd_handshake_rx #(
    .SEEN_HIGH (1'b1)
  ) u_start_request (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .req   (start_req),
    .level (start_level),
    .rise  (start_rise)
  );

  tcd_handshake_rx #(
    .SEEN_HIGH (1'b1)
  ) u_read_request (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .req   (read_req),
    .level (read_level),
    .rise  (read_rise)
  );

  assign accept_start = start_rise & ~busy;
  assign accept_read = read_rise & ~busy & ~start_rise;

  // Refusal bits
  always_ff @(posedge sym_clk) begin
    if (start_rise) begin
      start_error <= busy;
    end
    if (read_rise) begin
      read_error <= busy | start_rise;
    end
  end

  // Each acknowledge rises one cycle after its refusal bit is loaded. For a
  // read that is three cycles after the edge, when the word has passed the
  // SRAM and its output register.
  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      start_step <= 1'b0;
      start_ack <= 1'b0;
      read_step <= '0;
      read_ack <= 1'b0;
    end else begin
      start_step <= start_rise;
      start_ack <= start_level & (start_ack | start_step);
      read_step <= {read_step[1:0], read_rise};
      read_ack <= read_level & (read_ack | read_step[2]);
    end
  end

  // Capture and read sequencing. In capture cycle i the sample register
  // takes the tile outputs while the SRAM writes word i-1.
  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sampling <= 1'b0;
      finished <= 1'b0;
      busy <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_write <= sampling;
      ram_read <= accept_read;
      if (accept_start) begin
        sampling <= 1'b1;
      end else if (ram_write && ram_address == 8'd254) begin
        sampling <= 1'b0;
      end
      if (accept_start) begin
        finished <= 1'b0;
      end else if (ram_write && !sampling) begin
        finished <= 1'b1;
      end

      // BUSY equals sampling | ram_write in every cycle. It is a register of
      // its own so that its synchroniser is fed by exactly one flop.
      if (accept_start) begin
        busy <= 1'b1;
      end else if (ram_write && !sampling) begin
        busy <= 1'b0;
      end

      if (accept_start) begin
        ram_address <= '0;
      end else if (accept_read) begin
        ram_address <= hold_address;
      end else if (ram_write) begin
        ram_address <= ram_address + 8'd1;
      end
    end
  end

  always_ff @(posedge sym_clk) begin
    if (sampling) begin
      ram_wdata <= {2'b00, out_valid, echo_valid, out_data, echo_data};
    end
  end

endmodule
