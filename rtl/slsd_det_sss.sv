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
  input  logic signed [16:0] z_re,
  input  logic signed [16:0] z_im,
  output logic               pass_done,
  output logic [31:0]        best_metric,
  output logic [8:0]         best_id,
  output logic signed [23:0] best_re,
  output logic signed [23:0] best_im
);

  localparam int SHIFTS = 112;
  localparam int CHAINS = 4;
  localparam int CHAIN_LENGTH = SHIFTS / CHAINS;
  localparam int ELEMENTS = 127;
  localparam int SQUARE_LATENCY = 3;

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
  logic [6:0]   m0;
  logic         first_negative;

  assign x0_now = z_first ? X0_SEQUENCE : x0_state;
  assign x1_now = z_first ? X1_SEQUENCE : x1_state;
  assign m0 = 7'(15 * pass) + (root ? 7'd5 : 7'd0);
  assign first_negative = x0_now[m0];

  always_ff @(posedge search_clk) begin
    if (z_valid) begin
      x0_state <= {x0_now[0], x0_now[126:1]};
      x1_state <= {x1_now[0], x1_now[126:1]};
    end
  end

  // signed element and the second sequence's signs
  logic                      term_valid;
  logic                      term_first;
  logic signed [16:0]        term_re;
  logic signed [16:0]        term_im;
  logic [SHIFTS-1:0]         term_negative;
  logic [6:0]                element_count;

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
    term_re <= first_negative ? -z_re : z_re;
    term_im <= first_negative ? -z_im : z_im;
    term_negative <= x1_now[SHIFTS-1:0];
  end

  // drain after the last element
  logic       draining;
  logic [4:0] drain_count;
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
      drain_count <= drain_count + 5'd1;
      if (drain_count == 5'(CHAIN_LENGTH - 1)) begin
        draining <= 1'b0;
      end
    end
  end

  // accumulators, shifted out as four chains
  logic signed [23:0] acc_re [SHIFTS];
  logic signed [23:0] acc_im [SHIFTS];

  always_ff @(posedge search_clk) begin
    for (int i = 0; i < SHIFTS; i++) begin
      if (draining) begin
        if (i % CHAIN_LENGTH != CHAIN_LENGTH - 1) begin
          acc_re[i] <= acc_re[i+1];
          acc_im[i] <= acc_im[i+1];
        end
      end else if (term_valid) begin
        acc_re[i] <= (term_first ? 24'sd0 : acc_re[i]) + (term_negative[i] ? -24'(term_re) : 24'(term_re));
        acc_im[i] <= (term_first ? 24'sd0 : acc_im[i]) + (term_negative[i] ? -24'(term_im) : 24'(term_im));
      end
    end
  end

  // squared magnitude of each chain head
  logic              square_valid [SQUARE_LATENCY + 1];
  logic [8:0]        square_id [SQUARE_LATENCY + 1];
  logic [8:0]        base_id;
  logic [CHAINS-1:0][31:0] metric;
  logic signed [23:0] head_re [CHAINS][SQUARE_LATENCY + 1];
  logic signed [23:0] head_im [CHAINS][SQUARE_LATENCY + 1];

  assign base_id = 9'(SHIFTS * pass) + 9'(drain_count);

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= SQUARE_LATENCY; s++) begin
        square_valid[s] <= 1'b0;
      end
    end else begin
      square_valid[0] <= draining;
      for (int s = 1; s <= SQUARE_LATENCY; s++) begin
        square_valid[s] <= square_valid[s-1];
      end
    end
    square_id[0] <= base_id;
    for (int s = 1; s <= SQUARE_LATENCY; s++) begin
      square_id[s] <= square_id[s-1];
    end
    for (int c = 0; c < CHAINS; c++) begin
      head_re[c][0] <= acc_re[c * CHAIN_LENGTH];
      head_im[c][0] <= acc_im[c * CHAIN_LENGTH];
      for (int s = 1; s <= SQUARE_LATENCY; s++) begin
        head_re[c][s] <= head_re[c][s-1];
        head_im[c][s] <= head_im[c][s-1];
      end
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : gen_square
    slsd_det_square u_square (
      .clk   (search_clk),
      .in_re (head_re[c][0]),
      .in_im (head_im[c][0]),
      .metric(metric[c])
    );
  end

  // pick the larger metric, the lower identity on a tie
  logic [31:0]        pair_metric [2];
  logic [8:0]         pair_id [2];
  logic signed [23:0] pair_re [2];
  logic signed [23:0] pair_im [2];
  logic               pair_valid;
  logic               pick_low [2];

  assign pick_low[0] = metric[0] >= metric[1];
  assign pick_low[1] = metric[2] >= metric[3];

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= square_valid[SQUARE_LATENCY];
    end
    for (int p = 0; p < 2; p++) begin
      pair_metric[p] <= pick_low[p] ? metric[2*p] : metric[2*p+1];
      pair_id[p] <= square_id[SQUARE_LATENCY] + 9'(CHAIN_LENGTH * (pick_low[p] ? 2 * p : 2 * p + 1));
      pair_re[p] <= pick_low[p] ? head_re[2*p][SQUARE_LATENCY] : head_re[2*p+1][SQUARE_LATENCY];
      pair_im[p] <= pick_low[p] ? head_im[2*p][SQUARE_LATENCY] : head_im[2*p+1][SQUARE_LATENCY];
    end
  end

  logic [31:0]        final_metric;
  logic [8:0]         final_id;
  logic signed [23:0] final_re;
  logic signed [23:0] final_im;
  logic               final_valid;
  logic               pick_first;

  assign pick_first = pair_metric[0] >= pair_metric[1];

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= pair_valid;
    end
    final_metric <= pick_first ? pair_metric[0] : pair_metric[1];
    final_id <= pick_first ? pair_id[0] : pair_id[1];
    final_re <= pick_first ? pair_re[0] : pair_re[1];
    final_im <= pick_first ? pair_im[0] : pair_im[1];
  end

  // running best over the three passes
  logic best_valid;
  logic better;

  assign better = !best_valid || final_metric > best_metric ||
                  (final_metric == best_metric && final_id < best_id);

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
      best_metric <= '0;
      best_id <= '0;
      best_re <= '0;
      best_im <= '0;
    end else if (final_valid && better) begin
      best_valid <= 1'b1;
      best_metric <= final_metric;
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

endmodule
