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
  logic signed [35:0] square_re;
  logic signed [35:0] square_im;
  logic               square_valid;
  logic               square_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= symbol_done;
    end
    square_re <= 36'(corr_re) * 36'(corr_re);
    square_im <= 36'(corr_im) * 36'(corr_im);
    square_other <= symbol_other;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      energy_here <= '0;
      energy_other <= '0;
    end else if (square_valid) begin
      if (square_other) begin
        energy_other <= energy_other + 40'(square_re) + 40'(square_im);
      end else begin
        energy_here <= energy_here + 40'(square_re) + 40'(square_im);
      end
    end
  end

  assign idle = !symbol_done && !square_valid;

endmodule
