// Cancel lane

module slsd_cncl_lane (
  input  logic               clk,
  input  logic [17:0]        partial_sum,
  input  logic [17:0]        partial_carry,
  input  logic               low_carry,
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

  // The product rows left the constant 0x55560000 behind, which is added here
  // from bit 14 up, together with the rounding term on bit 14.
  localparam logic [17:0] ROW_CONSTANT = 18'h15558;

  // Return (a + b + carry_in) / 2 by a Sklansky carry tree.
  function automatic logic [16:0] fast_add(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] generate_bit;
    logic [17:0] propagate_bit;
    logic [17:0] half_sum;
    half_sum = a ^ b;
    generate_bit = a & b;
    propagate_bit = half_sum;
    generate_bit[0] = generate_bit[0] | (propagate_bit[0] & carry_in);
    for (int span = 1; span < 18; span = 2 * span) begin
      for (int i = 0; i < 18; i++) begin
        if ((i / span) % 2 == 1) begin
          generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[(i/span)*span-1]);
          propagate_bit[i] = propagate_bit[i] & propagate_bit[(i/span)*span-1];
        end
      end
    end
    return half_sum[17:1] ^ generate_bit[16:0];
  endfunction

  // take the product rows
  logic [17:0] product_sum;
  logic [17:0] product_carry;
  logic        product_low_carry;

  always_ff @(posedge clk) begin
    product_sum       <= partial_sum;
    product_carry     <= partial_carry;
    product_low_carry <= low_carry;
  end

  // add the product rows, the constant and the rounding term
  logic [17:0]        constant_row;
  logic [17:0]        merged_sum;
  logic [17:0]        merged_carry;
  logic signed [16:0] rotated;

  assign constant_row = ROW_CONSTANT | 18'(round_enable);
  assign merged_sum   = product_sum ^ product_carry ^ constant_row;
  assign merged_carry = {((product_sum[16:0] & product_carry[16:0]) | (product_sum[16:0] & constant_row[16:0])
                          | (product_carry[16:0] & constant_row[16:0])), 1'b0};

  always_ff @(posedge clk) begin
    rotated <= fast_add(merged_sum, merged_carry, product_low_carry);
  end

  // residual samples of the word, low one first
  // The high sample is taken every cycle, because only the cycle after a load
  // reads it.
  logic signed [15:0] residual_current;
  logic signed [15:0] residual_next;

  always_ff @(posedge clk) begin
    residual_current <= residual_load ? residual_low : residual_next;
    residual_next    <= residual_high;
  end

  // subtract and saturate
  logic signed [17:0] difference;
  logic               overflow;
  logic signed [15:0] limited;

  assign difference = 18'(residual_current) - 18'(rotated);
  assign overflow   = (difference[17:15] != 3'b000) && (difference[17:15] != 3'b111);
  assign limited    = overflow ? {difference[17], {15{~difference[17]}}} : difference[15:0];

  // collect the word
  // The low sample is held inverted, because the kit's flops have only an
  // inverted output and it then needs no inverter on either side.
  logic [15:0] write_low_inverted;
  logic        saturated_low;

  always_ff @(posedge clk) begin
    write_high         <= limited;
    write_low_inverted <= ~write_high;
    saturated_low      <= overflow;
  end

  assign write_low = ~write_low_inverted;

  assign saturated = saturated_low | overflow;

endmodule
