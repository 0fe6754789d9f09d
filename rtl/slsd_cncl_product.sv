// Cancel two-stage product

module slsd_cncl_product (
  input  logic               clk,
  input  logic signed [16:0] sample,
  input  logic signed [16:0] factor,
  output logic [31:0]        product
);

  // partial products by 4-bit digit of the factor, the top digit signed
  logic signed [2:0][20:0] low_digits;
  logic signed [21:0]      top_digit;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      low_digits[d] <= 21'(sample * signed'({1'b0, factor[4*d +: 4]}));
    end
    top_digit <= 22'(sample * signed'(factor[16:12]));
  end

  // Add the digits modulo 2^32, which holds every result of the rotation.
  always_ff @(posedge clk) begin
    product <= 32'(signed'(low_digits[0]))
             + (32'(signed'(low_digits[1])) << 4)
             + (32'(signed'(low_digits[2])) << 8)
             + (32'(top_digit) << 12);
  end

endmodule
