// 128-point radix-2^2 core, two lanes

module slsd_det_core #(
  parameter int OFFSET = 0
) (
  input  logic               clk,
  input  logic               inverse,
  input  logic [6:0]         count,
  input  logic signed [16:0] in_re [2],
  input  logic signed [16:0] in_im [2],
  output logic signed [16:0] out_re [2],
  output logic signed [16:0] out_im [2]
);

  // stage spans, twiddle kinds and the step each one starts at
  localparam int NUM_STAGES = 7;
  localparam int SPANS [NUM_STAGES] = '{64, 32, 16, 8, 4, 2, 1};
  localparam int MODES [NUM_STAGES] = '{1, 3, 1, 3, 1, 2, 0};
  localparam int STARTS [NUM_STAGES] = '{0, 65, 101, 118, 130, 135, 140};

  logic signed [16:0] link_re [NUM_STAGES + 1][2];
  logic signed [16:0] link_im [NUM_STAGES + 1][2];

  assign link_re[0] = in_re;
  assign link_im[0] = in_im;

  for (genvar s = 0; s < NUM_STAGES; s++) begin : gen_stage
    slsd_det_stage #(
      .SPAN   (SPANS[s]),
      .OFFSET (OFFSET + STARTS[s]),
      .TWIDDLE(MODES[s])
    ) u_stage (
      .clk    (clk),
      .inverse(inverse),
      .count  (count),
      .in_re  (link_re[s]),
      .in_im  (link_im[s]),
      .out_re (link_re[s+1]),
      .out_im (link_im[s+1])
    );
  end

  assign out_re = link_re[NUM_STAGES];
  assign out_im = link_im[NUM_STAGES];

endmodule
