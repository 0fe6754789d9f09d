// Squared magnitude

module slsd_det_square #(
  parameter int IN_W = 24,
  parameter int SHIFT = 12,
  parameter int OUT_W = 32
) (
  input  logic                   clk,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic [OUT_W-1:0]       metric
);

  localparam int LOW_W = IN_W / 2;
  localparam int HIGH_W = IN_W - LOW_W;
  localparam int PART_W = IN_W + LOW_W + 1;
  localparam int FULL_W = 2 * IN_W + 1;
  localparam int SCALED_W = FULL_W - SHIFT;

  // split each operand into a signed high and an unsigned low half
  logic signed [HIGH_W-1:0] re_high;
  logic signed [HIGH_W-1:0] im_high;
  logic signed [LOW_W:0]    re_low;
  logic signed [LOW_W:0]    im_low;

  assign re_high = in_re[IN_W-1:LOW_W];
  assign im_high = in_im[IN_W-1:LOW_W];
  assign re_low = $signed({1'b0, in_re[LOW_W-1:0]});
  assign im_low = $signed({1'b0, in_im[LOW_W-1:0]});

  logic signed [PART_W-1:0] re_part_high;
  logic signed [PART_W-1:0] re_part_low;
  logic signed [PART_W-1:0] im_part_high;
  logic signed [PART_W-1:0] im_part_low;

  always_ff @(posedge clk) begin
    re_part_high <= PART_W'(in_re) * PART_W'(re_high);
    re_part_low <= PART_W'(in_re) * PART_W'(re_low);
    im_part_high <= PART_W'(in_im) * PART_W'(im_high);
    im_part_low <= PART_W'(in_im) * PART_W'(im_low);
  end

  // sum, scale and saturate
  logic [FULL_W-1:0] total;

  always_ff @(posedge clk) begin
    total <= FULL_W'((FULL_W'(re_part_high) + FULL_W'(im_part_high)) <<< LOW_W) +
             FULL_W'(re_part_low) + FULL_W'(im_part_low);
  end

  logic [SCALED_W-1:0] scaled;

  assign scaled = total[FULL_W-1:SHIFT];

  always_ff @(posedge clk) begin
    if (SCALED_W > OUT_W && scaled > SCALED_W'({OUT_W{1'b1}})) begin
      metric <= '1;
    end else begin
      metric <= OUT_W'(scaled);
    end
  end

endmodule
