// Squared magnitude

module slsd_det_square #(
  parameter int IN_W = 24,
  parameter int SHIFT = 12,
  parameter int OUT_W = 32
) (
  input  logic                   clk,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic [OUT_W-1:0]       metric
);

  // Each operand is cut in four-bit parts, the top one signed.
  localparam int PART = 4;
  localparam int PARTS = (IN_W + PART - 1) / PART;
  localparam int TOP_W = IN_W - PART * (PARTS - 1);
  localparam int PART_W = PART + 1;
  localparam int GROUPS = (PARTS + 1) / 2;
  localparam int FULL_W = 2 * IN_W + 1;
  localparam int PRODUCT_W = IN_W + PART_W;
  localparam int SCALED_W = FULL_W - SHIFT;

  // adders
  // The sums are written as carry-save trees and prefix adders because
  // synthesis builds ripple-carry adders from plain additions.
  function automatic logic [FULL_W-1:0] add_fast(input logic [FULL_W-1:0] a, input logic [FULL_W-1:0] b);
    logic [FULL_W-1:0] generate_bits;
    logic [FULL_W-1:0] propagate_bits;
    logic [FULL_W-1:0] generate_next;
    logic [FULL_W-1:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < FULL_W; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < FULL_W; i++) begin
        if ((i / distance) % 2 == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / distance) * distance - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[(i / distance) * distance - 1];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[FULL_W-2:0], 1'b0};
  endfunction

  function automatic logic [FULL_W-1:0] add_six(input logic [FULL_W-1:0] rows [6]);
    logic [FULL_W-1:0] sum [4];
    logic [FULL_W-1:0] carry [4];
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    return add_fast(sum[3], carry[3]);
  endfunction

  // Rows of a times a signed part, the top row negated as its inverse plus one.
  function automatic logic [FULL_W-1:0] multiply(input logic signed [IN_W-1:0] a, input logic [PART_W-1:0] b);
    logic [FULL_W-1:0] rows [6];
    logic [FULL_W-1:0] wide;
    wide = FULL_W'(a);
    for (int j = 0; j < PART_W - 1; j++) begin
      rows[j] = b[j] ? wide << j : '0;
    end
    rows[PART_W-1] = ~(b[PART_W-1] ? wide << (PART_W - 1) : '0);
    rows[5] = FULL_W'(1);
    return add_six(rows);
  endfunction

  // parts of each operand
  logic signed [PART_W-1:0] re_part [PARTS];
  logic signed [PART_W-1:0] im_part [PARTS];

  always_comb begin
    for (int p = 0; p < PARTS - 1; p++) begin
      re_part[p] = PART_W'(in_re[p*PART +: PART]);
      im_part[p] = PART_W'(in_im[p*PART +: PART]);
    end
    re_part[PARTS-1] = PART_W'($signed(in_re[IN_W-1 -: TOP_W]));
    im_part[PARTS-1] = PART_W'($signed(in_im[IN_W-1 -: TOP_W]));
  end

  // partial products
  logic signed [PRODUCT_W-1:0] re_product [PARTS];
  logic signed [PRODUCT_W-1:0] im_product [PARTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      re_product[p] <= PRODUCT_W'(multiply(in_re, re_part[p]));
      im_product[p] <= PRODUCT_W'(multiply(in_im, im_part[p]));
    end
  end

  // sums of part pairs
  logic [FULL_W-1:0] group_next [GROUPS];
  logic [FULL_W-1:0] group_sum [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [FULL_W-1:0] rows [6];
      for (int r = 0; r < 6; r++) begin
        rows[r] = '0;
      end
      rows[0] = FULL_W'(re_product[2*g]);
      rows[1] = FULL_W'(im_product[2*g]);
      if (2 * g + 1 < PARTS) begin
        rows[2] = FULL_W'(re_product[2*g+1]) << PART;
        rows[3] = FULL_W'(im_product[2*g+1]) << PART;
      end
      group_next[g] = add_six(rows);
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_next;
  end

  // total, scale and saturate
  logic [FULL_W-1:0]   total;
  logic [SCALED_W-1:0] scaled;

  always_comb begin
    logic [FULL_W-1:0] rows [6];
    for (int r = 0; r < 6; r++) begin
      rows[r] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      rows[g] = group_sum[g] << (2 * PART * g);
    end
    total = add_six(rows);
  end

  assign scaled = total[FULL_W-1:SHIFT];

  always_ff @(posedge clk) begin
    if (SCALED_W > OUT_W && scaled > SCALED_W'({OUT_W{1'b1}})) begin
      metric <= '1;
    end else begin
      metric <= OUT_W'(scaled);
    end
  end

  if (GROUPS > 6) begin : gen_width_check
    $error("slsd_det_square: the operand is wider than 24 bits");
  end

endmodule
