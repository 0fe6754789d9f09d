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
  logic signed [31:0] rotated_sum;
  logic signed [16:0] rotated;

  if (SUBTRACT) begin : gen_subtract
    assign rotated_sum = product_common - product_other + {17'd0, round_enable, 14'd0};
  end else begin : gen_add
    assign rotated_sum = product_common + product_other + {17'd0, round_enable, 14'd0};
  end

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
