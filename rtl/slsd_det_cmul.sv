// Pipelined complex multiplier

module slsd_det_cmul #(
  parameter int A_W = 18,
  parameter int B_W = 14,
  parameter int SHIFT = 12,
  parameter int OUT_W = 18,
  parameter int LATE_STAGES = 0
) (
  input  logic                    clk,
  input  logic signed [A_W-1:0]   a_re,
  input  logic signed [A_W-1:0]   a_im,
  input  logic signed [B_W-1:0]   b_re,
  input  logic signed [B_W-1:0]   b_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int FULL_W = A_W + B_W + 1;
  localparam int SHIFTED_W = FULL_W - SHIFT;
  localparam int FACTOR_W = A_W < B_W ? B_W : A_W;
  localparam int CODED_W = A_W < B_W ? A_W : B_W;
  localparam int DIGITS = (CODED_W + 1) / 2;
  localparam int ROWS = 2 * DIGITS;
  localparam int ROW_W = FACTOR_W + 1;
  localparam int HEIGHT = ROWS + 3;
  localparam logic signed [OUT_W-1:0] OUT_MAX = {1'b0, {(OUT_W - 1){1'b1}}};
  localparam logic signed [OUT_W-1:0] OUT_MIN = {1'b1, {(OUT_W - 1){1'b0}}};

  if (SHIFT < 1 || SHIFTED_W < OUT_W) begin : gen_width_check
    $error("slsd_det_cmul: the shift must be at least 1 and leave OUT_W bits");
  end

  // Every row enters with its sign bit inverted, which adds 2^FACTOR_W at the
  // row's position. The constant takes these back off and adds the rounding half.
  function automatic logic [FULL_W-1:0] offset(input int rows);
    logic [FULL_W-1:0] value;
    value = FULL_W'(1) << (SHIFT - 1);
    for (int row = 0; row < rows; row++) begin
      value = value - (FULL_W'(1) << (2 * (row / 2) + FACTOR_W));
    end
    return value;
  endfunction

  localparam logic [FULL_W-1:0] OFFSET = offset(ROWS);

  // bits per column before the reduction
  // Rows 2k and 2k+1 sit at bit 2k. A negative digit adds its one at the row's
  // lowest bit, and the ones of the top digits enter as their sum, which keeps
  // that column within the Dadda height.
  function automatic int first_height(input int c);
    int count;
    count = OFFSET[c] ? 1 : 0;
    for (int r = 0; r < ROWS; r++) begin
      if (c >= 2 * (r / 2) && c < 2 * (r / 2) + ROW_W) begin
        count = count + 1;
      end
      if (c == 2 * (r / 2) && r < ROWS - 2) begin
        count = count + 1;
      end
    end
    if (c == ROWS - 2 || c == ROWS - 1) begin
      count = count + 1;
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
    $error("slsd_det_cmul: the Dadda plan does not fit");
  end

  // stages until two rows are left
  function automatic int tree_depth();
    int depth;
    depth = STAGES;
    for (int stage = STAGES; stage >= 0; stage--) begin
      bit done;
      done = 1'b1;
      for (int c = 0; c < FULL_W; c++) begin
        done = done && plan_height(stage, c) <= 2;
      end
      depth = done ? stage : depth;
    end
    return depth;
  endfunction

  // The last LATE_STAGES stages of the tree run after the product register,
  // in the cycle of the final add.
  localparam int EARLY_STAGES = tree_depth() - LATE_STAGES;

  if (LATE_STAGES < 0 || EARLY_STAGES < 0 || EARLY_STAGES >= STAGES) begin : gen_split_check
    $error("slsd_det_cmul: LATE_STAGES must lie within the tree");
  end

  // position of each column in the product register
  function automatic int saved_offset(input int column);
    int offset_bits;
    offset_bits = 0;
    for (int c = 0; c < column; c++) begin
      offset_bits = offset_bits + plan_height(EARLY_STAGES, c);
    end
    return offset_bits;
  endfunction

  localparam int SAVED_W = saved_offset(FULL_W);

  // operand registers
  logic signed [A_W-1:0] ar;
  logic signed [A_W-1:0] ai;
  logic signed [B_W-1:0] br;
  logic signed [B_W-1:0] bi;

  always_ff @(posedge clk) begin
    ar <= a_re;
    ai <= a_im;
    br <= b_re;
    bi <= b_im;
  end

  // Booth-code the narrower operand, which gives fewer rows.
  logic [FACTOR_W-1:0] factor_re;
  logic [FACTOR_W-1:0] factor_im;
  logic [CODED_W-1:0]  coded_re;
  logic [CODED_W-1:0]  coded_im;

  if (A_W < B_W) begin : gen_code_a
    assign factor_re = br;
    assign factor_im = bi;
    assign coded_re = ar;
    assign coded_im = ai;
  end else begin : gen_code_b
    assign factor_re = ar;
    assign factor_im = ai;
    assign coded_re = br;
    assign coded_im = bi;
  end

  // radix-4 Booth digits as {negative, two, one}
  function automatic logic [3*DIGITS-1:0] booth(input logic [CODED_W-1:0] b);
    logic [2*DIGITS:0] padded;
    logic [3*DIGITS-1:0] digits;
    padded = {(2 * DIGITS)'($signed(b)), 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      digits[3*k] = padded[2*k+1] ^ padded[2*k];
      digits[3*k+1] = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k])
                    | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
      digits[3*k+2] = padded[2*k+2];
    end
    return digits;
  endfunction

  // one partial product row, sign bit inverted
  function automatic logic [ROW_W-1:0] select_row(input logic [FACTOR_W-1:0] a, input logic [2:0] digit);
    logic [ROW_W-1:0] row;
    row = ({ROW_W{digit[0]}} & {a[FACTOR_W-1], a}) | ({ROW_W{digit[1]}} & {a, 1'b0});
    row = row ^ {ROW_W{digit[2]}};
    row[ROW_W-1] = ~row[ROW_W-1];
    return row;
  endfunction

  // full adder
  function automatic logic add_bit(input logic [2:0] bits);
    return bits[0] ^ bits[1] ^ bits[2];
  endfunction

  function automatic logic carry_bit(input logic [2:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
  endfunction

  // Brent-Kung adder
  function automatic logic [FULL_W:0] add(input logic [FULL_W-1:0] a, input logic [FULL_W-1:0] b, input logic carry_in);
    logic [FULL_W-1:0] generate_bits;
    logic [FULL_W-1:0] propagate_bits;
    int                top;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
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
    return {generate_bits[FULL_W-1], (a ^ b) ^ {generate_bits[FULL_W-2:0], carry_in}};
  endfunction

  // partial products
  logic [3*DIGITS-1:0] re_digits;
  logic [3*DIGITS-1:0] im_digits;
  logic [ROW_W-1:0]    re_rows [ROWS];
  logic [ROW_W-1:0]    im_rows [ROWS];
  logic [ROWS-1:0]     re_negatives;
  logic [ROWS-1:0]     im_negatives;

  assign re_digits = booth(coded_re);
  assign im_digits = booth(coded_im);

  // The product of the imaginary parts is subtracted by flipping the sign of
  // its digits.
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      re_rows[2*k] = select_row(factor_re, re_digits[3*k +: 3]);
      re_rows[2*k+1] = select_row(factor_im, im_digits[3*k +: 3] ^ 3'b100);
      im_rows[2*k] = select_row(factor_re, im_digits[3*k +: 3]);
      im_rows[2*k+1] = select_row(factor_im, re_digits[3*k +: 3]);
      re_negatives[2*k] = re_digits[3*k+2];
      re_negatives[2*k+1] = ~im_digits[3*k+2];
      im_negatives[2*k] = im_digits[3*k+2];
      im_negatives[2*k+1] = re_digits[3*k+2];
    end
  end

  // gather the bits by column
  logic [HEIGHT-1:0] re_heap [FULL_W];
  logic [HEIGHT-1:0] im_heap [FULL_W];

  always_comb begin
    int fill [FULL_W];
    for (int c = 0; c < FULL_W; c++) begin
      re_heap[c] = '0;
      im_heap[c] = '0;
      fill[c] = 0;
      if (OFFSET[c]) begin
        re_heap[c][0] = 1'b1;
        im_heap[c][0] = 1'b1;
        fill[c] = 1;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int j = 0; j < ROW_W; j++) begin
        if (2 * (r / 2) + j < FULL_W) begin
          re_heap[2*(r/2)+j][fill[2*(r/2)+j]] = re_rows[r][j];
          im_heap[2*(r/2)+j][fill[2*(r/2)+j]] = im_rows[r][j];
          fill[2*(r/2)+j] = fill[2*(r/2)+j] + 1;
        end
      end
    end
    for (int r = 0; r < ROWS - 2; r++) begin
      re_heap[2*(r/2)][fill[2*(r/2)]] = re_negatives[r];
      im_heap[2*(r/2)][fill[2*(r/2)]] = im_negatives[r];
      fill[2*(r/2)] = fill[2*(r/2)] + 1;
    end
    re_heap[ROWS-2][fill[ROWS-2]] = re_negatives[ROWS-2] ^ re_negatives[ROWS-1];
    im_heap[ROWS-2][fill[ROWS-2]] = im_negatives[ROWS-2] ^ im_negatives[ROWS-1];
    re_heap[ROWS-1][fill[ROWS-1]] = re_negatives[ROWS-2] & re_negatives[ROWS-1];
    im_heap[ROWS-1][fill[ROWS-1]] = im_negatives[ROWS-2] & im_negatives[ROWS-1];
  end

  // Dadda stages
  // Each column hands on its waiting bits, then its sums, then the carries
  // of the column below.
  logic [HEIGHT-1:0] re_saved [FULL_W];
  logic [HEIGHT-1:0] im_saved [FULL_W];

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [HEIGHT-1:0] re_in [FULL_W];
    logic [HEIGHT-1:0] im_in [FULL_W];
    logic [HEIGHT-1:0] re_out [FULL_W];
    logic [HEIGHT-1:0] im_out [FULL_W];

    if (stage == EARLY_STAGES) begin : gen_saved
      assign re_in = re_saved;
      assign im_in = im_saved;
    end else if (stage == 0) begin : gen_first
      assign re_in = re_heap;
      assign im_in = im_heap;
    end else begin : gen_next
      assign re_in = gen_stage[stage-1].re_out;
      assign im_in = gen_stage[stage-1].im_out;
    end

    always_comb begin
      int height;
      int full;
      int half;
      int wait_count;
      int carry_slot;
      for (int c = 0; c < FULL_W; c++) begin
        re_out[c] = '0;
        im_out[c] = '0;
      end
      for (int c = 0; c < FULL_W; c++) begin
        height = plan_height(stage, c);
        full = plan_full(stage, c);
        half = plan_half(stage, c);
        wait_count = height - 3 * full - 2 * half;
        carry_slot = plan_height(stage, c + 1) - 2 * plan_full(stage, c + 1) - plan_half(stage, c + 1);
        for (int i = 0; i < wait_count; i++) begin
          re_out[c][i] = re_in[c][3*full+2*half+i];
          im_out[c][i] = im_in[c][3*full+2*half+i];
        end
        for (int f = 0; f < full; f++) begin
          re_out[c][wait_count+f] = add_bit(re_in[c][3*f +: 3]);
          im_out[c][wait_count+f] = add_bit(im_in[c][3*f +: 3]);
          if (c + 1 < FULL_W) begin
            re_out[c+1][carry_slot+f] = carry_bit(re_in[c][3*f +: 3]);
            im_out[c+1][carry_slot+f] = carry_bit(im_in[c][3*f +: 3]);
          end
        end
        if (half == 1) begin
          re_out[c][wait_count+full] = re_in[c][3*full] ^ re_in[c][3*full+1];
          im_out[c][wait_count+full] = im_in[c][3*full] ^ im_in[c][3*full+1];
          if (c + 1 < FULL_W) begin
            re_out[c+1][carry_slot+full] = re_in[c][3*full] & re_in[c][3*full+1];
            im_out[c+1][carry_slot+full] = im_in[c][3*full] & im_in[c][3*full+1];
          end
        end
      end
    end
  end

  // product register
  // Only the bits that the tree holds at this stage are stored, all columns
  // included, so that the carry of the low bits is formed after the register.
  logic [HEIGHT-1:0] re_early [FULL_W];
  logic [HEIGHT-1:0] im_early [FULL_W];
  logic [SAVED_W-1:0] re_product;
  logic [SAVED_W-1:0] im_product;

  if (EARLY_STAGES == 0) begin : gen_save_heap
    assign re_early = re_heap;
    assign im_early = im_heap;
  end else begin : gen_save_tree
    assign re_early = gen_stage[EARLY_STAGES-1].re_out;
    assign im_early = gen_stage[EARLY_STAGES-1].im_out;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < FULL_W; c++) begin
      for (int i = 0; i < plan_height(EARLY_STAGES, c); i++) begin
        re_product[saved_offset(c)+i] <= re_early[c][i];
        im_product[saved_offset(c)+i] <= im_early[c][i];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < FULL_W; c++) begin
      re_saved[c] = '0;
      im_saved[c] = '0;
      for (int i = 0; i < plan_height(EARLY_STAGES, c); i++) begin
        re_saved[c][i] = re_product[saved_offset(c)+i];
        im_saved[c][i] = im_product[saved_offset(c)+i];
      end
    end
  end

  // add the last two rows
  logic [FULL_W-1:0] re_first_row;
  logic [FULL_W-1:0] re_second_row;
  logic [FULL_W-1:0] im_first_row;
  logic [FULL_W-1:0] im_second_row;

  always_comb begin
    for (int c = 0; c < FULL_W; c++) begin
      re_first_row[c] = gen_stage[STAGES-1].re_out[c][0];
      re_second_row[c] = gen_stage[STAGES-1].re_out[c][1];
      im_first_row[c] = gen_stage[STAGES-1].im_out[c][0];
      im_second_row[c] = gen_stage[STAGES-1].im_out[c][1];
    end
  end

  logic signed [SHIFTED_W-1:0] scaled_re;
  logic signed [SHIFTED_W-1:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= SHIFTED_W'(add(re_first_row, re_second_row, 1'b0) >> SHIFT);
    scaled_im <= SHIFTED_W'(add(im_first_row, im_second_row, 1'b0) >> SHIFT);
  end

  // saturate
  logic signed [OUT_W-1:0] limited_re;
  logic signed [OUT_W-1:0] limited_im;

  always_comb begin
    if (scaled_re > SHIFTED_W'(OUT_MAX)) begin
      limited_re = OUT_MAX;
    end else if (scaled_re < SHIFTED_W'(OUT_MIN)) begin
      limited_re = OUT_MIN;
    end else begin
      limited_re = OUT_W'(scaled_re);
    end
    if (scaled_im > SHIFTED_W'(OUT_MAX)) begin
      limited_im = OUT_MAX;
    end else if (scaled_im < SHIFTED_W'(OUT_MIN)) begin
      limited_im = OUT_MIN;
    end else begin
      limited_im = OUT_W'(scaled_im);
    end
  end

  // output registers
  // The last register holds the complement, so that the library's inverting
  // flops drive the outputs and follow the saturation without inverters.
  logic signed [OUT_W-1:0] complement_re;
  logic signed [OUT_W-1:0] complement_im;

  always_ff @(posedge clk) begin
    complement_re <= ~limited_re;
    complement_im <= ~limited_im;
  end

  assign out_re = ~complement_re;
  assign out_im = ~complement_im;

endmodule
