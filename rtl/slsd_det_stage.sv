// Single-path delay-feedback transform stage

module slsd_det_stage
  import slsd_det_tables::*;
#(
  parameter int SPAN = 64,
  parameter int OFFSET = 0,
  parameter int TWIDDLE = 2
) (
  input  logic               clk,
  input  logic               inverse,
  input  logic [6:0]         count,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam logic [6:0] SPAN_BIT = 7'(SPAN);
  localparam logic [6:0] SPAN_MASK = 7'(SPAN - 1);
  localparam int TWIDDLE_STEP = 128 / SPAN;
  localparam logic signed [17:0] DATA_MAX = 18'sh1FFFF;
  localparam logic signed [17:0] DATA_MIN = -18'sh20000;

  function automatic logic signed [17:0] clamp(input logic signed [18:0] value);
    if (value > 19'(DATA_MAX)) begin
      return DATA_MAX;
    end else if (value < 19'(DATA_MIN)) begin
      return DATA_MIN;
    end
    return value[17:0];
  endfunction

  // position of the input and of the butterfly output
  logic [6:0] index;
  logic [6:0] out_index;
  logic       upper;

  assign index = count - 7'(OFFSET);
  assign out_index = index - SPAN_BIT;
  assign upper = (index & SPAN_BIT) == 7'd0;

  // delay line
  logic signed [17:0] delay_re [SPAN];
  logic signed [17:0] delay_im [SPAN];
  logic signed [17:0] head_re;
  logic signed [17:0] head_im;

  assign head_re = delay_re[SPAN-1];
  assign head_im = delay_im[SPAN-1];

  // butterfly, halved in the forward direction
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [19:0] diff_re;
  logic signed [19:0] diff_im;
  logic signed [17:0] sum_out_re;
  logic signed [17:0] sum_out_im;
  logic signed [17:0] diff_out_re;
  logic signed [17:0] diff_out_im;

  always_comb begin
    sum_re = 20'(head_re) + 20'(in_re);
    sum_im = 20'(head_im) + 20'(in_im);
    diff_re = 20'(head_re) - 20'(in_re);
    diff_im = 20'(head_im) - 20'(in_im);
    if (inverse) begin
      sum_out_re = clamp(sum_re[18:0]);
      sum_out_im = clamp(sum_im[18:0]);
      diff_out_re = clamp(diff_re[18:0]);
      diff_out_im = clamp(diff_im[18:0]);
    end else begin
      sum_out_re = 18'((sum_re + 20'sd1) >>> 1);
      sum_out_im = 18'((sum_im + 20'sd1) >>> 1);
      diff_out_re = 18'((diff_re + 20'sd1) >>> 1);
      diff_out_im = 18'((diff_im + 20'sd1) >>> 1);
    end
  end

  // shift the delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= upper ? in_re : diff_out_re;
    delay_im[0] <= upper ? in_im : diff_out_im;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // stage output before the twiddle
  logic signed [17:0] pass_re;
  logic signed [17:0] pass_im;

  assign pass_re = upper ? head_re : sum_out_re;
  assign pass_im = upper ? head_im : sum_out_im;

  generate
    if (TWIDDLE == 2) begin : gen_multiply
      logic [6:0]         twiddle_index;
      logic [27:0]        twiddle_value;

      assign twiddle_index = (out_index & SPAN_BIT) != 7'd0 ? 7'(32'(out_index & SPAN_MASK) * TWIDDLE_STEP) : 7'd0;
      assign twiddle_value = twiddle(twiddle_index);

      slsd_det_cmul #(
        .A_W  (18),
        .B_W  (14),
        .SHIFT(12),
        .OUT_W(18)
      ) u_multiply (
        .clk   (clk),
        .a_re  (pass_re),
        .a_im  (pass_im),
        .b_re  (twiddle_value[27:14]),
        .b_im  (twiddle_value[13:0]),
        .out_re(out_re),
        .out_im(out_im)
      );
    end else if (TWIDDLE == 1) begin : gen_quarter
      // multiply by -j where the lower half's odd positions need it
      logic rotate_quarter;

      assign rotate_quarter = (out_index & SPAN_BIT) != 7'd0 && out_index[0];

      always_ff @(posedge clk) begin
        out_re <= rotate_quarter ? pass_im : pass_re;
        out_im <= rotate_quarter ? clamp(-19'(pass_re)) : pass_im;
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        out_re <= pass_re;
        out_im <= pass_im;
      end
    end
  endgenerate

endmodule
