// Delay-feedback transform stage, two lanes

module slsd_det_stage
  import slsd_det_tables::*;
#(
  parameter int SPAN = 64,
  parameter int OFFSET = 0,
  parameter int TWIDDLE = 3
) (
  input  logic               clk,
  input  logic               inverse,
  input  logic [6:0]         count,
  input  logic signed [16:0] in_re [2],
  input  logic signed [16:0] in_im [2],
  output logic signed [16:0] out_re [2],
  output logic signed [16:0] out_im [2]
);

  localparam logic [6:0] SPAN_BIT = 7'(SPAN);
  localparam logic [6:0] SPAN_MASK = 7'(SPAN - 1);
  localparam logic [6:0] PAIR_BIT = 7'((2 * SPAN) % 128);
  localparam logic [6:0] HALF_BIT = 7'(SPAN / 2);
  localparam int TWIDDLE_STEP = 64 / SPAN;
  localparam logic signed [16:0] DATA_MAX = 17'sh0FFFF;
  localparam logic signed [16:0] DATA_MIN = -17'sh10000;
  localparam logic [16:0] FIRST_FLIP = SPAN % 2 == 1 ? '1 : '0;

  function automatic logic signed [16:0] clamp(input logic signed [17:0] value);
    if (value > 18'(DATA_MAX)) begin
      return DATA_MAX;
    end else if (value < 18'(DATA_MIN)) begin
      return DATA_MIN;
    end
    return value[16:0];
  endfunction

  // adder
  // The butterflies are written as Brent-Kung prefix adders because synthesis
  // builds ripple-carry adders from plain additions.
  function automatic logic [17:0] add_prefix(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 18; distance = distance * 2) begin
      for (int i = 2 * distance - 1; i < 18; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    for (int distance = 8; distance >= 1; distance = distance / 2) begin
      for (int i = 3 * distance - 1; i < 18; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return (a ^ b) ^ {generate_bits[16:0], carry_in};
  endfunction

  // Add a, the inverse of b and a rounding one through one carry-save row.
  function automatic logic [17:0] subtract_plus(input logic [17:0] a, input logic [17:0] b, input logic rounding);
    logic [17:0] inverted;
    logic [17:0] sum;
    logic [17:0] carry;
    inverted = ~b;
    sum = a ^ inverted ^ 18'(rounding);
    carry = ((a & inverted) | (a & 18'(rounding)) | (inverted & 18'(rounding))) << 1;
    return add_prefix(sum, carry, 1'b1);
  endfunction

  // position of the input and of the butterfly output
  logic [6:0] index;
  logic [6:0] out_index;
  logic       upper;
  // The last stage has no twiddle and leaves this flag unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       lower_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign index = count - 7'(OFFSET);
  assign out_index = index - SPAN_BIT;
  assign upper = (index & SPAN_BIT) == 7'd0;
  assign lower_out = (out_index & SPAN_BIT) != 7'd0;

  // delay lines and butterflies of both lanes
  logic signed [16:0] head_re [2];
  logic signed [16:0] head_im [2];
  logic signed [16:0] pass_re [2];
  logic signed [16:0] pass_im [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic signed [16:0] delay_re [SPAN];
    logic signed [16:0] delay_im [SPAN];
    logic signed [17:0] sum_re;
    logic signed [17:0] sum_im;
    logic signed [17:0] diff_re;
    logic signed [17:0] diff_im;
    logic signed [16:0] sum_out_re;
    logic signed [16:0] sum_out_im;
    logic signed [16:0] diff_out_re;
    logic signed [16:0] diff_out_im;

    // halved in the forward direction, saturated in the inverse one
    // The forward rounding one enters each sum as its carry in.
    always_comb begin
      sum_re = add_prefix(18'(head_re[lane]), 18'(in_re[lane]), !inverse);
      sum_im = add_prefix(18'(head_im[lane]), 18'(in_im[lane]), !inverse);
      diff_re = subtract_plus(18'(head_re[lane]), 18'(in_re[lane]), !inverse);
      diff_im = subtract_plus(18'(head_im[lane]), 18'(in_im[lane]), !inverse);
      if (inverse) begin
        sum_out_re = clamp(sum_re);
        sum_out_im = clamp(sum_im);
        diff_out_re = clamp(diff_re);
        diff_out_im = clamp(diff_im);
      end else begin
        sum_out_re = 17'(sum_re >>> 1);
        sum_out_im = 17'(sum_im >>> 1);
        diff_out_re = 17'(diff_re >>> 1);
        diff_out_im = 17'(diff_im >>> 1);
      end
    end

    // delay line
    // Every second tap holds the complement, the last one included. The flops
    // have only an inverted output, so a chain of true copies would need an
    // inverter behind every flop.
    always_ff @(posedge clk) begin
      delay_re[0] <= (upper ? in_re[lane] : diff_out_re) ^ FIRST_FLIP;
      delay_im[0] <= (upper ? in_im[lane] : diff_out_im) ^ FIRST_FLIP;
      for (int i = 1; i < SPAN; i++) begin
        delay_re[i] <= ~delay_re[i-1];
        delay_im[i] <= ~delay_im[i-1];
      end
    end

    assign head_re[lane] = ~delay_re[SPAN-1];
    assign head_im[lane] = ~delay_im[SPAN-1];
    assign pass_re[lane] = upper ? head_re[lane] : sum_out_re;
    assign pass_im[lane] = upper ? head_im[lane] : sum_out_im;
  end

  generate
    if (TWIDDLE == 3) begin : gen_multiply
      // one table lookup serves both lanes
      logic [1:0]  pair_turns;
      logic [6:0]  quarter_turns;
      logic [7:0]  twiddle_index;
      logic [23:0] twiddle_value;

      // exponent q (b1 + 2 b2) of the pair's combined twiddle
      assign pair_turns = {lower_out, (out_index & PAIR_BIT) != 7'd0};
      assign quarter_turns = 7'(32'(out_index & SPAN_MASK) * 32'(pair_turns));
      assign twiddle_index = 8'(32'(quarter_turns) * TWIDDLE_STEP);
      assign twiddle_value = twiddle(twiddle_index);

      for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_multiply
        slsd_det_cmul #(
          .A_W  (17),
          .B_W  (12),
          .SHIFT(10),
          .OUT_W(17)
        ) u_multiply (
          .clk   (clk),
          .a_re  (pass_re[lane]),
          .a_im  (pass_im[lane]),
          .b_re  (twiddle_value[23:12]),
          .b_im  (twiddle_value[11:0]),
          .out_re(out_re[lane]),
          .out_im(out_im[lane])
        );
      end
    end else if (TWIDDLE == 2) begin : gen_eighth
      // W8 and W8^3 as constant multiplies, the same rounding as the table
      logic [1:0] pair_turns;
      logic [1:0] eighth_turns;

      assign pair_turns = {lower_out, (out_index & PAIR_BIT) != 7'd0};
      assign eighth_turns = out_index[0] ? pair_turns : 2'd0;

      slsd_det_eighth u_eighth (
        .clk    (clk),
        .select ({eighth_turns != 2'd0, eighth_turns}),
        .in_re  (pass_re),
        .in_im  (pass_im),
        .out_re (out_re),
        .out_im (out_im)
      );
    end else if (TWIDDLE == 1) begin : gen_quarter
      // multiply the lower half's second quarter by -j
      // The lower half leaves the delay line while the upper half enters, so
      // a rotated output is always the head and its negation skips the butterfly.
      logic rotate_quarter;

      assign rotate_quarter = lower_out && (out_index & HALF_BIT) != 7'd0;

      always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
          out_re[lane] <= rotate_quarter ? head_im[lane] : pass_re[lane];
          out_im[lane] <= rotate_quarter ? clamp(-18'(head_re[lane])) : pass_im[lane];
        end
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        out_re <= pass_re;
        out_im <= pass_im;
      end
    end
  endgenerate

endmodule
