// S-SSS identity search

module slsd_det_sss
  import slsd_det_tables::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clock_test_enable,
  input  logic               active,
  input  logic               clear,
  input  logic               root,
  input  logic               z_valid,
  input  logic               z_start,
  input  logic [1:0]         z_pass,
  input  logic [6:0]         z_element,
  input  logic signed [3:0]  z_re,
  input  logic signed [3:0]  z_im,
  output logic               done,
  output logic [16:0]        metric,
  output logic [8:0]         best_id,
  output logic signed [10:0] best_re,
  output logic signed [10:0] best_im
);

  localparam int SHIFTS = 112;
  localparam int TRANSFORM_LATENCY = 135;
  localparam int OUTPUTS = 3 * 128;

  logic search_clk;

  slsd_clock_gate u_gate (
    .clk        (clk),
    .enable     (active || !rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (search_clk)
  );

  // first sequence's sign on the element, energy in the first pass
  logic [5:0]         m0;
  logic [7:0]         m0_sum;
  logic [6:0]         m0_index;
  logic               first_negative;
  logic signed [4:0]  signed_re;
  logic signed [4:0]  signed_im;
  logic [13:0]        energy;

  assign m0 = 6'(15 * z_pass) + (root ? 6'd5 : 6'd0);
  assign m0_sum = {1'b0, z_element} + {2'b00, m0};
  assign m0_index = m0_sum >= 8'd127 ? 7'(m0_sum - 8'd127) : m0_sum[6:0];
  assign first_negative = X0_SEQUENCE[m0_index];

  always_ff @(posedge search_clk) begin
    if (z_valid) begin
      signed_re <= first_negative ? -5'(z_re) : 5'(z_re);
      signed_im <= first_negative ? -5'(z_im) : 5'(z_im);
    end else begin
      signed_re <= '0;
      signed_im <= '0;
    end
    if (clear) begin
      energy <= '0;
    end else if (z_valid && z_pass == 2'd0) begin
      energy <= energy + 14'(8'(z_re) * 8'(z_re)) + 14'(8'(z_im) * 8'(z_im));
    end
  end

  // input position, counted from the first element of the first pass
  logic       running;
  logic [9:0] step_count;

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      step_count <= '0;
    end else if (z_start) begin
      running <= 1'b1;
      step_count <= 10'd1;
    end else if (running) begin
      step_count <= step_count + 10'd1;
    end
  end

  // 128-point transform: every cyclic shift of the second sequence at once
  localparam int SPANS [7] = '{64, 32, 16, 8, 4, 2, 1};
  localparam int STARTS [7] = '{1, 66, 99, 116, 125, 130, 133};

  logic signed [11:0] link_re [8];
  logic signed [11:0] link_im [8];
  logic [6:0]         position;

  assign position = step_count[6:0];
  assign link_re[0] = 12'(signed_re);
  assign link_im[0] = 12'(signed_im);

  for (genvar s = 0; s < 7; s++) begin : gen_stage
    logic signed [5+s:0] stage_re;
    logic signed [5+s:0] stage_im;

    slsd_det_wht_stage #(
      .SPAN  (SPANS[s]),
      .OFFSET(STARTS[s]),
      .IN_W  (5 + s)
    ) u_stage (
      .clk   (search_clk),
      .count (position),
      .in_re (link_re[s][4+s:0]),
      .in_im (link_im[s][4+s:0]),
      .out_re(stage_re),
      .out_im(stage_im)
    );

    assign link_re[s+1] = 12'(stage_re);
    assign link_im[s+1] = 12'(stage_im);
  end

  // output index and the shift it holds
  logic [9:0]  out_count;
  logic        out_valid;
  logic [1:0]  out_pass;
  logic [7:0]  out_shift;

  assign out_count = step_count - 10'(TRANSFORM_LATENCY);
  assign out_valid = running && step_count >= 10'(TRANSFORM_LATENCY) && out_count < 10'(OUTPUTS);
  assign out_pass = out_count[8:7];
  assign out_shift = wht_shift(out_count[6:0]);

  // squared magnitude of each correlation
  logic               square_valid;
  logic [8:0]         square_id;
  logic signed [10:0] square_re;
  logic signed [10:0] square_im;
  logic [20:0]        square;
  logic               rank_valid;
  logic [8:0]         rank_id;
  logic signed [10:0] rank_re;
  logic signed [10:0] rank_im;

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      square_valid <= 1'b0;
      rank_valid <= 1'b0;
    end else begin
      square_valid <= out_valid && !out_shift[7];
      rank_valid <= square_valid;
    end
    square_id <= 9'(SHIFTS * out_pass) + 9'(out_shift[6:0]);
    square_re <= link_re[7][10:0];
    square_im <= link_im[7][10:0];
    square <= 21'(22'(square_re) * 22'(square_re) + 22'(square_im) * 22'(square_im));
    rank_id <= square_id;
    rank_re <= square_re;
    rank_im <= square_im;
  end

  // running best, the lower identity on a tie
  logic        best_valid;
  logic [20:0] best_square;
  logic        better;

  assign better = !best_valid || square > best_square || (square == best_square && rank_id < best_id);

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
      best_square <= '0;
      best_id <= '0;
      best_re <= '0;
      best_im <= '0;
    end else if (rank_valid && better) begin
      best_valid <= 1'b1;
      best_square <= square;
      best_id <= rank_id;
      best_re <= rank_re;
      best_im <= rank_im;
    end
  end

  // normalized metric |C|^2 * 65,536 / (127 * energy), one quotient bit a cycle
  logic [20:0] divisor;
  logic [21:0] remainder;
  logic        next_bit;
  logic [4:0]  divide_count;
  logic        dividing;
  logic [22:0] trial;
  logic        compared;

  // |C|^2 never exceeds 127 times the energy, so the quotient has 17 bits
  assign trial = {remainder, next_bit} - {2'd0, divisor};
  assign compared = running && step_count == 10'(TRANSFORM_LATENCY + OUTPUTS + 3);

  always_ff @(posedge search_clk) begin
    if (!rst_n || clear) begin
      dividing <= 1'b0;
      done <= 1'b0;
      metric <= '0;
    end else if (compared) begin
      divisor <= 21'(energy) * 21'd127;
      remainder <= 22'(best_square >> 1);
      next_bit <= best_square[0];
      divide_count <= '0;
      dividing <= energy != 14'd0;
      done <= energy == 14'd0;
      metric <= '0;
    end else if (dividing) begin
      remainder <= trial[22] ? {remainder[20:0], next_bit} : trial[21:0];
      metric <= {metric[15:0], !trial[22]};
      next_bit <= 1'b0;
      divide_count <= divide_count + 5'd1;
      if (divide_count == 5'd16) begin
        dividing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
