// S-PSS check correlator

module slsd_det_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [7:0]  element,
  input  logic        other,
  input  logic [1:0]  negative_re,
  input  logic [1:0]  negative_im,
  input  logic [31:0] wave,
  output logic [39:0] energy_here,
  output logic [39:0] energy_other,
  output logic        idle
);

  // Waveform word j meets the signs of samples 2j-2 .. 2j+3, so it waits for
  // residual word j+1; the read of word 128 closes each symbol.
  localparam int OFFSETS = 5;
  localparam int LAST_ELEMENT = 128;

  // sign window, and sum and difference of each previous waveform sample's parts
  logic [3:0]        window_re;
  logic [3:0]        window_im;
  logic signed [8:0] part_sum [2];
  logic signed [8:0] part_diff [2];
  logic [5:0]        sign_re;
  logic [5:0]        sign_im;
  logic              accumulate;
  logic              first;
  logic              edge_low;
  logic              edge_high;

  always_ff @(posedge clk) begin
    if (valid) begin
      window_re <= {negative_re, window_re[3:2]};
      window_im <= {negative_im, window_im[3:2]};
      for (int r = 0; r < 2; r++) begin
        part_sum[r] <= 9'(signed'(wave[16*r +: 8])) + 9'(signed'(wave[16*r + 8 +: 8]));
        part_diff[r] <= 9'(signed'(wave[16*r +: 8])) - 9'(signed'(wave[16*r + 8 +: 8]));
      end
    end
  end

  assign sign_re = {negative_re, window_re};
  assign sign_im = {negative_im, window_im};
  assign accumulate = valid && element != 8'd0;
  assign first = element == 8'd1;
  assign edge_low = element == 8'd1;
  assign edge_high = element == 8'(LAST_ELEMENT);

  // terms of word j for waveform offsets -2 .. 2
  // Signs of equal polarity take the sum of the parts into the real term and
  // the difference into the imaginary one, unequal signs the other way round.
  // A word that adds nothing gives zero terms, so the sums need no enable.
  // The reset clears them too, as it clears the sum's valid flag.
  logic signed [10:0] term_re [OFFSETS];
  logic signed [10:0] term_im [OFFSETS];

  always_comb begin
    for (int d = 0; d < OFFSETS; d++) begin
      term_re[d] = '0;
      term_im[d] = '0;
      for (int r = 0; r < 2; r++) begin
        int   position;
        logic outside;
        logic same;
        position = r + d;
        outside = (edge_low && position < 2) || (edge_high && position > 3);
        same = sign_re[position] == sign_im[position];
        // Negate a part by inverting it and adding the sign as one more
        // operand of the sum, which keeps the increment out of the path.
        if (rst_n && accumulate && !outside) begin
          term_re[d] = term_re[d] + (11'(same ? part_sum[r] : part_diff[r]) ^ {11{sign_re[position]}})
                     + 11'(sign_re[position]);
          term_im[d] = term_im[d] + (11'(same ? part_diff[r] : part_sum[r]) ^ {11{sign_im[position]}})
                     + 11'(sign_im[position]);
        end
      end
    end
  end

  // register the terms ahead of the sums
  logic signed [10:0] term_q_re [OFFSETS];
  logic signed [10:0] term_q_im [OFFSETS];
  logic               accumulate_q;
  logic               restart;
  logic               closing;
  logic               other_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_q <= 1'b0;
      closing <= 1'b0;
    end else begin
      accumulate_q <= accumulate;
      closing <= accumulate && edge_high;
    end
    term_q_re <= term_re;
    term_q_im <= term_im;
    restart <= rst_n && accumulate && first;
    other_q <= other;
  end

  // correlations over one symbol
  logic signed [17:0] corr_re [OFFSETS];
  logic signed [17:0] corr_im [OFFSETS];
  logic               symbol_done;
  logic               symbol_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= closing;
    end
    for (int d = 0; d < OFFSETS; d++) begin
      corr_re[d] <= restart ? 18'(term_q_re[d]) : corr_re[d] + 18'(term_q_re[d]);
      corr_im[d] <= restart ? 18'(term_q_im[d]) : corr_im[d] + 18'(term_q_im[d]);
    end
    if (accumulate_q) begin
      symbol_other <= other_q;
    end
  end

  // hand the five correlations to the squarer one a cycle
  // The held correlations shift towards the squarer every cycle, so the
  // first one is always next, whatever the count.
  logic signed [17:0] hold_re [OFFSETS];
  logic signed [17:0] hold_im [OFFSETS];
  logic               feeding;
  logic [2:0]         feed_count;
  logic               feed_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_count <= '0;
    end else if (symbol_done) begin
      feeding <= 1'b1;
      feed_count <= '0;
    end else if (feeding) begin
      feed_count <= feed_count + 3'd1;
      if (feed_count == 3'(OFFSETS - 1)) begin
        feeding <= 1'b0;
      end
    end
    if (symbol_done) begin
      feed_other <= symbol_other;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < OFFSETS - 1; d++) begin
      hold_re[d] <= symbol_done ? corr_re[d] : hold_re[d+1];
      hold_im[d] <= symbol_done ? corr_im[d] : hold_im[d+1];
    end
    hold_re[OFFSETS-1] <= corr_re[OFFSETS-1];
    hold_im[OFFSETS-1] <= corr_im[OFFSETS-1];
  end

  // energy of the symbol, added to its total
  logic signed [17:0] square_in_re;
  logic signed [17:0] square_in_im;
  logic [36:0]        energy;
  logic               square_valid [4];
  logic               square_other [4];

  always_ff @(posedge clk) begin
    square_in_re <= hold_re[0];
    square_in_im <= hold_im[0];
  end

  slsd_det_square #(
    .IN_W (18),
    .SHIFT(0),
    .OUT_W(37)
  ) u_square (
    .clk   (clk),
    .in_re (square_in_re),
    .in_im (square_in_im),
    .metric(energy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        square_valid[s] <= 1'b0;
      end
    end else begin
      square_valid[0] <= feeding;
      for (int s = 1; s < 4; s++) begin
        square_valid[s] <= square_valid[s-1];
      end
    end
    square_other[0] <= feed_other;
    for (int s = 1; s < 4; s++) begin
      square_other[s] <= square_other[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      energy_here <= '0;
      energy_other <= '0;
    end else if (square_valid[3]) begin
      if (square_other[3]) begin
        energy_other <= energy_other + 40'(energy);
      end else begin
        energy_here <= energy_here + 40'(energy);
      end
    end
  end

  assign idle = !closing && !symbol_done && !feeding && !square_valid[0] && !square_valid[1] && !square_valid[2] &&
                !square_valid[3];

endmodule
