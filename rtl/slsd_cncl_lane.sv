// Cancel lane

module slsd_cncl_lane #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               clk,
  input  logic [31:0]        product_common,
  input  logic [31:0]        product_other,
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

  // combine, round and scale
  // The add is split at bit 15 over two stages, the low part first, so that
  // only the carry crosses the register.
  logic [31:0]        other_term;
  logic [16:0]        low_sum;
  logic [16:0]        high_common;
  logic [16:0]        high_other;
  logic signed [16:0] rotated;

  assign other_term = SUBTRACT ? ~product_other : product_other;

  always_ff @(posedge clk) begin
    low_sum     <= 17'(product_common[14:0]) + 17'(other_term[14:0]) + 17'(SUBTRACT)
                 + {2'b00, round_enable, 14'd0};
    high_common <= product_common[31:15];
    high_other  <= other_term[31:15];
  end

  always_ff @(posedge clk) begin
    rotated <= high_common + high_other + 17'(low_sum[16:15]);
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
