// Pipelined complex multiplier

module slsd_det_cmul #(
  parameter int A_W = 18,
  parameter int B_W = 14,
  parameter int SHIFT = 12,
  parameter int OUT_W = 18
) (
  input  logic                    clk,
  input  logic signed [A_W-1:0]   a_re,
  input  logic signed [A_W-1:0]   a_im,
  input  logic signed [B_W-1:0]   b_re,
  input  logic signed [B_W-1:0]   b_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  // The second operand is cut in four parts, the top one signed.
  localparam int PART = B_W / 4;
  localparam int TOP_W = B_W - 3 * PART;
  localparam int PART_W = TOP_W > PART ? TOP_W : PART + 1;

  if (PART_W > 5) begin : gen_part_check
    $error("slsd_det_cmul: a part of the second operand is wider than 5 bits");
  end
  localparam int FULL_W = A_W + B_W + 1;
  localparam int SHIFTED_W = FULL_W - SHIFT;
  localparam logic signed [OUT_W-1:0] OUT_MAX = {1'b0, {(OUT_W - 1){1'b1}}};
  localparam logic signed [OUT_W-1:0] OUT_MIN = {1'b1, {(OUT_W - 1){1'b0}}};
  localparam logic signed [FULL_W-1:0] ROUNDING = FULL_W'(1) <<< (SHIFT - 1);

  // operand registers
  logic signed [A_W-1:0] ar;
  logic signed [A_W-1:0] ai;
  logic signed [B_W-1:0] br;
  logic signed [B_W-1:0] bi;

  always_ff @(posedge clk) begin
    ar <= a_re;
    ai <= a_im;
    br <= b_re;
    bi <= b_im;
  end

  // parts of the second operand
  logic signed [PART_W-1:0] br_part [4];
  logic signed [PART_W-1:0] bi_part [4];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      br_part[p] = PART_W'(br[p*PART +: PART]);
      bi_part[p] = PART_W'(bi[p*PART +: PART]);
    end
    br_part[3] = PART_W'($signed(br[B_W-1 -: TOP_W]));
    bi_part[3] = PART_W'($signed(bi[B_W-1 -: TOP_W]));
  end

  // adders
  // The sums are written as carry-save trees and prefix adders because
  // synthesis builds ripple-carry adders from plain additions.
  function automatic logic [FULL_W-1:0] add_fast(input logic [FULL_W-1:0] a, input logic [FULL_W-1:0] b);
    logic [FULL_W-1:0] generate_bits;
    logic [FULL_W-1:0] propagate_bits;
    logic [FULL_W-1:0] generate_next;
    logic [FULL_W-1:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < FULL_W; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < FULL_W; i++) begin
        if ((i / distance) % 2 == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / distance) * distance - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[(i / distance) * distance - 1];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[FULL_W-2:0], 1'b0};
  endfunction

  function automatic logic [FULL_W-1:0] add_six(input logic [FULL_W-1:0] rows [6]);
    logic [FULL_W-1:0] sum [4];
    logic [FULL_W-1:0] carry [4];
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    return add_fast(sum[3], carry[3]);
  endfunction

  // Rows of a times a signed part, the top row negated as its inverse plus one.
  function automatic logic [FULL_W-1:0] multiply(input logic signed [A_W-1:0] a, input logic [PART_W-1:0] b);
    logic [FULL_W-1:0] rows [6];
    logic [FULL_W-1:0] wide;
    wide = FULL_W'(a);
    for (int j = 0; j < 6; j++) begin
      rows[j] = '0;
    end
    for (int j = 0; j < PART_W - 1; j++) begin
      rows[j] = b[j] ? wide << j : '0;
    end
    rows[PART_W-1] = ~(b[PART_W-1] ? wide << (PART_W - 1) : '0);
    rows[5] = FULL_W'(1);
    return add_six(rows);
  endfunction

  // partial products
  localparam int PRODUCT_W = A_W + PART_W;

  logic signed [PRODUCT_W-1:0] rr [4];
  logic signed [PRODUCT_W-1:0] ii [4];
  logic signed [PRODUCT_W-1:0] ri [4];
  logic signed [PRODUCT_W-1:0] ir [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rr[p] <= PRODUCT_W'(multiply(ar, br_part[p]));
      ii[p] <= PRODUCT_W'(multiply(ai, bi_part[p]));
      ri[p] <= PRODUCT_W'(multiply(ar, bi_part[p]));
      ir[p] <= PRODUCT_W'(multiply(ai, br_part[p]));
    end
  end

  // widened partial products
  logic [FULL_W-1:0] rr_wide [4];
  logic [FULL_W-1:0] ii_wide [4];
  logic [FULL_W-1:0] ri_wide [4];
  logic [FULL_W-1:0] ir_wide [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rr_wide[p] = FULL_W'(rr[p]);
      ii_wide[p] = FULL_W'(ii[p]);
      ri_wide[p] = FULL_W'(ri[p]);
      ir_wide[p] = FULL_W'(ir[p]);
    end
  end

  // low and high half sums
  // The rounding constant rides in the low half, so the last stage has one carry chain.
  // A subtracted row enters inverted, and its one comes in the constant row.
  logic signed [FULL_W-1:0] low_re;
  logic signed [FULL_W-1:0] low_im;
  logic signed [FULL_W-1:0] high_re;
  logic signed [FULL_W-1:0] high_im;

  always_ff @(posedge clk) begin
    low_re <= add_six('{rr_wide[1] << PART, ~(ii_wide[1] << PART), rr_wide[0], ~ii_wide[0], ROUNDING + FULL_W'(2), FULL_W'(0)});
    low_im <= add_six('{ri_wide[1] << PART, ir_wide[1] << PART, ri_wide[0], ir_wide[0], ROUNDING, FULL_W'(0)});
    high_re <= add_six('{rr_wide[3] << PART, ~(ii_wide[3] << PART), rr_wide[2], ~ii_wide[2], FULL_W'(2), FULL_W'(0)});
    high_im <= add_six('{ri_wide[3] << PART, ir_wide[3] << PART, ri_wide[2], ir_wide[2], FULL_W'(0), FULL_W'(0)});
  end

  // round, scale and saturate
  logic signed [FULL_W-1:0]    sum_re;
  logic signed [FULL_W-1:0]    sum_im;
  logic signed [SHIFTED_W-1:0] scaled_re;
  logic signed [SHIFTED_W-1:0] scaled_im;

  assign sum_re = add_fast(high_re << (2 * PART), low_re);
  assign sum_im = add_fast(high_im << (2 * PART), low_im);
  assign scaled_re = SHIFTED_W'(sum_re >>> SHIFT);
  assign scaled_im = SHIFTED_W'(sum_im >>> SHIFT);

  always_ff @(posedge clk) begin
    if (scaled_re > SHIFTED_W'(OUT_MAX)) begin
      out_re <= OUT_MAX;
    end else if (scaled_re < SHIFTED_W'(OUT_MIN)) begin
      out_re <= OUT_MIN;
    end else begin
      out_re <= OUT_W'(scaled_re);
    end
    if (scaled_im > SHIFTED_W'(OUT_MAX)) begin
      out_im <= OUT_MAX;
    end else if (scaled_im < SHIFTED_W'(OUT_MIN)) begin
      out_im <= OUT_MIN;
    end else begin
      out_im <= OUT_W'(scaled_im);
    end
  end

endmodule
