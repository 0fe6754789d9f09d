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

  // The second operand is cut in three so that each partial product fits a cycle.
  localparam int PART = (B_W + 2) / 3;
  localparam int PART_W = A_W + PART + 1;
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

  // signed top part, unsigned middle and low parts
  logic signed [PART:0] br_part [3];
  logic signed [PART:0] bi_part [3];

  assign br_part[0] = $signed({1'b0, br[PART-1:0]});
  assign bi_part[0] = $signed({1'b0, bi[PART-1:0]});
  assign br_part[1] = $signed({1'b0, br[2*PART-1:PART]});
  assign bi_part[1] = $signed({1'b0, bi[2*PART-1:PART]});
  assign br_part[2] = (PART + 1)'($signed(br[B_W-1:2*PART]));
  assign bi_part[2] = (PART + 1)'($signed(bi[B_W-1:2*PART]));

  logic signed [PART_W-1:0] rr [3];
  logic signed [PART_W-1:0] ii [3];
  logic signed [PART_W-1:0] ri [3];
  logic signed [PART_W-1:0] ir [3];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      rr[p] <= PART_W'(ar) * PART_W'(br_part[p]);
      ii[p] <= PART_W'(ai) * PART_W'(bi_part[p]);
      ri[p] <= PART_W'(ar) * PART_W'(bi_part[p]);
      ir[p] <= PART_W'(ai) * PART_W'(br_part[p]);
    end
  end

  // full real and imaginary sums
  logic signed [FULL_W-1:0] sum_re;
  logic signed [FULL_W-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= ((FULL_W'(rr[2]) - FULL_W'(ii[2])) <<< (2 * PART)) +
              ((FULL_W'(rr[1]) - FULL_W'(ii[1])) <<< PART) + FULL_W'(rr[0]) - FULL_W'(ii[0]);
    sum_im <= ((FULL_W'(ri[2]) + FULL_W'(ir[2])) <<< (2 * PART)) +
              ((FULL_W'(ri[1]) + FULL_W'(ir[1])) <<< PART) + FULL_W'(ri[0]) + FULL_W'(ir[0]);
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
