// Eighth-turn twiddles

module slsd_det_eighth (
  input  logic               clk,
  input  logic [2:0]         select,
  input  logic signed [16:0] in_re [2],
  input  logic signed [16:0] in_im [2],
  output logic signed [16:0] out_re [2],
  output logic signed [16:0] out_im [2]
);

  // Every output is clamp((A * K + 512) >> 10), where A is x, y, their sum or
  // their difference, and K is 724 (cos(pi/4) at 1,024 for one, as in the
  // twiddle table) or 1,024 for the plain positions. A negated operand enters
  // as its inverse, one short, and the constant adds the missing K back.
  localparam logic [27:0] ROUNDING = 28'd512;

  // product as 1,024 A - 300 G, G = A on the eighth turns and 0 elsewhere
  // The rows of -G enter inverted with their ones in the constant, and every
  // row's sign bit enters inverted with its weight taken back in the constant.
  function automatic logic [27:0] offset(input logic scale, input logic correct);
    logic [27:0] value;
    value = ROUNDING + (correct ? (scale ? 28'd724 : 28'd1024) : 28'd0);
    value = value - (28'd1 << 27);
    for (int k = 0; k < 4; k++) begin
      value = value + (28'd1 << shift_of(k)) - (28'd1 << (shift_of(k) + 17));
    end
    return value;
  endfunction

  function automatic int shift_of(input int k);
    case (k)
      0: return 8;
      1: return 5;
      2: return 3;
      default: return 2;
    endcase
  endfunction

  // Brent-Kung adder
  function automatic logic [27:0] add(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 28; distance = distance * 2) begin
      for (int i = 2 * distance - 1; i < 28; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    for (int distance = 16; distance >= 1; distance = distance / 2) begin
      for (int i = 3 * distance - 1; i < 28; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return (a ^ b) ^ {generate_bits[26:0], carry_in};
  endfunction

  // product above the rounding point
  function automatic logic [17:0] multiply(input logic [17:0] operand, input logic scale, input logic correct);
    logic [17:0] gated;
    logic [27:0] rows [6];
    logic [27:0] sum [4];
    logic [27:0] carry [4];
    gated = scale ? operand : 18'd0;
    rows[0] = {~operand[17], operand[16:0], 10'd0};
    for (int k = 0; k < 4; k++) begin
      rows[k+1] = 28'({gated[17], ~gated[16:0]}) << shift_of(k);
    end
    rows[5] = offset(scale, correct);
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    return 18'(add(sum[3], carry[3], 1'b0) >> 10);
  endfunction

  function automatic logic signed [16:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd65535) begin
      return 17'sd65535;
    end else if (value < -18'sd65536) begin
      return -17'sd65536;
    end
    return value[16:0];
  endfunction

  // position flags: W8, -j, W8^3
  logic [2:0] position;

  always_ff @(posedge clk) begin
    position <= select;
  end

  logic eighth;
  logic quarter;
  logic three_eighths;
  logic scale;
  logic correct;

  assign eighth = position == 3'b101;
  assign quarter = position == 3'b110;
  assign three_eighths = position == 3'b111;
  assign scale = eighth || three_eighths;
  assign correct = quarter || three_eighths;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    // sum and difference of the parts
    // The first stage holds only the adders, because the parts arrive late.
    logic [17:0] x;
    logic [17:0] y;
    logic [17:0] sum;
    logic [17:0] difference;

    always_ff @(posedge clk) begin
      sum <= 18'(add(28'(in_re[lane]), 28'(in_im[lane]), 1'b0));
      difference <= 18'(add(28'(in_im[lane]), ~28'(in_re[lane]), 1'b1));
      x <= 18'(in_re[lane]);
      y <= 18'(in_im[lane]);
    end

    // pick the operands: x + y, y - x, -(x + y) and -x on the turns
    logic [17:0] re_operand;
    logic [17:0] im_operand;

    always_comb begin
      if (eighth) begin
        re_operand = sum;
        im_operand = difference;
      end else if (quarter) begin
        re_operand = y;
        im_operand = ~x;
      end else if (three_eighths) begin
        re_operand = difference;
        im_operand = ~sum;
      end else begin
        re_operand = x;
        im_operand = y;
      end
    end

    // constant products
    logic [17:0] re_product;
    logic [17:0] im_product;

    always_ff @(posedge clk) begin
      re_product <= multiply(re_operand, scale, 1'b0);
      im_product <= multiply(im_operand, scale, correct);
    end

    // clamp
    // The register holds the complement, so that the library's inverting flops
    // drive the outputs without inverters.
    logic [16:0] re_complement;
    logic [16:0] im_complement;

    always_ff @(posedge clk) begin
      re_complement <= ~clamp(re_product);
      im_complement <= ~clamp(im_product);
    end

    assign out_re[lane] = ~re_complement;
    assign out_im[lane] = ~im_complement;
  end

endmodule
