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
  input  logic signed [16:0] in0_re,
  input  logic signed [16:0] in0_im,
  input  logic signed [16:0] in1_re,
  input  logic signed [16:0] in1_im,
  output logic signed [16:0] out0_re,
  output logic signed [16:0] out0_im,
  output logic signed [16:0] out1_re,
  output logic signed [16:0] out1_im
);

  localparam logic signed [16:0] DATA_MAX = 17'sh0FFFF;
  localparam logic signed [16:0] DATA_MIN = -17'sh10000;
  localparam int CORE_OFFSET = 4;
  localparam int MERGE_OFFSET = 146;
  localparam int EDGE_DELAY = 4;
  localparam logic [16:0] FIRST_FLIP = EDGE_DELAY % 2 == 1 ? '1 : '0;

  function automatic logic signed [16:0] clamp(input logic signed [17:0] value);
    if (value > 18'(DATA_MAX)) begin
      return DATA_MAX;
    end else if (value < 18'(DATA_MIN)) begin
      return DATA_MIN;
    end
    return value[16:0];
  endfunction

  // every register below advances only on a step
  logic step_clk;

  slsd_clock_gate u_gate (
    .clk        (clk),
    .enable     (step || !rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (step_clk)
  );

  // split (inverse) and merge (forward) share one multiplier
  logic signed [16:0] split_a_re;
  logic signed [16:0] split_a_im;
  logic signed [16:0] split_b_re;
  logic signed [16:0] split_b_im;
  logic signed [16:0] core_out_re [2];
  logic signed [16:0] core_out_im [2];
  logic signed [16:0] edge_in_re;
  logic signed [16:0] edge_in_im;
  logic [6:0]         merge_index;
  logic [7:0]         edge_index;
  logic [23:0]        edge_twiddle;
  logic signed [16:0] edge_re;
  logic signed [16:0] edge_im;

  always_comb begin
    if (inverse) begin
      split_a_re = clamp(18'(in0_re) + 18'(in1_re));
      split_a_im = clamp(18'(in0_im) + 18'(in1_im));
      split_b_re = clamp(18'(in0_re) - 18'(in1_re));
      split_b_im = clamp(18'(in0_im) - 18'(in1_im));
    end else begin
      split_a_re = in0_re;
      split_a_im = in0_im;
      split_b_re = in1_re;
      split_b_im = in1_im;
    end
  end

  logic [6:0]         merge_bin;

  assign merge_index = count - 7'(MERGE_OFFSET);
  assign merge_bin = {<<{merge_index}};
  assign edge_index = {1'b0, inverse ? count : merge_bin};
  assign edge_twiddle = twiddle(edge_index);
  assign edge_in_re = inverse ? split_b_re : core_out_re[1];
  assign edge_in_im = inverse ? split_b_im : core_out_im[1];

  slsd_det_cmul #(
    .A_W  (17),
    .B_W  (12),
    .SHIFT(10),
    .OUT_W(17)
  ) u_edge_multiply (
    .clk   (step_clk),
    .a_re  (edge_in_re),
    .a_im  (edge_in_im),
    .b_re  (edge_twiddle[23:12]),
    .b_im  (edge_twiddle[11:0]),
    .out_re(edge_re),
    .out_im(edge_im)
  );

  // match the multiplier's steps on the other paths
  // Every second step holds the complement, the last one included. The flops
  // have only an inverted output, so a chain of true copies would need an
  // inverter behind every flop.
  logic signed [16:0] first_delay_re [EDGE_DELAY];
  logic signed [16:0] first_delay_im [EDGE_DELAY];
  logic signed [16:0] second_delay_re [EDGE_DELAY];
  logic signed [16:0] second_delay_im [EDGE_DELAY];
  logic signed [16:0] merge_delay_re [EDGE_DELAY];
  logic signed [16:0] merge_delay_im [EDGE_DELAY];
  logic signed [16:0] bypass_delay_re [EDGE_DELAY];
  logic signed [16:0] bypass_delay_im [EDGE_DELAY];

  always_ff @(posedge step_clk) begin
    first_delay_re[0] <= split_a_re ^ FIRST_FLIP;
    first_delay_im[0] <= split_a_im ^ FIRST_FLIP;
    second_delay_re[0] <= split_b_re ^ FIRST_FLIP;
    second_delay_im[0] <= split_b_im ^ FIRST_FLIP;
    merge_delay_re[0] <= core_out_re[0] ^ FIRST_FLIP;
    merge_delay_im[0] <= core_out_im[0] ^ FIRST_FLIP;
    bypass_delay_re[0] <= core_out_re[1] ^ FIRST_FLIP;
    bypass_delay_im[0] <= core_out_im[1] ^ FIRST_FLIP;
    for (int i = 1; i < EDGE_DELAY; i++) begin
      first_delay_re[i] <= ~first_delay_re[i-1];
      first_delay_im[i] <= ~first_delay_im[i-1];
      second_delay_re[i] <= ~second_delay_re[i-1];
      second_delay_im[i] <= ~second_delay_im[i-1];
      merge_delay_re[i] <= ~merge_delay_re[i-1];
      merge_delay_im[i] <= ~merge_delay_im[i-1];
      bypass_delay_re[i] <= ~bypass_delay_re[i-1];
      bypass_delay_im[i] <= ~bypass_delay_im[i-1];
    end
  end

  // two 128-point cores in lockstep
  logic signed [16:0] core_in_re [2];
  logic signed [16:0] core_in_im [2];

  assign core_in_re[0] = ~first_delay_re[EDGE_DELAY-1];
  assign core_in_im[0] = ~first_delay_im[EDGE_DELAY-1];
  assign core_in_re[1] = inverse ? edge_re : ~second_delay_re[EDGE_DELAY-1];
  assign core_in_im[1] = inverse ? edge_im : ~second_delay_im[EDGE_DELAY-1];

  slsd_det_core #(
    .OFFSET(CORE_OFFSET)
  ) u_core (
    .clk    (step_clk),
    .inverse(inverse),
    .count  (count),
    .in_re  (core_in_re),
    .in_im  (core_in_im),
    .out_re (core_out_re),
    .out_im (core_out_im)
  );

  // merge butterfly
  // It halves like every forward stage, and the inverse direction passes both paths through.
  logic signed [17:0] merge_sum_re;
  logic signed [17:0] merge_sum_im;
  logic signed [17:0] merge_diff_re;
  logic signed [17:0] merge_diff_im;

  assign merge_sum_re = 18'(~merge_delay_re[EDGE_DELAY-1]) + 18'(edge_re) + 18'sd1;
  assign merge_sum_im = 18'(~merge_delay_im[EDGE_DELAY-1]) + 18'(edge_im) + 18'sd1;
  assign merge_diff_re = 18'(~merge_delay_re[EDGE_DELAY-1]) - 18'(edge_re) + 18'sd1;
  assign merge_diff_im = 18'(~merge_delay_im[EDGE_DELAY-1]) - 18'(edge_im) + 18'sd1;

  always_ff @(posedge step_clk) begin
    if (inverse) begin
      out0_re <= ~merge_delay_re[EDGE_DELAY-1];
      out0_im <= ~merge_delay_im[EDGE_DELAY-1];
      out1_re <= ~bypass_delay_re[EDGE_DELAY-1];
      out1_im <= ~bypass_delay_im[EDGE_DELAY-1];
    end else begin
      out0_re <= 17'(merge_sum_re >>> 1);
      out0_im <= 17'(merge_sum_im >>> 1);
      out1_re <= 17'(merge_diff_re >>> 1);
      out1_im <= 17'(merge_diff_im >>> 1);
    end
  end

endmodule
