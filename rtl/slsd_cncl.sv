// Cancel

module slsd_cncl
  import slsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clock_test_enable,

  input  logic                     start,
  input  logic [11:0]              block_start,
  input  logic signed [19:0]       frequency,
  output logic                     done,
  output logic                     active,
  output logic [WORD_W-1:0]        pointer,

  output logic                     rc_read,
  output logic [7:0]               rc_address,
  input  logic [NUM_ANT-1:0][63:0] rc_data,

  output logic                     rd_read,
  output logic [WORD_W-1:0]        rd_word,
  input  logic [NUM_ANT-1:0][63:0] rd_data,

  output logic                     wr_write,
  output logic [WORD_W-1:0]        wr_word,
  output logic [NUM_ANT-1:0][63:0] wr_data,

  output logic [7:0]               saturation
);

  localparam int TOKEN_W = 11;
  localparam int SPAN_DEPTH = 4;
  localparam logic [6:0] RECON_PREFIX_WORD = 7'(128 - CP_LEN / 2);

  // block parameters, held from the start request to done
  // The request is registered once, so that its wide loads see no input path.
  logic               start_held;
  logic [11:0]        block_held;
  logic [19:0]        frequency_held;
  logic               block_odd;
  logic [TOKEN_W-1:0] token_last;
  logic [WORD_W-1:0]  word_last;
  logic [19:0]        phase_initial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else begin
      start_held <= start & ~active;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      block_held     <= block_start;
      frequency_held <= frequency;
    end
  end

  assign block_odd = block_held[0];

  always_ff @(posedge clk) begin
    if (start_held) begin
      token_last    <= TOKEN_W'(BLOCK_LEN - 1) + TOKEN_W'({block_odd, 1'b0});
      word_last     <= block_held[11:1] + WORD_W'(BLOCK_LEN / 2 - 1) + WORD_W'(block_odd);
      phase_initial <= block_odd ? -frequency_held : 20'd0;
    end
  end

  // One token a cycle walks the samples of the block. With an odd block start
  // a dummy token leads and another trails, so that tokens pair up into words.
  logic              token_valid;
  logic [TOKEN_W-1:0] token;
  logic [8:0]        symbol_sample;
  logic [1:0]        symbol;
  logic              token_in_block;
  logic              token_sample_odd;
  logic              token_end;

  assign token_end        = (token == token_last);
  assign token_in_block   = ~(block_odd & ((token == '0) | token_end));
  assign token_sample_odd = token[0] ^ block_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (start_held) begin
      token_valid <= 1'b1;
    end else if (token_end) begin
      token_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_held) begin
      token         <= '0;
      symbol_sample <= '0;
      symbol        <= '0;
    end else if (token_valid) begin
      token <= token + TOKEN_W'(1);
      if (token_in_block) begin
        if (symbol_sample == 9'(SYMBOL_SPAN - 1)) begin
          symbol_sample <= '0;
          symbol        <= symbol + 2'd1;
        end else begin
          symbol_sample <= symbol_sample + 9'd1;
        end
      end
    end
  end

  // read the reconstruction word of each even sample
  // Sample m of a symbol is symbol sample (m - 18) mod 256, two to a word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_read <= 1'b0;
    end else begin
      rc_read <= token_valid & token_in_block & ~token_sample_odd;
    end
  end

  always_ff @(posedge clk) begin
    rc_address <= {symbol[1], 7'(symbol_sample[7:1] + RECON_PREFIX_WORD)};
  end

  // token pipeline after the reconstruction read
  logic [SPAN_DEPTH:1] stage_valid;
  logic [SPAN_DEPTH:1] stage_even;
  logic [SPAN_DEPTH-1:1] stage_in_block;
  logic [SPAN_DEPTH-1:1] stage_sample_odd;
  logic [1:0]          recon_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      recon_pending <= '0;
    end else begin
      stage_valid   <= {stage_valid[SPAN_DEPTH-1:1], token_valid};
      recon_pending <= {recon_pending[0], rc_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_even       <= {stage_even[SPAN_DEPTH-1:1], ~token[0]};
    stage_in_block   <= {stage_in_block[SPAN_DEPTH-2:1], token_in_block};
    stage_sample_odd <= {stage_sample_odd[SPAN_DEPTH-2:1], token_sample_odd};
  end

  // residual reads, one word every second cycle
  // The read waits three more cycles, so that its data meets the rotated sample
  // behind the sample delay, the two product steps and the lane add.
  logic [2:0] read_wait;
  logic [3:0] read_pipe;
  logic       residual_load;
  logic       write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
      rd_read   <= 1'b0;
      read_pipe <= '0;
      wr_write  <= 1'b0;
    end else begin
      read_wait <= {read_wait[1:0], stage_valid[SPAN_DEPTH] & stage_even[SPAN_DEPTH]};
      rd_read   <= read_wait[2];
      read_pipe <= {read_pipe[2:0], rd_read};
      wr_write  <= read_pipe[3];
    end
  end

  assign residual_load = read_pipe[1];
  assign write_next    = read_pipe[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_word <= '0;
    end else if (start_held) begin
      rd_word <= block_held[11:1];
    end else if (rd_read) begin
      rd_word <= rd_word + WORD_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_word <= '0;
    end else if (start_held) begin
      wr_word <= block_held[11:1];
    end else if (wr_write) begin
      wr_word <= wr_word + WORD_W'(1);
    end
  end

  assign pointer = start_held ? block_held[11:1] : wr_word;

  // activity from start to the last write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= wr_write & (wr_word == word_last);
      if (start) begin
        active <= 1'b1;
      end else if (wr_write & (wr_word == word_last)) begin
        active <= 1'b0;
      end
    end
  end

  // lane clock, open while reset is held
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = active | start | ~rst_n;

  slsd_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(clock_test_enable),
    .gated_clk  (lane_clk)
  );

  // phase and factor digits
  // The phase is loaded as token 4 passes, so that the digits of token 0 meet
  // its sample at the first product step.
  localparam int PHASE_LEAD = 4;

  logic                          phase_load;
  logic [NUM_ANT-1:0][3:0][2:0]  cosine_low;
  logic [NUM_ANT-1:0][3:0][2:0]  sine_low;
  logic [NUM_ANT-1:0][3:0][2:0]  cosine_high;
  logic [NUM_ANT-1:0][3:0][2:0]  sine_high;

  assign phase_load = token_valid & (token == TOKEN_W'(PHASE_LEAD));

  slsd_cncl_nco #(
    .COPIES(NUM_ANT)
  ) u_nco (
    .clk          (lane_clk),
    .load         (phase_load),
    .phase_initial(phase_initial),
    .frequency    (frequency_held),
    .cosine_low   (cosine_low),
    .sine_low     (sine_low),
    .cosine_high  (cosine_high),
    .sine_high    (sine_high)
  );

  // rotation and lanes of each antenna, I in the even lane and Q in the odd one
  logic [NUM_ANT-1:0][1:0] lane_saturated;

  for (genvar a = 0; a < NUM_ANT; a++) begin : gen_antenna
    logic [63:0]             recon_word;
    logic signed [15:0]      select_i;
    logic signed [15:0]      select_q;
    logic [4:0][15:0]        recon_i;
    logic [4:0][15:0]        recon_q;
    logic [23:0]             partial_sum_i;
    logic [23:0]             partial_carry_i;
    logic [23:0]             partial_sum_q;
    logic [23:0]             partial_carry_q;
    logic [15:0]             write_low_i;
    logic [15:0]             write_high_i;
    logic [15:0]             write_low_q;
    logic [15:0]             write_high_q;

    // take the reconstruction word, holding its odd sample for the next cycle
    // The even sample is read only in the cycle after its word arrives, so its
    // half is taken every cycle.
    always_ff @(posedge lane_clk) begin
      recon_word[31:0] <= rc_data[a][31:0];
      if (recon_pending[1]) begin
        recon_word[63:32] <= rc_data[a][63:32];
      end
    end

    // Each antenna keeps its own copy of the last token stage, because the
    // shared one lies far from some of the lanes.
    logic select_in_block;
    logic select_odd;

    always_ff @(posedge clk) begin
      select_in_block <= stage_in_block[SPAN_DEPTH-1];
      select_odd      <= stage_sample_odd[SPAN_DEPTH-1];
    end

    // pick the sample, zero outside the block
    always_comb begin
      select_i = '0;
      select_q = '0;
      if (select_in_block) begin
        select_i = select_odd ? recon_word[47:32] : recon_word[15:0];
        select_q = select_odd ? recon_word[63:48] : recon_word[31:16];
      end
    end

    // Delay the sample until its factor digits are ready, where the data are
    // narrowest. The kit's flops have only an inverted output, so the stages
    // alternate in polarity and need no inverters, and the two stages that
    // feed the products both hold the sample inverted.
    always_ff @(posedge lane_clk) begin
      recon_i <= {recon_i[3], ~recon_i[2:0], select_i};
      recon_q <= {recon_q[3], ~recon_q[2:0], select_q};
    end

    // rotated I = I cos - Q sin, rotated Q = I sin + Q cos
    slsd_cncl_product #(
      .NEGATE_SECOND(1'b1)
    ) u_product_i (
      .clk          (lane_clk),
      .first_early  (~recon_i[3]),
      .second_early (~recon_q[3]),
      .first_low    (cosine_low[a]),
      .second_low   (sine_low[a]),
      .first_late   (~recon_i[4]),
      .second_late  (~recon_q[4]),
      .first_high   (cosine_high[a]),
      .second_high  (sine_high[a]),
      .partial_sum  (partial_sum_i),
      .partial_carry(partial_carry_i)
    );

    slsd_cncl_product #(
      .NEGATE_SECOND(1'b0)
    ) u_product_q (
      .clk          (lane_clk),
      .first_early  (~recon_i[3]),
      .second_early (~recon_q[3]),
      .first_low    (sine_low[a]),
      .second_low   (cosine_low[a]),
      .first_late   (~recon_i[4]),
      .second_late  (~recon_q[4]),
      .first_high   (sine_high[a]),
      .second_high  (cosine_high[a]),
      .partial_sum  (partial_sum_q),
      .partial_carry(partial_carry_q)
    );

    slsd_cncl_lane u_lane_i (
      .clk          (lane_clk),
      .partial_sum  (partial_sum_i),
      .partial_carry(partial_carry_i),
      .residual_load(residual_load),
      .residual_low (rd_data[a][15:0]),
      .residual_high(rd_data[a][47:32]),
      .write_low    (write_low_i),
      .write_high   (write_high_i),
      .saturated    (lane_saturated[a][0])
    );

    slsd_cncl_lane u_lane_q (
      .clk          (lane_clk),
      .partial_sum  (partial_sum_q),
      .partial_carry(partial_carry_q),
      .residual_load(residual_load),
      .residual_low (rd_data[a][31:16]),
      .residual_high(rd_data[a][63:48]),
      .write_low    (write_low_q),
      .write_high   (write_high_q),
      .saturated    (lane_saturated[a][1])
    );

    assign wr_data[a] = {write_high_q, write_high_i, write_low_q, write_low_i};
  end

  // Saturation flags are registered on the ungated clock and qualified by the
  // write-back, so that they hold no stale value when the lanes stop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation <= '0;
    end else begin
      saturation <= write_next ? lane_saturated : '0;
    end
  end

  // no restart while a block is in progress
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && active))
        else $error("cncl: start while a cancel is active");
      assert (!(start && block_start > 12'(WINDOW_SAMPLES - BLOCK_LEN)))
        else $error("cncl: block start %0d leaves the window", block_start);
    end
  end

endmodule
