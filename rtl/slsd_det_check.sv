// S-PSS check correlator

module slsd_det_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              valid,
  input  logic              first,
  input  logic              last,
  input  logic              other,
  input  logic [1:0]        negative_re,
  input  logic [1:0]        negative_im,
  input  logic signed [7:0] wave0_re,
  input  logic signed [7:0] wave0_im,
  input  logic signed [7:0] wave1_re,
  input  logic signed [7:0] wave1_im,
  output logic [39:0]       energy_here,
  output logic [39:0]       energy_other,
  output logic              idle
);

  function automatic logic signed [10:0] signed_term(input logic negative, input logic signed [7:0] value);
    return negative ? -11'(value) : 11'(value);
  endfunction

  // two samples of one word against the waveform
  logic signed [10:0] word_re;
  logic signed [10:0] word_im;

  assign word_re = signed_term(negative_re[0], wave0_re) + signed_term(negative_im[0], wave0_im) +
                   signed_term(negative_re[1], wave1_re) + signed_term(negative_im[1], wave1_im);
  assign word_im = signed_term(negative_im[0], wave0_re) - signed_term(negative_re[0], wave0_im) +
                   signed_term(negative_im[1], wave1_re) - signed_term(negative_re[1], wave1_im);

  // correlation over one symbol
  logic signed [17:0] corr_re;
  logic signed [17:0] corr_im;
  logic               symbol_done;
  logic               symbol_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= valid && last;
    end
    if (valid) begin
      corr_re <= (first ? 18'sd0 : corr_re) + 18'(word_re);
      corr_im <= (first ? 18'sd0 : corr_im) + 18'(word_im);
      symbol_other <= other;
    end
  end

  // energy of the symbol, added to its total
  logic [36:0] energy;
  logic        square_valid [4];
  logic        square_other [4];

  slsd_det_square #(
    .IN_W (18),
    .SHIFT(0),
    .OUT_W(37)
  ) u_square (
    .clk   (clk),
    .in_re (corr_re),
    .in_im (corr_im),
    .metric(energy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        square_valid[s] <= 1'b0;
      end
    end else begin
      square_valid[0] <= symbol_done;
      for (int s = 1; s < 4; s++) begin
        square_valid[s] <= square_valid[s-1];
      end
    end
    square_other[0] <= symbol_other;
    for (int s = 1; s < 4; s++) begin
      square_other[s] <= square_other[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      energy_here <= '0;
      energy_other <= '0;
    end else if (square_valid[2]) begin
      if (square_other[2]) begin
        energy_other <= energy_other + 40'(energy);
      end else begin
        energy_here <= energy_here + 40'(energy);
      end
    end
  end

  assign idle = !symbol_done && !square_valid[0] && !square_valid[1] && !square_valid[2] && !square_valid[3];

endmodule
