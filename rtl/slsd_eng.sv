// Search engine

module slsd_eng
  import slsd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 template_load,
  input  logic [4*TEMPLATE_LEN-1:0]            template_next,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] window_i,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] window_q,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] window_swap,
  output logic [SCORE_W-4:0]                   score
);

  // A window sample (1 + j) j^m turns the product with the conjugate template into a
  // swap and sign change of the template code pair, so each antenna needs 128 real and
  // 128 imaginary codes. A sum R of 128 codes gives 2(R - 192), and the score is 8 times
  // the sum of (R - 192)^2; the three zero bits are added outside.
  localparam int GROUPS = 16;
  localparam int GROUP_TERMS = 8;
  localparam int SUMS = 2 * NUM_ANT;

  logic [4*TEMPLATE_LEN-1:0] template_bits;
  logic [SUMS-1:0][TEMPLATE_LEN-1:0][1:0] codes;
  logic [SUMS-1:0][GROUPS-1:0][4:0] group_sum;
  logic [SUMS-1:0][GROUPS-1:0][4:0] group_sum_q;
  logic [SUMS-1:0][3:0][6:0] quarter;
  logic [SUMS-1:0][3:0][6:0] quarter_q;
  logic [SUMS-1:0][8:0] total;
  logic [SUMS-1:0][8:0] total_q;
  logic [SUMS-1:0][7:0] magnitude_q;
  logic [SUMS-1:0][7:0] high_q;
  logic [SUMS-1:0][7:0] cross_q;
  logic [SUMS-1:0][7:0] low_q;
  logic [NUM_ANT-1:0][16:0] pair_q;

  // hold the template of the engine's hypothesis
  always_ff @(posedge clk) begin
    if (template_load) begin
      template_bits <= template_next;
    end
  end

  // rotate the template code pair by the window sample
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int k = 0; k < TEMPLATE_LEN; k++) begin
        logic [1:0] code_i;
        logic [1:0] code_q;
        code_i = template_bits[4*k +: 2];
        code_q = template_bits[4*k+2 +: 2];
        if (window_swap[a][k]) begin
          codes[2*a][k] = code_q ^ {2{window_q[a][k]}};
          codes[2*a+1][k] = code_i ^ {2{~window_i[a][k]}};
        end else begin
          codes[2*a][k] = code_i ^ {2{window_q[a][k]}};
          codes[2*a+1][k] = code_q ^ {2{~window_i[a][k]}};
        end
      end
    end
  end

  // sum groups of eight codes
  always_comb begin
    logic [3:0][2:0] level1;
    logic [1:0][3:0] level2;
    for (int s = 0; s < SUMS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) begin
          level1[i] = {1'b0, codes[s][GROUP_TERMS*g+2*i]} + {1'b0, codes[s][GROUP_TERMS*g+2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
          level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
        end
        group_sum[s][g] = {1'b0, level2[0]} + {1'b0, level2[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
  end

  // add groups by fours
  always_comb begin
    logic [1:0][5:0] level1;
    for (int s = 0; s < SUMS; s++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 2; i++) begin
          level1[i] = {1'b0, group_sum_q[s][4*q+2*i]} + {1'b0, group_sum_q[s][4*q+2*i+1]};
        end
        quarter[s][q] = {1'b0, level1[0]} + {1'b0, level1[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_q <= quarter;
  end

  // add the quarters
  always_comb begin
    logic [1:0][7:0] level1;
    for (int s = 0; s < SUMS; s++) begin
      for (int i = 0; i < 2; i++) begin
        level1[i] = {1'b0, quarter_q[s][2*i]} + {1'b0, quarter_q[s][2*i+1]};
      end
      total[s] = {1'b0, level1[0]} + {1'b0, level1[1]};
    end
  end

  always_ff @(posedge clk) begin
    total_q <= total;
  end

  // take the distance from the mid-scale sum
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      if (total_q[s] >= 9'd192) begin
        magnitude_q[s] <= 8'(total_q[s] - 9'd192);
      end else begin
        magnitude_q[s] <= 8'(9'd192 - total_q[s]);
      end
    end
  end

  // square in nibble products
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      high_q[s] <= magnitude_q[s][7:4] * magnitude_q[s][7:4];
      cross_q[s] <= magnitude_q[s][7:4] * magnitude_q[s][3:0];
      low_q[s] <= magnitude_q[s][3:0] * magnitude_q[s][3:0];
    end
  end

  // add the squares of Re and Im of each antenna
  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      pair_q[a] <= ({1'b0, high_q[2*a], 8'd0} + {4'd0, cross_q[2*a], 5'd0} + {9'd0, low_q[2*a]})
                   + ({1'b0, high_q[2*a+1], 8'd0} + {4'd0, cross_q[2*a+1], 5'd0} + {9'd0, low_q[2*a+1]});
    end
  end

  // add the antennas
  always_ff @(posedge clk) begin
    score <= ({2'b00, pair_q[0]} + {2'b00, pair_q[1]}) + ({2'b00, pair_q[2]} + {2'b00, pair_q[3]});
  end

endmodule
