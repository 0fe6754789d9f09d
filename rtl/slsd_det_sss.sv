// S-SSS identity search

module slsd_det_sss
  import slsd_det_tables::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clock_test_enable,
  input  logic               active,
  input  logic               clear,
  input  logic               root,
  input  logic [1:0]         pass,
  input  logic               z_valid,
  input  logic               z_first,
  input  logic signed [3:0]  z_re,
  input  logic signed [3:0]  z_im,
  output logic               pass_done,
  output logic               metric_valid,
  output logic [16:0]        metric,
  output logic [8:0]         best_id,
  output logic signed [10:0] best_re,
  output logic signed [10:0] best_im
);

  localparam int SHIFTS = 112;
  localparam int CHAINS = 8;
  localparam int CHAIN_LENGTH = SHIFTS / CHAINS;
  localparam int ELEMENTS = 127;

  logic search_clk;

  slsd_clock_gate u_gate (
    .clk        (clk),
    .enable     (active || !rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (search_clk)
  );

  // sequence states for the current element
  logic [126:0] x0_state;
  logic [126:0] x1_state;
  logic [126:0] x0_now;
  logic [126:0] x1_now;
  logic [5:0]   m0;
  logic         first_negative;

  assign x0_now = z_first ? X0_SEQUENCE[126:0] : x0_state;
  assign x1_now = z_first ? X1_SEQUENCE[126:0] : x1_state;
  assign m0 = 6'(15 * pass) + (root ? 6'd5 : 6'd0);
  assign first_negative = x0_now[m0];

  always_ff @(posedge search_clk) begin
    if (z_valid) begin
      x0_state <= {x0_now[0], x0_now[126:1]};
      x1_state <= {x1_now[0], x1_now[126:1]};
    end
  end

  // element with the first sequence's sign, both polarities ready
  logic                 term_valid;
  logic                 term_first;
  logic signed [4:0]    term_re;
  logic signed [4:0]    term_im;
  logic signed [4:0]    term_neg_re;
  logic signed [4:0]    term_neg_im;
  logic [SHIFTS-1:0]    term_negative;
  logic [6:0]           element_count;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      element_count <= '0;
    end else begin
      term_valid <= z_valid;
      if (z_valid) begin
        element_count <= z_first ? 7'd1 : element_count + 7'd1;
      end
    end
    term_first <= z_first;
    term_re <= first_negative ? -5'(z_re) : 5'(z_re);
    term_im <= first_negative ? -5'(z_im) : 5'(z_im);
    term_neg_re <= first_negative ? 5'(z_re) : -5'(z_re);
    term_neg_im <= first_negative ? 5'(z_im) : -5'(z_im);
    term_negative <= x1_now[SHIFTS-1:0];
  end

  // energy of the elements, taken in the first pass
  logic [13:0] energy;

  always_ff @(posedge search_clk) begin
    if (clear) begin
      energy <= '0;
    end else if (z_valid && pass == 2'd0) begin
      energy <= energy + 14'(8'(z_re) * 8'(z_re)) + 14'(8'(z_im) * 8'(z_im));
    end
  end

  // drain after the last element
  logic       draining;
  logic [3:0] drain_count;
  logic       last_term;

  assign last_term = term_valid && element_count == 7'(ELEMENTS);

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (last_term) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (draining) begin
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'(CHAIN_LENGTH - 1)) begin
        draining <= 1'b0;
      end
    end
  end

  // accumulators, shifted out as eight chains
  logic signed [10:0] acc_re [SHIFTS];
  logic signed [10:0] acc_im [SHIFTS];

  always_ff @(posedge search_clk) begin
    for (int i = 0; i < SHIFTS; i++) begin
      if (draining) begin
        if (i % CHAIN_LENGTH != CHAIN_LENGTH - 1) begin
          acc_re[i] <= acc_re[i+1];
          acc_im[i] <= acc_im[i+1];
        end
      end else if (term_valid) begin
        acc_re[i] <= (term_first ? 11'sd0 : acc_re[i]) + 11'(term_negative[i] ? term_neg_re : term_re);
        acc_im[i] <= (term_first ? 11'sd0 : acc_im[i]) + 11'(term_negative[i] ? term_neg_im : term_im);
      end
    end
  end

  // squared magnitude of each chain head
  logic                     head_valid;
  logic [8:0]               head_id;
  logic signed [10:0]       head_re [CHAINS];
  logic signed [10:0]       head_im [CHAINS];
  logic                     square_valid;
  logic [8:0]               square_id;
  logic signed [10:0]       square_re [CHAINS];
  logic signed [10:0]       square_im [CHAINS];
  logic [20:0]              square [CHAINS];

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      head_valid <= draining;
      square_valid <= head_valid;
    end
    head_id <= 9'(SHIFTS * pass) + 9'(drain_count);
    square_id <= head_id;
    for (int c = 0; c < CHAINS; c++) begin
      head_re[c] <= acc_re[c * CHAIN_LENGTH];
      head_im[c] <= acc_im[c * CHAIN_LENGTH];
      square_re[c] <= head_re[c];
      square_im[c] <= head_im[c];
      square[c] <= 21'(22'(head_re[c]) * 22'(head_re[c]) + 22'(head_im[c]) * 22'(head_im[c]));
    end
  end

  // pick the larger square, the lower identity on a tie
  logic               pair_valid;
  logic [20:0]        pair_square [4];
  logic [8:0]         pair_id [4];
  logic signed [10:0] pair_re [4];
  logic signed [10:0] pair_im [4];

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= square_valid;
    end
    for (int p = 0; p < 4; p++) begin
      if (square[2*p] >= square[2*p+1]) begin
        pair_square[p] <= square[2*p];
        pair_id[p] <= square_id + 9'(CHAIN_LENGTH * 2 * p);
        pair_re[p] <= square_re[2*p];
        pair_im[p] <= square_im[2*p];
      end else begin
        pair_square[p] <= square[2*p+1];
        pair_id[p] <= square_id + 9'(CHAIN_LENGTH * (2 * p + 1));
        pair_re[p] <= square_re[2*p+1];
        pair_im[p] <= square_im[2*p+1];
      end
    end
  end

  logic               final_valid;
  logic [20:0]        final_square;
  logic [8:0]         final_id;
  logic signed [10:0] final_re;
  logic signed [10:0] final_im;

  always_ff @(posedge search_clk) begin
    logic [1:0] low_pick;
    logic [1:0] high_pick;
    logic [1:0] pick;
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= pair_valid;
    end
    low_pick = pair_square[0] >= pair_square[1] ? 2'd0 : 2'd1;
    high_pick = pair_square[2] >= pair_square[3] ? 2'd2 : 2'd3;
    pick = pair_square[low_pick] >= pair_square[high_pick] ? low_pick : high_pick;
    final_square <= pair_square[pick];
    final_id <= pair_id[pick];
    final_re <= pair_re[pick];
    final_im <= pair_im[pick];
  end

  // running best over the three passes
  logic        best_valid;
  logic [20:0] best_square;
  logic        better;

  assign better = !best_valid || final_square > best_square ||
                  (final_square == best_square && final_id < best_id);

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
      best_square <= '0;
      best_id <= '0;
      best_re <= '0;
      best_im <= '0;
    end else if (final_valid && better) begin
      best_valid <= 1'b1;
      best_square <= final_square;
      best_id <= final_id;
      best_re <= final_re;
      best_im <= final_im;
    end
  end

  // pass finished when the last drained value has been compared
  logic final_valid_q;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= final_valid;
    end
  end

  assign pass_done = final_valid_q && !final_valid;

  // normalized metric |C|^2 * 65,536 / (127 * energy), one quotient bit a cycle
  logic [20:0] divisor;
  logic [21:0] remainder;
  logic        next_bit;
  logic [4:0]  divide_count;
  logic        dividing;
  logic [22:0] trial;

  // |C|^2 never exceeds 127 times the energy, so the quotient has 17 bits
  assign trial = {remainder, next_bit} - {2'd0, divisor};

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      dividing <= 1'b0;
      metric_valid <= 1'b0;
      metric <= '0;
    end else if (pass_done && pass == 2'd2) begin
      divisor <= 21'(energy) * 21'd127;
      remainder <= 22'(best_square >> 1);
      next_bit <= best_square[0];
      divide_count <= '0;
      dividing <= energy != 14'd0;
      metric_valid <= energy == 14'd0;
      metric <= '0;
    end else if (dividing) begin
      remainder <= trial[22] ? {remainder[20:0], next_bit} : trial[21:0];
      metric <= {metric[15:0], !trial[22]};
      next_bit <= 1'b0;
      divide_count <= divide_count + 5'd1;
      if (divide_count == 5'd16) begin
        dividing <= 1'b0;
        metric_valid <= 1'b1;
      end
    end
  end

endmodule
