// Cancel lane

module slsd_cncl_lane (
  input  logic               clk,
  input  logic [23:0]        partial_sum,
  input  logic [23:0]        partial_carry,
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

  // Return a + b + carry_in by a Sklansky carry tree. Both adds of the lane
  // are written out, because a plain add may be built as a ripple chain.
  function automatic logic [17:0] fast_add(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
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
    return half_sum ^ {generate_bit[16:0], carry_in};
  endfunction

  // Return the carry out of a + b over six bits.
  function automatic logic carry_out(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] generate_bit;
    logic [5:0] propagate_bit;
    generate_bit = a & b;
    propagate_bit = a ^ b;
    for (int i = 1; i < 6; i += 2) begin
      generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-1]);
      propagate_bit[i] = propagate_bit[i] & propagate_bit[i-1];
    end
    generate_bit[3] = generate_bit[3] | (propagate_bit[3] & generate_bit[1]);
    return generate_bit[5] | (propagate_bit[5] & generate_bit[3]);
  endfunction

  // take the product rows from bit 8 up
  logic [23:0] product_sum;
  logic [23:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum;
    product_carry <= partial_carry;
  end

  // add the product rows from bit 14 up, the constant and the rounding term,
  // with the carry out of bits 8 to 13
  logic               low_carry;
  logic [17:0]        constant_row;
  logic [17:0]        merged_sum;
  logic [17:0]        merged_carry;
  logic signed [16:0] rotated;

  assign low_carry    = carry_out(product_sum[5:0], product_carry[5:0]);
  assign constant_row = ROW_CONSTANT | 18'(round_enable);
  assign merged_sum   = product_sum[23:6] ^ product_carry[23:6] ^ constant_row;
  assign merged_carry = {((product_sum[22:6] & product_carry[22:6]) | (product_sum[22:6] & constant_row[16:0])
                          | (product_carry[22:6] & constant_row[16:0])), 1'b0};

  always_ff @(posedge clk) begin
    rotated <= 17'(fast_add(merged_sum, merged_carry, low_carry) >> 1);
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

  assign difference = fast_add(18'(residual_current), ~18'(rotated), 1'b1);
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
