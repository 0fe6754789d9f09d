// Delay-feedback Walsh-Hadamard stage

module slsd_det_wht_stage #(
  parameter int SPAN = 64,
  parameter int OFFSET = 0,
  parameter int IN_W = 5
) (
  input  logic                  clk,
  input  logic [6:0]            count,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic signed [IN_W:0]   out_re,
  output logic signed [IN_W:0]   out_im
);

  logic [6:0] index;
  logic       upper;

  assign index = count - 7'(OFFSET);
  assign upper = (index & 7'(SPAN)) == 7'd0;

  // delay line
  // Every second tap holds the complement, the last one included. The flops
  // have only an inverted output, so a chain of true copies would need an
  // inverter behind every flop.
  localparam logic [IN_W:0] FIRST_FLIP = SPAN % 2 == 1 ? '1 : '0;

  logic signed [IN_W:0] delay_re [SPAN];
  logic signed [IN_W:0] delay_im [SPAN];
  logic signed [IN_W:0] head_re;
  logic signed [IN_W:0] head_im;

  assign head_re = ~delay_re[SPAN-1];
  assign head_im = ~delay_im[SPAN-1];

  always_ff @(posedge clk) begin
    delay_re[0] <= (upper ? (IN_W + 1)'(in_re) : head_re - (IN_W + 1)'(in_re)) ^ FIRST_FLIP;
    delay_im[0] <= (upper ? (IN_W + 1)'(in_im) : head_im - (IN_W + 1)'(in_im)) ^ FIRST_FLIP;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= ~delay_re[i-1];
      delay_im[i] <= ~delay_im[i-1];
    end
    out_re <= upper ? head_re : head_re + (IN_W + 1)'(in_re);
    out_im <= upper ? head_im : head_im + (IN_W + 1)'(in_im);
  end

endmodule
