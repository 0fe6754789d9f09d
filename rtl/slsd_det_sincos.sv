// Cosine and sine table

module slsd_det_sincos
  import slsd_det_tables::*;
(
  input  logic               clk,
  input  logic [9:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // fold both onto the quarter wave
  logic [9:0]  cosine_index;
  logic [8:0]  sine_fold;
  logic [8:0]  cosine_fold;
  logic [15:0] sine_magnitude;
  logic [15:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign cosine_index = index + 10'd256;
  assign sine_fold = index[8] ? 9'd256 - {1'b0, index[7:0]} : {1'b0, index[7:0]};
  assign cosine_fold = cosine_index[8] ? 9'd256 - {1'b0, cosine_index[7:0]} : {1'b0, cosine_index[7:0]};

  always_ff @(posedge clk) begin
    sine_magnitude <= quarter_sine(sine_fold);
    cosine_magnitude <= quarter_sine(cosine_fold);
    sine_negative <= index[9];
    cosine_negative <= cosine_index[9];
  end

  // apply the half-wave sign
  always_ff @(posedge clk) begin
    sine <= sine_negative ? -$signed(sine_magnitude) : $signed(sine_magnitude);
    cosine <= cosine_negative ? -$signed(cosine_magnitude) : $signed(cosine_magnitude);
  end

endmodule
