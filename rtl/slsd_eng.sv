// Search engine

module slsd_eng
  import slsd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 template_clk,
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
  localparam int GROUP_TERMS = 8;
  localparam int GROUPS = TEMPLATE_LEN / GROUP_TERMS;
  localparam int QUARTERS = 4;
  localparam int QUARTER_GROUPS = GROUPS / QUARTERS;
  localparam int SUMS = 2 * NUM_ANT;

  logic [4*TEMPLATE_LEN-1:0] template_bits;
  logic [SUMS-1:0][TEMPLATE_LEN-1:0][1:0] codes;
  logic [SUMS-1:0][GROUPS-1:0][4:0] group_sum;
  logic [SUMS-1:0][QUARTERS-1:0][6:0] quarter_sum;
  logic [SUMS-1:0][8:0] total;
  logic [SUMS-1:0][7:0] magnitude;
  logic [SUMS-1:0][15:0] square;
  logic [NUM_ANT-1:0][16:0] pair;

  // take the template of the engine's next hypothesis
  always_ff @(posedge template_clk) begin
    template_bits <= template_next;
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
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [4:0] group;
        group = '0;
        for (int t = 0; t < GROUP_TERMS; t++) begin
          group = group + 5'(codes[s][GROUP_TERMS*g+t]);
        end
        group_sum[s][g] <= group;
      end
    end
  end

  // add the groups of each quarter
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        logic [6:0] quarter;
        quarter = '0;
        for (int g = 0; g < QUARTER_GROUPS; g++) begin
          quarter = quarter + 7'(group_sum[s][QUARTER_GROUPS*q+g]);
        end
        quarter_sum[s][q] <= quarter;
      end
    end
  end

  // add the quarters
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      logic [8:0] all;
      all = '0;
      for (int q = 0; q < QUARTERS; q++) begin
        all = all + 9'(quarter_sum[s][q]);
      end
      total[s] <= all;
    end
  end

  // take the distance from the mid-scale sum
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      if (total[s] >= 9'd192) begin
        magnitude[s] <= 8'(total[s] - 9'd192);
      end else begin
        magnitude[s] <= 8'(9'd192 - total[s]);
      end
    end
  end

  // square each sum
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      square[s] <= 16'(magnitude[s]) * 16'(magnitude[s]);
    end
  end

  // add Re and Im of each antenna
  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      pair[a] <= 17'(square[2*a]) + 17'(square[2*a+1]);
    end
  end

  // add the antennas
  always_ff @(posedge clk) begin
    score <= ((SCORE_W-3)'(pair[0]) + (SCORE_W-3)'(pair[1])) + ((SCORE_W-3)'(pair[2]) + (SCORE_W-3)'(pair[3]));
  end

endmodule
