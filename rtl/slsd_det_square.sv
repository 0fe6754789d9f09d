// Squared magnitude for the identity metric

module slsd_det_square (
  input  logic               clk,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  output logic [31:0]        metric
);

  localparam int SHIFT = 12;

  // split each operand into a signed high and an unsigned low half
  logic signed [11:0] re_high;
  logic signed [11:0] im_high;
  logic signed [12:0] re_low;
  logic signed [12:0] im_low;

  assign re_high = in_re[23:12];
  assign im_high = in_im[23:12];
  assign re_low = $signed({1'b0, in_re[11:0]});
  assign im_low = $signed({1'b0, in_im[11:0]});

  logic signed [36:0] re_part_high;
  logic signed [36:0] re_part_low;
  logic signed [36:0] im_part_high;
  logic signed [36:0] im_part_low;

  always_ff @(posedge clk) begin
    re_part_high <= 37'(in_re) * 37'(re_high);
    re_part_low <= 37'(in_re) * 37'(re_low);
    im_part_high <= 37'(in_im) * 37'(im_high);
    im_part_low <= 37'(in_im) * 37'(im_low);
  end

  // sum, scale and saturate
  logic [48:0] total;

  always_ff @(posedge clk) begin
    total <= 49'((49'(re_part_high) + 49'(im_part_high)) <<< 12) + 49'(re_part_low) + 49'(im_part_low);
  end

  logic [36:0] scaled;

  assign scaled = total[48:SHIFT];

  always_ff @(posedge clk) begin
    metric <= scaled > 37'hFFFF_FFFF ? 32'hFFFF_FFFF : scaled[31:0];
  end

endmodule
