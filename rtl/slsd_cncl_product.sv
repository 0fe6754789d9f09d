// Cancel three-stage product

module slsd_cncl_product (
  input  logic               clk,
  input  logic signed [16:0] sample,
  input  logic signed [16:0] factor,
  output logic [31:0]        product
);

  // partial products by 2-bit piece of the factor, the sign bit apart
  logic signed [7:0][18:0] pieces;
  logic signed [16:0]      sample_q;
  logic                    factor_negative;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      pieces[p] <= 19'(sample * signed'({1'b0, factor[2*p +: 2]}));
    end
    sample_q        <= sample;
    factor_negative <= factor[16];
  end

  // join the pieces into 4-bit digits, the top digit signed
  logic signed [2:0][20:0] low_digits;
  logic signed [21:0]      top_digit;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      low_digits[d] <= 21'(signed'(pieces[2*d])) + (21'(signed'(pieces[2*d+1])) << 2);
    end
    top_digit <= 22'(signed'(pieces[6])) + (22'(signed'(pieces[7])) << 2)
               - (factor_negative ? (22'(sample_q) << 4) : 22'd0);
  end

  // Add the digits modulo 2^32, which holds every result of the rotation.
  always_ff @(posedge clk) begin
    product <= 32'(signed'(low_digits[0]))
             + (32'(signed'(low_digits[1])) << 4)
             + (32'(signed'(low_digits[2])) << 8)
             + (32'(top_digit) << 12);
  end

endmodule
