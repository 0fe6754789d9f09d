// Two-path 256-point transform

module slsd_det_fft
  import slsd_det_tables::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clock_test_enable,
  input  logic               step,
  input  logic               inverse,
  input  logic [6:0]         count,
  input  logic signed [17:0] in0_re,
  input  logic signed [17:0] in0_im,
  input  logic signed [17:0] in1_re,
  input  logic signed [17:0] in1_im,
  output logic signed [17:0] out0_re,
  output logic signed [17:0] out0_im,
  output logic signed [17:0] out1_re,
  output logic signed [17:0] out1_im
);

  localparam logic signed [17:0] DATA_MAX = 18'sh1FFFF;
  localparam logic signed [17:0] DATA_MIN = -18'sh20000;
  localparam int CORE_OFFSET = 4;
  localparam int POST_OFFSET = 153;

  function automatic logic signed [17:0] clamp(input logic signed [18:0] value);
    if (value > 19'(DATA_MAX)) begin
      return DATA_MAX;
    end else if (value < 19'(DATA_MIN)) begin
      return DATA_MIN;
    end
    return value[17:0];
  endfunction

  // every register below advances only on a step
  logic step_clk;

  slsd_clock_gate u_gate (
    .clk        (clk),
    .enable     (step || !rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (step_clk)
  );

  logic [6:0] position;

  assign position = count;

  // split stage: inverse only, the forward direction passes both paths
  logic signed [17:0] split_a_re;
  logic signed [17:0] split_a_im;
  logic signed [17:0] split_b_re;
  logic signed [17:0] split_b_im;
  logic [27:0]        split_twiddle;
  logic signed [17:0] split_delay_re [4];
  logic signed [17:0] split_delay_im [4];
  logic signed [17:0] core0_re;
  logic signed [17:0] core0_im;
  logic signed [17:0] core1_re;
  logic signed [17:0] core1_im;

  always_comb begin
    if (inverse) begin
      split_a_re = clamp(19'(in0_re) + 19'(in1_re));
      split_a_im = clamp(19'(in0_im) + 19'(in1_im));
      split_b_re = clamp(19'(in0_re) - 19'(in1_re));
      split_b_im = clamp(19'(in0_im) - 19'(in1_im));
      split_twiddle = twiddle(position);
    end else begin
      split_a_re = in0_re;
      split_a_im = in0_im;
      split_b_re = in1_re;
      split_b_im = in1_im;
      split_twiddle = twiddle(7'd0);
    end
  end

  always_ff @(posedge step_clk) begin
    split_delay_re[0] <= split_a_re;
    split_delay_im[0] <= split_a_im;
    for (int i = 1; i < 4; i++) begin
      split_delay_re[i] <= split_delay_re[i-1];
      split_delay_im[i] <= split_delay_im[i-1];
    end
  end

  assign core0_re = split_delay_re[3];
  assign core0_im = split_delay_im[3];

  slsd_det_cmul #(
    .A_W  (18),
    .B_W  (14),
    .SHIFT(12),
    .OUT_W(18)
  ) u_split_multiply (
    .clk   (step_clk),
    .a_re  (split_b_re),
    .a_im  (split_b_im),
    .b_re  (split_twiddle[27:14]),
    .b_im  (split_twiddle[13:0]),
    .out_re(core1_re),
    .out_im(core1_im)
  );

  // two 128-point cores in lockstep
  logic signed [17:0] even_re;
  logic signed [17:0] even_im;
  logic signed [17:0] odd_re;
  logic signed [17:0] odd_im;

  slsd_det_core #(
    .OFFSET(CORE_OFFSET)
  ) u_core0 (
    .clk    (step_clk),
    .inverse(inverse),
    .count  (position),
    .in_re  (core0_re),
    .in_im  (core0_im),
    .out_re (even_re),
    .out_im (even_im)
  );

  slsd_det_core #(
    .OFFSET(CORE_OFFSET)
  ) u_core1 (
    .clk    (step_clk),
    .inverse(inverse),
    .count  (position),
    .in_re  (core1_re),
    .in_im  (core1_im),
    .out_re (odd_re),
    .out_im (odd_im)
  );

  // merge stage: forward only, the inverse direction passes both paths
  logic [6:0]         merge_index;
  logic [6:0]         merge_bin;
  logic [27:0]        merge_twiddle;
  logic signed [17:0] merge_delay_re [4];
  logic signed [17:0] merge_delay_im [4];
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;

  assign merge_index = position - 7'(POST_OFFSET);
  assign merge_bin = {<<{merge_index}};
  assign merge_twiddle = twiddle(inverse ? 7'd0 : merge_bin);

  always_ff @(posedge step_clk) begin
    merge_delay_re[0] <= even_re;
    merge_delay_im[0] <= even_im;
    for (int i = 1; i < 4; i++) begin
      merge_delay_re[i] <= merge_delay_re[i-1];
      merge_delay_im[i] <= merge_delay_im[i-1];
    end
  end

  slsd_det_cmul #(
    .A_W  (18),
    .B_W  (14),
    .SHIFT(12),
    .OUT_W(18)
  ) u_merge_multiply (
    .clk   (step_clk),
    .a_re  (odd_re),
    .a_im  (odd_im),
    .b_re  (merge_twiddle[27:14]),
    .b_im  (merge_twiddle[13:0]),
    .out_re(product_re),
    .out_im(product_im)
  );

  logic signed [19:0] merge_sum_re;
  logic signed [19:0] merge_sum_im;
  logic signed [19:0] merge_diff_re;
  logic signed [19:0] merge_diff_im;

  assign merge_sum_re = 20'(merge_delay_re[3]) + 20'(product_re) + 20'sd1;
  assign merge_sum_im = 20'(merge_delay_im[3]) + 20'(product_im) + 20'sd1;
  assign merge_diff_re = 20'(merge_delay_re[3]) - 20'(product_re) + 20'sd1;
  assign merge_diff_im = 20'(merge_delay_im[3]) - 20'(product_im) + 20'sd1;

  always_ff @(posedge step_clk) begin
    if (inverse) begin
      out0_re <= merge_delay_re[3];
      out0_im <= merge_delay_im[3];
      out1_re <= product_re;
      out1_im <= product_im;
    end else begin
      out0_re <= 18'(merge_sum_re >>> 1);
      out0_im <= 18'(merge_sum_im >>> 1);
      out1_re <= 18'(merge_diff_re >>> 1);
      out1_im <= 18'(merge_diff_im >>> 1);
    end
  end

endmodule
