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

  localparam int FULL_W = 2 * IN_W + 1;
  localparam int SCALED_W = FULL_W - SHIFT;
  localparam int HEIGHT = IN_W + 6;

  // A square is the sum of x_i x_j 2^(i+j) over all bit pairs, so the pairs
  // i < j enter once at twice the weight. The pairs with the sign bit carry a
  // negative weight and enter inverted, and the constant takes back the ones
  // that the inversions add.
  function automatic logic [FULL_W-1:0] offset(input int width);
    logic [FULL_W-1:0] value;
    value = '0;
    for (int i = 0; i < width - 1; i++) begin
      value = value - (FULL_W'(2) << (i + width));
    end
    return value;
  endfunction

  localparam logic [FULL_W-1:0] OFFSET = offset(IN_W);

  // bits per column of both squares before the reduction
  function automatic int first_height(input int c);
    int count;
    count = OFFSET[c] ? 1 : 0;
    for (int i = 0; i < IN_W; i++) begin
      if (c == 2 * i) begin
        count = count + 2;
      end
      if (i < IN_W - 1 && c == i + IN_W) begin
        count = count + 2;
      end
      if (c - i - 1 > i && c - i - 1 < IN_W - 1) begin
        count = count + 2;
      end
    end
    return count;
  endfunction

  // Dadda plan: height, full adders and half adders of each column and stage
  localparam int STAGES = 8;
  localparam int PLAN_W = 24 * FULL_W * (STAGES + 1);

  function automatic logic [PLAN_W-1:0] dadda_plan(input int stages);
    logic [PLAN_W-1:0] plan;
    int                height [FULL_W];
    int                tallest;
    int                target;
    int                incoming;
    int                total;
    int                full;
    int                half;
    plan = '0;
    for (int c = 0; c < FULL_W; c++) begin
      height[c] = first_height(c);
    end
    for (int stage = 0; stage < stages; stage++) begin
      tallest = 0;
      for (int c = 0; c < FULL_W; c++) begin
        tallest = height[c] > tallest ? height[c] : tallest;
      end
      target = 2;
      for (int step = 0; step < 8; step++) begin
        target = target * 3 / 2 < tallest ? target * 3 / 2 : target;
      end
      incoming = 0;
      for (int c = 0; c < FULL_W; c++) begin
        total = height[c] + incoming;
        full = tallest > 2 && total > target ? (total - target) / 2 : 0;
        half = tallest > 2 && total > target ? (total - target) % 2 : 0;
        plan[24*(stage*FULL_W+c) +: 24] = {8'(height[c]), 8'(full), 8'(half)};
        height[c] = total - 2 * full - half;
        incoming = full + half;
      end
    end
    for (int c = 0; c < FULL_W; c++) begin
      plan[24*(stages*FULL_W+c) +: 24] = {8'(height[c]), 16'd0};
    end
    return plan;
  endfunction

  localparam logic [PLAN_W-1:0] PLAN = dadda_plan(STAGES);

  function automatic int plan_height(input int stage, input int c);
    return c < FULL_W ? int'(PLAN[24*(stage*FULL_W+c)+16 +: 8]) : 0;
  endfunction

  function automatic int plan_full(input int stage, input int c);
    return c < FULL_W ? int'(PLAN[24*(stage*FULL_W+c)+8 +: 8]) : 0;
  endfunction

  function automatic int plan_half(input int stage, input int c);
    return c < FULL_W ? int'(PLAN[24*(stage*FULL_W+c) +: 8]) : 0;
  endfunction

  function automatic bit plan_fits(input int stages);
    bit fits;
    fits = 1'b1;
    for (int c = 0; c < FULL_W; c++) begin
      fits = fits && first_height(c) <= HEIGHT && plan_height(stages, c) <= 2;
      for (int stage = 0; stage < stages; stage++) begin
        fits = fits && 3 * plan_full(stage, c) + 2 * plan_half(stage, c) <= plan_height(stage, c);
      end
    end
    return fits;
  endfunction

  if (!plan_fits(STAGES)) begin : gen_plan_check
    $error("slsd_det_square: the Dadda plan does not fit");
  end


  // operand registers
  logic signed [IN_W-1:0] re;
  logic signed [IN_W-1:0] im;

  always_ff @(posedge clk) begin
    re <= in_re;
    im <= in_im;
  end

  // gather the bits by column
  // Both squares go into one heap.
  logic [HEIGHT-1:0] heap [FULL_W];

  always_comb begin
    int fill [FULL_W];
    for (int c = 0; c < FULL_W; c++) begin
      heap[c] = '0;
      fill[c] = 0;
      if (OFFSET[c]) begin
        heap[c][0] = 1'b1;
        fill[c] = 1;
      end
    end
    for (int i = 0; i < IN_W; i++) begin
      heap[2*i][fill[2*i]] = re[i];
      heap[2*i][fill[2*i]+1] = im[i];
      fill[2*i] = fill[2*i] + 2;
      for (int j = i + 1; j < IN_W - 1; j++) begin
        heap[i+j+1][fill[i+j+1]] = re[i] & re[j];
        heap[i+j+1][fill[i+j+1]+1] = im[i] & im[j];
        fill[i+j+1] = fill[i+j+1] + 2;
      end
      if (i < IN_W - 1) begin
        heap[i+IN_W][fill[i+IN_W]] = ~(re[i] & re[IN_W-1]);
        heap[i+IN_W][fill[i+IN_W]+1] = ~(im[i] & im[IN_W-1]);
        fill[i+IN_W] = fill[i+IN_W] + 2;
      end
    end
  end

  // Dadda stages
  // Each column hands on its waiting bits, then its sums, then the carries
  // of the column below.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [HEIGHT-1:0] bits_in [FULL_W];
    logic [HEIGHT-1:0] bits_out [FULL_W];

    if (stage == 0) begin : gen_first
      assign bits_in = heap;
    end else begin : gen_next
      assign bits_in = gen_stage[stage-1].bits_out;
    end

    always_comb begin
      int height;
      int full;
      int half;
      int wait_count;
      int carry_slot;
      for (int c = 0; c < FULL_W; c++) begin
        bits_out[c] = '0;
      end
      for (int c = 0; c < FULL_W; c++) begin
        height = plan_height(stage, c);
        full = plan_full(stage, c);
        half = plan_half(stage, c);
        wait_count = height - 3 * full - 2 * half;
        carry_slot = plan_height(stage, c + 1) - 2 * plan_full(stage, c + 1) - plan_half(stage, c + 1);
        for (int i = 0; i < wait_count; i++) begin
          bits_out[c][i] = bits_in[c][3*full+2*half+i];
        end
        for (int f = 0; f < full; f++) begin
          bits_out[c][wait_count+f] = add_bit(bits_in[c][3*f +: 3]);
          if (c + 1 < FULL_W) begin
            bits_out[c+1][carry_slot+f] = carry_bit(bits_in[c][3*f +: 3]);
          end
        end
        if (half == 1) begin
          bits_out[c][wait_count+full] = bits_in[c][3*full] ^ bits_in[c][3*full+1];
          if (c + 1 < FULL_W) begin
            bits_out[c+1][carry_slot+full] = bits_in[c][3*full] & bits_in[c][3*full+1];
          end
        end
      end
    end
  end

  // full adder
  function automatic logic add_bit(input logic [2:0] bits);
    return bits[0] ^ bits[1] ^ bits[2];
  endfunction

  function automatic logic carry_bit(input logic [2:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
  endfunction

  // Brent-Kung adder
  function automatic logic [FULL_W-1:0] add(input logic [FULL_W-1:0] a, input logic [FULL_W-1:0] b);
    logic [FULL_W-1:0] generate_bits;
    logic [FULL_W-1:0] propagate_bits;
    int                top;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    top = 1;
    for (int distance = 1; distance < FULL_W; distance = distance * 2) begin
      top = distance;
      for (int i = 2 * distance - 1; i < FULL_W; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    for (int distance = top; distance >= 1; distance = distance / 2) begin
      for (int i = 3 * distance - 1; i < FULL_W; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return (a ^ b) ^ {generate_bits[FULL_W-2:0], 1'b0};
  endfunction

  // carry-save sum
  logic [FULL_W-1:0] first_row;
  logic [FULL_W-1:0] second_row;

  always_ff @(posedge clk) begin
    for (int c = 0; c < FULL_W; c++) begin
      first_row[c] <= gen_stage[STAGES-1].bits_out[c][0];
      second_row[c] <= gen_stage[STAGES-1].bits_out[c][1];
    end
  end

  // add, scale and saturate
  logic [FULL_W-1:0]   total;
  logic [SCALED_W-1:0] scaled;

  assign total = add(first_row, second_row);
  assign scaled = total[FULL_W-1:SHIFT];

  // The register holds the complement, so that the library's inverting flops
  // drive the output without inverters.
  logic [OUT_W-1:0] complement;

  always_ff @(posedge clk) begin
    if (SCALED_W > OUT_W && scaled > SCALED_W'({OUT_W{1'b1}})) begin
      complement <= '0;
    end else begin
      complement <= ~OUT_W'(scaled);
    end
  end

  assign metric = ~complement;

endmodule
