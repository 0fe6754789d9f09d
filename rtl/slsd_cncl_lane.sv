// Cancel lane

module slsd_cncl_lane (
  input  logic               clk,
  input  logic signed [15:0] recon_first,
  input  logic signed [15:0] recon_second,
  input  logic signed [15:0] factor_first,
  input  logic signed [15:0] factor_second,
  input  logic               residual_load,
  input  logic signed [15:0] residual_low,
  input  logic signed [15:0] residual_high,
  output logic signed [15:0] write_low,
  output logic signed [15:0] write_high,
  output logic               saturated
);

  // rounding enable, low in the base revision
  logic round_enable;

  slsd_tie_low u_round_tie (
    .value(round_enable)
  );

  // partial products by 4-bit digit of each factor
  // The top digit is signed, the lower three are unsigned.
  logic signed [3:0][19:0] partial_first;
  logic signed [3:0][19:0] partial_second;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      partial_first[d]  <= 20'(recon_first * signed'({1'b0, factor_first[4*d +: 4]}));
      partial_second[d] <= 20'(recon_second * signed'({1'b0, factor_second[4*d +: 4]}));
    end
    partial_first[3]  <= 20'(recon_first * signed'(factor_first[15:12]));
    partial_second[3] <= 20'(recon_second * signed'(factor_second[15:12]));
  end

  // assemble both products
  logic signed [31:0] product_first;
  logic signed [31:0] product_second;

  always_ff @(posedge clk) begin
    product_first  <= 32'(signed'(partial_first[0]))
                    + (32'(signed'(partial_first[1])) <<< 4)
                    + (32'(signed'(partial_first[2])) <<< 8)
                    + (32'(signed'(partial_first[3])) <<< 12);
    product_second <= 32'(signed'(partial_second[0]))
                    + (32'(signed'(partial_second[1])) <<< 4)
                    + (32'(signed'(partial_second[2])) <<< 8)
                    + (32'(signed'(partial_second[3])) <<< 12);
  end

  // sum, round and scale
  logic signed [31:0] rotated_sum;
  logic signed [16:0] rotated;

  assign rotated_sum = product_first + product_second + 32'({round_enable, 14'd0});

  always_ff @(posedge clk) begin
    rotated <= 17'(rotated_sum >>> 15);
  end

  // residual samples of the word, low one first
  logic signed [15:0] residual_current;
  logic signed [15:0] residual_next;

  always_ff @(posedge clk) begin
    if (residual_load) begin
      residual_current <= residual_low;
      residual_next    <= residual_high;
    end else begin
      residual_current <= residual_next;
    end
  end

  // subtract and saturate
  logic signed [17:0] difference;
  logic               overflow;
  logic signed [15:0] limited;

  assign difference = 18'(residual_current) - 18'(rotated);
  assign overflow   = (difference[17:15] != 3'b000) && (difference[17:15] != 3'b111);
  assign limited    = overflow ? {difference[17], {15{~difference[17]}}} : difference[15:0];

  // collect the word
  logic saturated_low;

  always_ff @(posedge clk) begin
    write_high    <= limited;
    write_low     <= write_high;
    saturated_low <= overflow;
  end

  assign saturated = saturated_low | overflow;

endmodule
