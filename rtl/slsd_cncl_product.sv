// Cancel two-step product

module slsd_cncl_product #(
  parameter bit NEGATE_SECOND = 1'b0
) (
  input  logic                  clk,
  input  logic signed [15:0]    first_early,
  input  logic signed [15:0]    second_early,
  input  logic [3:0][2:0]       first_low,
  input  logic [3:0][2:0]       second_low,
  input  logic signed [15:0]    first_late,
  input  logic signed [15:0]    second_late,
  input  logic [3:0][2:0]       first_high,
  input  logic [3:0][2:0]       second_high,
  output logic [23:0]           partial_sum,
  output logic [23:0]           partial_carry
);

  // The sum of first * factor and second * factor is built from radix-4 Booth
  // rows, four digits of each factor a step. Each row carries its sign bit
  // inverted, and the constant that this leaves is added after the last step.
  // The second step ends at the lane's registers, and the lane reduces bits
  // 8 to 13 to a carry.

  // Return one row, the digit's multiple of the sample, inverted when negative.
  function automatic logic [16:0] booth_row(input logic [15:0] sample, input logic [2:0] digit,
                                            input logic negate);
    logic [16:0] multiple;
    multiple = ({17{digit[0]}} & {sample[15], sample}) | ({17{digit[1]}} & {sample, 1'b0});
    multiple = multiple ^ {17{digit[2] ^ negate}};
    return {~multiple[16], multiple[15:0]};
  endfunction

  // Return the carry out of a + b + carry_in over four bits.
  function automatic logic carry_out(input logic [3:0] a, input logic [3:0] b, input logic carry_in);
    logic [3:0] generate_bit;
    logic [3:0] propagate_bit;
    generate_bit = a & b;
    propagate_bit = a ^ b;
    generate_bit[0] = generate_bit[0] | (propagate_bit[0] & carry_in);
    generate_bit[1] = generate_bit[1] | (propagate_bit[1] & generate_bit[0]);
    generate_bit[3] = generate_bit[3] | (propagate_bit[3] & generate_bit[2]);
    propagate_bit[3] = propagate_bit[3] & propagate_bit[2];
    return generate_bit[3] | (propagate_bit[3] & generate_bit[1]);
  endfunction

  // rows of the low digits, each negative flag placed in the next row's gap
  logic [3:0][24:0] first_rows_low;
  logic [3:0][24:0] second_rows_low;
  logic [24:0]      last_flags_low;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      first_rows_low[d]  = 25'(booth_row(first_early, first_low[d], 1'b0)) << (2 * d);
      second_rows_low[d] = 25'(booth_row(second_early, second_low[d], NEGATE_SECOND)) << (2 * d);
    end
    for (int d = 1; d < 4; d++) begin
      first_rows_low[d][2*d-2]  = first_low[d-1][2];
      second_rows_low[d][2*d-2] = second_low[d-1][2] ^ NEGATE_SECOND;
    end
    last_flags_low    = '0;
    last_flags_low[6] = first_low[3][2] ^ second_low[3][2] ^ NEGATE_SECOND;
    last_flags_low[7] = first_low[3][2] & (second_low[3][2] ^ NEGATE_SECOND);
  end

  // compress the low step to two rows
  logic [24:0] sum_low;
  logic [24:0] carry_low;

  always_comb begin
    logic [5:0][24:0] level_one;
    logic [3:0][24:0] level_two;
    logic [2:0][24:0] level_three;
    {level_one[0], level_one[1]} = compress(first_rows_low[0], first_rows_low[1], first_rows_low[2]);
    {level_one[2], level_one[3]} = compress(first_rows_low[3], second_rows_low[0], second_rows_low[1]);
    {level_one[4], level_one[5]} = compress(second_rows_low[2], second_rows_low[3], last_flags_low);
    {level_two[0], level_two[1]} = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[2], level_two[3]} = compress(level_one[3], level_one[4], level_one[5]);
    {level_three[0], level_three[1]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    {sum_low, carry_low} = compress(level_three[0], level_three[1], level_three[2]);
  end

  // Keep bits 4 and up, and only the carry out of the four bits below them,
  // which have few rows and settle early.
  logic [20:0] early_sum;
  logic [20:0] early_carry;
  logic        early_low_carry;

  always_ff @(posedge clk) begin
    early_sum       <= sum_low[24:4];
    early_carry     <= carry_low[24:4];
    early_low_carry <= carry_out(sum_low[3:0], carry_low[3:0], 1'b0);
  end

  // Reduce bits 4 to 7, which no high row reaches, to a carry into bit 8.
  logic early_middle_carry;

  assign early_middle_carry = carry_out(early_sum[3:0], early_carry[3:0], early_low_carry);

  // rows of the high digits from bit 8 up, with the low step's result
  logic [3:0][23:0] first_rows_high;
  logic [3:0][23:0] second_rows_high;
  logic [23:0]      last_flags_high;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      first_rows_high[d]  = 24'(booth_row(first_late, first_high[d], 1'b0)) << (2 * d);
      second_rows_high[d] = 24'(booth_row(second_late, second_high[d], NEGATE_SECOND)) << (2 * d);
    end
    for (int d = 1; d < 4; d++) begin
      first_rows_high[d][2*d-2]  = first_high[d-1][2];
      second_rows_high[d][2*d-2] = second_high[d-1][2] ^ NEGATE_SECOND;
    end
    last_flags_high    = '0;
    last_flags_high[0] = early_middle_carry;
    last_flags_high[6] = first_high[3][2] ^ second_high[3][2] ^ NEGATE_SECOND;
    last_flags_high[7] = first_high[3][2] & (second_high[3][2] ^ NEGATE_SECOND);
  end

  // compress the high step to two rows, modulo 2^32
  logic [23:0] sum_high;
  logic [23:0] carry_high;

  always_comb begin
    logic [5:0][23:0] level_one;
    logic [5:0][23:0] level_two;
    logic [3:0][23:0] level_three;
    logic [2:0][23:0] level_four;
    {level_one[0], level_one[1]} = compress_high(first_rows_high[0], first_rows_high[1], first_rows_high[2]);
    {level_one[2], level_one[3]} = compress_high(first_rows_high[3], second_rows_high[0], second_rows_high[1]);
    {level_one[4], level_one[5]} = compress_high(second_rows_high[2], second_rows_high[3], last_flags_high);
    {level_two[0], level_two[1]} = compress_high(level_one[0], level_one[1], level_one[2]);
    {level_two[2], level_two[3]} = compress_high(level_one[3], level_one[4], level_one[5]);
    level_two[4] = 24'(early_sum[20:4]);
    level_two[5] = 24'(early_carry[20:4]);
    {level_three[0], level_three[1]} = compress_high(level_two[0], level_two[1], level_two[2]);
    {level_three[2], level_three[3]} = compress_high(level_two[3], level_two[4], level_two[5]);
    {level_four[0], level_four[1]} = compress_high(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    {sum_high, carry_high} = compress_high(level_four[0], level_four[1], level_four[2]);
  end

  assign partial_sum   = sum_high;
  assign partial_carry = carry_high;

  // Return the sum and carry rows of three rows.
  function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [23:0] carry;
    carry = (a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]);
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

  function automatic logic [47:0] compress_high(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [22:0] carry;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

endmodule
