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

  localparam int LOW_W = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;
  localparam int PART_W = A_W + LOW_W + 1;
  localparam int FULL_W = A_W + B_W + 1;
  localparam int SHIFTED_W = FULL_W - SHIFT;
  localparam logic signed [OUT_W-1:0] OUT_MAX = {1'b0, {(OUT_W - 1){1'b1}}};
  localparam logic signed [OUT_W-1:0] OUT_MIN = {1'b1, {(OUT_W - 1){1'b0}}};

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

  // partial products on the split second operand
  logic signed [HIGH_W-1:0] br_high;
  logic signed [HIGH_W-1:0] bi_high;
  logic signed [LOW_W:0]    br_low;
  logic signed [LOW_W:0]    bi_low;

  assign br_high = br[B_W-1:LOW_W];
  assign bi_high = bi[B_W-1:LOW_W];
  assign br_low = $signed({1'b0, br[LOW_W-1:0]});
  assign bi_low = $signed({1'b0, bi[LOW_W-1:0]});

  logic signed [PART_W-1:0] rr_high;
  logic signed [PART_W-1:0] ii_high;
  logic signed [PART_W-1:0] ri_high;
  logic signed [PART_W-1:0] ir_high;
  logic signed [PART_W-1:0] rr_low;
  logic signed [PART_W-1:0] ii_low;
  logic signed [PART_W-1:0] ri_low;
  logic signed [PART_W-1:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= PART_W'(ar) * PART_W'(br_high);
    ii_high <= PART_W'(ai) * PART_W'(bi_high);
    ri_high <= PART_W'(ar) * PART_W'(bi_high);
    ir_high <= PART_W'(ai) * PART_W'(br_high);
    rr_low <= PART_W'(ar) * PART_W'(br_low);
    ii_low <= PART_W'(ai) * PART_W'(bi_low);
    ri_low <= PART_W'(ar) * PART_W'(bi_low);
    ir_low <= PART_W'(ai) * PART_W'(br_low);
  end

  // full real and imaginary sums
  logic signed [FULL_W-1:0] sum_re;
  logic signed [FULL_W-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= ((FULL_W'(rr_high) - FULL_W'(ii_high)) <<< LOW_W) + FULL_W'(rr_low) - FULL_W'(ii_low);
    sum_im <= ((FULL_W'(ri_high) + FULL_W'(ir_high)) <<< LOW_W) + FULL_W'(ri_low) + FULL_W'(ir_low);
  end

  // round, scale and saturate
  logic signed [SHIFTED_W-1:0] scaled_re;
  logic signed [SHIFTED_W-1:0] scaled_im;

  assign scaled_re = SHIFTED_W'((sum_re + FULL_W'(1 <<< (SHIFT - 1))) >>> SHIFT);
  assign scaled_im = SHIFTED_W'((sum_im + FULL_W'(1 <<< (SHIFT - 1))) >>> SHIFT);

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
