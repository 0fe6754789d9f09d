// Vectoring CORDIC for phase estimates

module slsd_det_cordic
  import slsd_det_tables::*;
#(
  parameter int IN_W = 36
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic signed [IN_W-1:0] in_x,
  input  logic signed [IN_W-1:0] in_y,
  output logic                   done,
  output logic signed [15:0]     angle
);

  localparam int W = IN_W + 4;
  localparam int ITERATIONS = 16;

  function automatic logic [15:0] step_angle(input logic [3:0] i);
    case (i)
      4'd0:  return CORDIC_STEP_0;
      4'd1:  return CORDIC_STEP_1;
      4'd2:  return CORDIC_STEP_2;
      4'd3:  return CORDIC_STEP_3;
      4'd4:  return CORDIC_STEP_4;
      4'd5:  return CORDIC_STEP_5;
      4'd6:  return CORDIC_STEP_6;
      4'd7:  return CORDIC_STEP_7;
      4'd8:  return CORDIC_STEP_8;
      4'd9:  return CORDIC_STEP_9;
      4'd10: return CORDIC_STEP_10;
      4'd11: return CORDIC_STEP_11;
      4'd12: return CORDIC_STEP_12;
      4'd13: return CORDIC_STEP_13;
      4'd14: return CORDIC_STEP_14;
      default: return CORDIC_STEP_15;
    endcase
  endfunction

  // Brent-Kung adder
  function automatic logic [W-1:0] add(input logic [W-1:0] a, input logic [W-1:0] b, input logic carry_in);
    logic [W-1:0] generate_bits;
    logic [W-1:0] propagate_bits;
    int           top;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    top = 1;
    for (int distance = 1; distance < W; distance = distance * 2) begin
      top = distance;
      for (int i = 2 * distance - 1; i < W; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    for (int distance = top; distance >= 1; distance = distance / 2) begin
      for (int i = 3 * distance - 1; i < W; i = i + 2 * distance) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return (a ^ b) ^ {generate_bits[W-2:0], carry_in};
  endfunction

  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic [3:0]          iteration;
  logic                running;
  logic signed [W-1:0] x_shifted;
  logic signed [W-1:0] y_shifted;
  logic                turn_down;
  logic signed [15:0]  step;

  // x never goes negative after the fold, so it shifts in zeros.
  assign x_shifted = x >> iteration;
  assign y_shifted = y >>> iteration;
  assign turn_down = !y[W-1];
  assign step = $signed(step_angle(iteration));

  // fold into the right half-plane, then one iteration a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && iteration == 4'(ITERATIONS - 1)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
    if (start) begin
      iteration <= '0;
      x <= in_x < 0 ? -W'(in_x) : W'(in_x);
      y <= in_x < 0 ? -W'(in_y) : W'(in_y);
      angle <= in_x < 0 ? 16'sh8000 : 16'sh0000;
    end else if (running) begin
      iteration <= iteration + 4'd1;
      // subtract as the inverse plus a carry in
      x <= add(x, turn_down ? y_shifted : ~y_shifted, !turn_down);
      y <= add(y, turn_down ? ~x_shifted : x_shifted, turn_down);
      angle <= turn_down ? angle + step : angle - step;
    end
  end

endmodule
