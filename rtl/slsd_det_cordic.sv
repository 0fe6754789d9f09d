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

  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic [3:0]          iteration;
  logic                running;
  logic signed [W-1:0] x_shifted;
  logic signed [W-1:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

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
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + $signed(step_angle(iteration));
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - $signed(step_angle(iteration));
      end
    end
  end

endmodule
