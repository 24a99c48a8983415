// Slicer-error monitor of one port's four pairs. Each accepted word is
// equalized by a decision-feedback canceller with the live taps of the
// cycle in which it is accepted, sliced to the nearest PAM5 level, and the
// squared error is summed over windows of 2^MSE_SHIFT words. The ISI of
// the three older decisions is subtracted before the decision loop, so the
// loop itself holds one add and the slicer. A finished window is handed to
// the APB side by a four-phase handshake, or dropped if the previous one is
// still being handed over.
module tcd_mse (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable_q,
  input  logic             word_valid,
  input  logic [31:0]      word,
  input  logic [127:0]     taps,
  input  logic [3:0]       mse_shift,
  input  logic             ack,
  output logic             req,
  output logic [3:0][29:0] result
);

  // Operand that, with a carry of one for a positive symbol, subtracts
  // tap * symbol, so the products need no negating adders
  function automatic logic [9:0] negated_product(input logic [7:0] tap, input logic [2:0] symbol);
    logic [9:0] product;
    product = symbol[0] ? {{2{tap[7]}}, tap} : {tap[7], tap, 1'b0};
    if (symbol == 3'b000) begin
      negated_product = '0;
    end else if (symbol[2]) begin
      negated_product = product;
    end else begin
      negated_product = ~product;
    end
  endfunction

  function automatic logic positive(input logic [2:0] symbol);
    positive = ~symbol[2] & (symbol != 3'b000);
  endfunction

  // Decision from floor((x + 16) / 32), clamped to -2..+2
  function automatic logic [2:0] slice(input logic [6:0] quotient);
    if (!quotient[6] && quotient[5:1] != 5'b00000) begin
      slice = 3'b010;
    end else if (quotient[6] && quotient[5:1] != 5'b11111) begin
      slice = 3'b110;
    end else begin
      slice = quotient[2:0];
    end
  endfunction

  // Square of a magnitude of at most 128, from the upper half of the
  // partial-product array; 128 itself is the one value with bit 7 set.
  function automatic logic [14:0] square(input logic [7:0] magnitude);
    logic [13:0] sum;
    sum = '0;
    for (int i = 0; i < 7; i++) begin
      sum = sum + (14'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 7; j++) begin
        sum = sum + (14'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    square = magnitude[7] ? 15'd16384 : {1'b0, sum};
  endfunction

  logic        restart;
  logic        restart_next;
  logic [14:0] count;
  logic [15:0] count_base;
  logic [15:0] count_next;
  logic        window_start;
  logic        window_end;
  logic        valid1;
  logic        first1;
  logic        start1;
  logic        end1;
  logic        valid2;
  logic        start2;
  logic        end2;
  logic        valid3;
  logic        start3;
  logic        end3;
  logic        valid4;
  logic        start4;
  logic        end4;
  logic        start_q;
  logic        take;
  logic        take_q;
  logic        raise_q;
  logic        idle;
  logic        ack_level;

  // Window count at acceptance
  assign count_base = restart ? 16'd0 : {1'b0, count};
  assign count_next = count_base + 16'd1;
  assign window_start = (count_base == 16'd0);
  assign window_end = (count_next >> mse_shift) != 16'd0;

  assign restart_next = ~enable_q | (restart & ~word_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
      count <= '0;
    end else begin
      restart <= restart_next;
      if (word_valid) begin
        count <= window_end ? 15'd0 : count_next[14:0];
      end
    end
  end

  // Stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      start1 <= 1'b0;
      end1 <= 1'b0;
      valid2 <= 1'b0;
      start2 <= 1'b0;
      end2 <= 1'b0;
      valid3 <= 1'b0;
      start3 <= 1'b0;
      end3 <= 1'b0;
      valid4 <= 1'b0;
      start4 <= 1'b0;
      end4 <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid1 <= word_valid;
      first1 <= word_valid & restart;
      start1 <= word_valid & window_start;
      end1 <= word_valid & window_end;
      valid2 <= valid1;
      start2 <= start1;
      end2 <= end1;
      valid3 <= valid2;
      start3 <= start2;
      end3 <= end2;
      valid4 <= valid3;
      start4 <= start3;
      end4 <= end3;
      start_q <= start4;
    end
  end

  // Hand-over of a finished window
  assign idle = ~req & ~ack_level & ~take_q & ~raise_q;
  assign take = end4 & idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      raise_q <= 1'b0;
      req <= 1'b0;
    end else begin
      take_q <= take;
      raise_q <= take_q;
      if (raise_q) begin
        req <= 1'b1;
      end else if (ack_level) begin
        req <= 1'b0;
      end
    end
  end

  tcd_sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_level)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [7:0]  sample;
    logic [7:0]  tap1;
    logic [7:0]  tap2;
    logic [7:0]  tap3;
    logic [7:0]  tap4;
    logic [2:0]  decision1;
    logic [2:0]  decision2;
    logic [2:0]  decision3;
    logic [2:0]  decision4;
    logic [2:0]  start_decision1;
    logic [2:0]  start_decision2;
    logic [2:0]  start_decision3;
    logic [2:0]  next1;
    logic [2:0]  next2;
    logic [2:0]  next3;
    logic [2:0]  next4;
    logic [2:0]  older2;
    logic [2:0]  older3;
    logic [2:0]  older4;
    logic [9:0]  term2;
    logic [9:0]  term3;
    logic [9:0]  term4;
    logic [10:0] partial;
    logic [10:0] partial_q;
    logic [7:0]  tap1_q;
    logic [9:0]  term1;
    logic [11:0] level;
    logic [11:0] level_q;
    logic [11:0] error_wide;
    logic [7:0]  error_negated;
    logic        error_high;
    logic        error_low;
    logic [7:0]  magnitude;
    logic [7:0]  magnitude_q;
    logic [14:0] square_q;
    logic [15:0] low;
    logic [13:0] high;
    logic        carry_q;
    logic [16:0] low_sum;
    logic [13:0] high_next;
    logic [15:0] result_low;
    logic [13:0] result_high;

    assign sample = word[8*pair +: 8];
    assign tap1 = taps[32*pair +: 8];
    assign tap2 = taps[32*pair + 8 +: 8];
    assign tap3 = taps[32*pair + 16 +: 8];
    assign tap4 = taps[32*pair + 24 +: 8];

    // Loop state as the loop starts its next word
    assign start_decision1 = first1 ? 3'b000 : decision1;
    assign start_decision2 = first1 ? 3'b000 : decision2;
    assign start_decision3 = first1 ? 3'b000 : decision3;

    // y - tap2 a(k-2) - tap3 a(k-3) - tap4 a(k-4) + 16
    assign term2 = negated_product(tap2, older2);
    assign term3 = negated_product(tap3, older3);
    assign term4 = negated_product(tap4, older4);
    assign partial = {{3{sample[7]}}, sample}
                   + {term2[9], term2}
                   + {term3[9], term3}
                   + {term4[9], term4}
                   + 11'(positive(older2))
                   + 11'(positive(older3))
                   + 11'(positive(older4))
                   + 11'd16;

    always_ff @(posedge clk) begin
      partial_q <= partial;
      tap1_q <= tap1;
    end

    // Decision loop: x + 16 = partial - tap1 a(k-1)
    assign term1 = negated_product(tap1_q, start_decision1);
    assign level = {partial_q[10], partial_q}
                 + {{2{term1[9]}}, term1}
                 + 12'(positive(start_decision1));

    always_comb begin
      if (valid1) begin
        next1 = slice(level[11:5]);
        next2 = start_decision1;
        next3 = start_decision2;
        next4 = start_decision3;
      end else begin
        next1 = decision1;
        next2 = decision2;
        next3 = decision3;
        next4 = decision4;
      end
    end

    always_ff @(posedge clk) begin
      decision1 <= next1;
      decision2 <= next2;
      decision3 <= next3;
      decision4 <= next4;
      level_q <= level;
    end

    // Older decisions for the word of the next cycle. A word accepted in
    // this cycle is decided by the loop in the next one, alongside that
    // word, so its history is taken one place earlier. Registering the
    // choice keeps it out of the subtraction path.
    always_ff @(posedge clk) begin
      if (word_valid) begin
        older2 <= restart ? 3'b000 : next1;
        older3 <= restart ? 3'b000 : next2;
        older4 <= restart ? 3'b000 : next3;
      end else begin
        older2 <= restart_next ? 3'b000 : next2;
        older3 <= restart_next ? 3'b000 : next3;
        older4 <= restart_next ? 3'b000 : next4;
      end
    end

    // Clamped error magnitude; decision1 still holds this word's decision
    assign error_wide = level_q - 12'd16 - {{4{decision1[2]}}, decision1, 5'b00000};
    assign error_negated = -error_wide[7:0];
    assign error_high = ~error_wide[11] & (error_wide[10:7] != 4'b0000);
    assign error_low = error_wide[11] & (error_wide[10:7] != 4'b1111);

    assign magnitude = error_high ? 8'd127
                     : error_low ? 8'd128
                     : error_wide[11] ? error_negated
                     : error_wide[7:0];

    always_ff @(posedge clk) begin
      magnitude_q <= magnitude;
      square_q <= square(magnitude_q);
    end

    // Split accumulator: the low half adds each square, and its carry
    // reaches the high half one cycle later. A window holds at most 2^15
    // squares of at most 2^14, so 30 bits are exact and the 32-bit result
    // can never saturate.
    assign low_sum = {1'b0, start4 ? 16'd0 : low} + {2'b00, square_q};
    assign high_next = (start_q ? 14'd0 : high) + {13'd0, carry_q};

    always_ff @(posedge clk) begin
      if (valid4) begin
        low <= low_sum[15:0];
      end
      carry_q <= valid4 & low_sum[16];
      high <= high_next;
    end

    // Holding register of the result
    always_ff @(posedge clk) begin
      if (take) begin
        result_low <= low_sum[15:0];
      end
      if (take_q) begin
        result_high <= high_next;
      end
    end

    assign result[pair] = {result_high, result_low};
  end

endmodule
