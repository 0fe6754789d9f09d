// Search engine

module slsd_eng
  import slsd_pkg::*;
(
  input  logic                                 clk,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] window_i,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] window_q,
  input  logic [4*TEMPLATE_LEN-1:0]            template_even,
  input  logic [4*TEMPLATE_LEN-1:0]            template_odd,
  input  logic                                 template_select,
  output logic [SCORE_W-3:0]                   score
);

  // A term code c stands for 2c - 3, so a sum of 256 codes S gives Re or Im = 2(S - 384)
  // and the score is 4 times the sum of (S - 384)^2. The two zero bits are added outside.
  localparam int GROUPS = 8;
  localparam int GROUP_TERMS = 32;
  localparam int SUMS = 2 * NUM_ANT;

  logic [4*TEMPLATE_LEN-1:0] template_bits;
  logic [SUMS-1:0][2*TEMPLATE_LEN-1:0][1:0] codes;
  logic [SUMS-1:0][GROUPS-1:0][6:0] group_sum;
  logic [SUMS-1:0][GROUPS-1:0][6:0] group_sum_q;
  logic [SUMS-1:0][9:0] total;
  logic [SUMS-1:0][9:0] total_q;
  logic [SUMS-1:0][8:0] magnitude_q;
  logic [SUMS-1:0][17:0] square_q;
  logic [NUM_ANT-1:0][18:0] pair_q;

  // select the hypothesis template
  assign template_bits = template_select ? template_odd : template_even;

  // flip each template code by the window sign
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int k = 0; k < TEMPLATE_LEN; k++) begin
        codes[2*a][2*k]       = template_bits[4*k +: 2] ^ {2{window_i[a][k]}};
        codes[2*a][2*k+1]     = template_bits[4*k+2 +: 2] ^ {2{window_q[a][k]}};
        codes[2*a+1][2*k]     = template_bits[4*k +: 2] ^ {2{window_q[a][k]}};
        codes[2*a+1][2*k+1]   = template_bits[4*k+2 +: 2] ^ {2{~window_i[a][k]}};
      end
    end
  end

  // sum groups of 32 codes
  always_comb begin
    logic [15:0][2:0] level1;
    logic [7:0][3:0] level2;
    logic [3:0][4:0] level3;
    logic [1:0][5:0] level4;
    for (int s = 0; s < SUMS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 16; i++) begin
          level1[i] = {1'b0, codes[s][GROUP_TERMS*g+2*i]} + {1'b0, codes[s][GROUP_TERMS*g+2*i+1]};
        end
        for (int i = 0; i < 8; i++) begin
          level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
          level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
          level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
        end
        group_sum[s][g] = {1'b0, level4[0]} + {1'b0, level4[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
  end

  // add the eight groups
  always_comb begin
    logic [3:0][7:0] level1;
    logic [1:0][8:0] level2;
    for (int s = 0; s < SUMS; s++) begin
      for (int i = 0; i < 4; i++) begin
        level1[i] = {1'b0, group_sum_q[s][2*i]} + {1'b0, group_sum_q[s][2*i+1]};
      end
      for (int i = 0; i < 2; i++) begin
        level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
      end
      total[s] = {1'b0, level2[0]} + {1'b0, level2[1]};
    end
  end

  always_ff @(posedge clk) begin
    total_q <= total;
  end

  // take the distance from the mid-scale sum
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      if (total_q[s] >= 10'd384) begin
        magnitude_q[s] <= 9'(total_q[s] - 10'd384);
      end else begin
        magnitude_q[s] <= 9'(10'd384 - total_q[s]);
      end
    end
  end

  // square
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      square_q[s] <= magnitude_q[s] * magnitude_q[s];
    end
  end

  // add Re and Im of each antenna
  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      pair_q[a] <= {1'b0, square_q[2*a]} + {1'b0, square_q[2*a+1]};
    end
  end

  // add the antennas
  always_ff @(posedge clk) begin
    score <= ({2'b00, pair_q[0]} + {2'b00, pair_q[1]}) + ({2'b00, pair_q[2]} + {2'b00, pair_q[3]});
  end

endmodule
