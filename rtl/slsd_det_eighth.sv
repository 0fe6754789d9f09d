// Eighth-turn twiddles

module slsd_det_eighth (
  input  logic               clk,
  input  logic [2:0]         select,
  input  logic signed [16:0] in_re [2],
  input  logic signed [16:0] in_im [2],
  output logic signed [16:0] out_re [2],
  output logic signed [16:0] out_im [2]
);

  // cos(pi/4) at 1,024 for one, as in the twiddle table
  localparam int ROOT_HALF = 724;

  function automatic logic signed [16:0] round_clamp(input logic signed [28:0] value);
    logic signed [28:0] scaled;
    scaled = (value + 29'sd512) >>> 10;
    if (scaled > 29'sd65535) begin
      return 17'sd65535;
    end else if (scaled < -29'sd65536) begin
      return -17'sd65536;
    end
    return scaled[16:0];
  endfunction

  // adder
  // The sum and difference are written as prefix adders because synthesis
  // builds ripple-carry adders from plain additions.
  function automatic logic [17:0] add_fast(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    logic [17:0] generate_next;
    logic [17:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 18; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 18; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[16:0], carry_in};
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    // sum and difference of the parts
    logic signed [17:0] sum;
    logic signed [17:0] difference;
    logic signed [16:0] plain_re;
    logic signed [16:0] plain_im;
    logic [2:0]         select_1;

    always_ff @(posedge clk) begin
      sum <= add_fast(18'(in_re[lane]), 18'(in_im[lane]), 1'b0);
      difference <= add_fast(18'(in_im[lane]), ~18'(in_re[lane]), 1'b1);
      plain_re <= in_re[lane];
      plain_im <= in_im[lane];
      select_1 <= select;
    end

    // constant products
    logic signed [28:0] sum_product;
    logic signed [28:0] difference_product;
    logic signed [16:0] plain_re_2;
    logic signed [16:0] plain_im_2;
    logic [2:0]         select_2;

    always_ff @(posedge clk) begin
      sum_product <= 29'(sum) * 29'(ROOT_HALF);
      difference_product <= 29'(difference) * 29'(ROOT_HALF);
      plain_re_2 <= plain_re;
      plain_im_2 <= plain_im;
      select_2 <= select_1;
    end

    // pick the twiddle of the position: 1, W8, -j or W8^3
    always_ff @(posedge clk) begin
      case (select_2)
        3'b101: begin
          out_re[lane] <= round_clamp(sum_product);
          out_im[lane] <= round_clamp(difference_product);
        end
        3'b110: begin
          out_re[lane] <= plain_im_2;
          out_im[lane] <= plain_re_2 == -17'sd65536 ? 17'sd65535 : -plain_re_2;
        end
        3'b111: begin
          out_re[lane] <= round_clamp(difference_product);
          out_im[lane] <= round_clamp(-sum_product);
        end
        default: begin
          out_re[lane] <= plain_re_2;
          out_im[lane] <= plain_im_2;
        end
      endcase
    end
  end

endmodule
