// Cosine and sine table

module slsd_det_sincos
  import slsd_det_tables::*;
(
  input  logic               clk,
  input  logic [9:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // Both values come from the first eighth of the wave. The tables hold the
  // sine and the cosine at the angles 0 to 127, and at 128, the middle of the
  // quarter wave, both are equal.
  function automatic logic [15*128-1:0] eighth_table(input logic cosine_side);
    logic [15*128-1:0] table_bits;
    for (int g = 0; g < 128; g++) begin
      table_bits[15*g +: 15] = 15'(quarter_sine(cosine_side ? 9'(256 - g) : 9'(g)));
    end
    return table_bits;
  endfunction

  localparam logic [15*128-1:0] SINE_TABLE = eighth_table(1'b0);
  localparam logic [15*128-1:0] COSINE_TABLE = eighth_table(1'b1);
  localparam logic [14:0] MIDDLE = 15'(quarter_sine(9'd128));

  // fold onto the first eighth
  logic [7:0]  angle;
  logic [14:0] near;
  logic [14:0] far;
  logic        swap;

  assign angle = index[7] ? 8'd0 - index[7:0] : index[7:0];
  assign near = angle[7] ? MIDDLE : SINE_TABLE[15*angle[6:0] +: 15];
  assign far = angle[7] ? MIDDLE : COSINE_TABLE[15*angle[6:0] +: 15];
  assign swap = index[8] ^ index[7];

  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  always_ff @(posedge clk) begin
    sine_magnitude <= swap ? far : near;
    cosine_magnitude <= swap ? near : far;
    sine_negative <= index[9];
    cosine_negative <= index[9] ^ index[8];
  end

  // apply the half-wave sign
  // The registers hold the complement, so that the library's inverting flops
  // drive the outputs without inverters.
  logic [15:0] sine_complement;
  logic [15:0] cosine_complement;

  always_ff @(posedge clk) begin
    sine_complement <= ~(sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude});
    cosine_complement <= ~(cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude});
  end

  assign sine = ~sine_complement;
  assign cosine = ~cosine_complement;

endmodule
