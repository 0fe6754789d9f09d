// Search array

module slsd_srch
  import slsd_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         clock_test_enable,
  input  logic                                         start,

  // window and issue from the loader
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_i,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_q,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_swap,
  input  logic                                         next_valid,
  input  logic [4:0]                                   next_hypothesis,
  input  logic [ENGINES-1:0]                           next_carry,
  input  logic [ENGINES-1:0]                           next_range,
  input  logic                                         issue_valid,
  input  logic [LAG_W-1:0]                             issue_lag,
  input  logic [4:0]                                   issue_hypothesis,
  input  logic                                         issue_last,
  input  logic [ENGINES-1:0]                           issue_lanes,

  // template memory reads, data two cycles after the request
  output logic                                         template_read,
  output logic [7:0]                                   template_address,
  input  logic [63:0]                                  template_data,
  output logic [5:0]                                   staging_hypothesis,
  output logic                                         staging_loaded,

  // scores
  output logic                                         score_valid,
  output logic [ENGINES-1:0]                           score_lanes,
  output logic [ENGINES-1:0][SCORE_W-4:0]              score,
  output logic [LAG_W-1:0]                             score_lag,
  output logic [4:0]                                   score_hypothesis,
  output logic                                         score_last
);

  localparam int LATENCY = 7;
  localparam int TEMPLATE_WORDS = TEMPLATE_LEN / 16;

  // Every engine keeps the template of its own hypothesis and takes the next one from a
  // staging register when its lane crosses into it, so the engines need no select. The
  // loads are decided a cycle ahead of the issue and taken in the cycle before it.
  logic [4*TEMPLATE_LEN-1:0] staging_bits;
  logic [ENGINES-1:0]        engine_loaded;
  logic [ENGINES-1:0][4:0]   engine_hypothesis;
  logic [ENGINES-1:0][4:0]   lane_hypothesis;
  logic [ENGINES-1:0]        template_load;
  logic [ENGINES-1:0]        template_load_q;
  logic                      staging_done;

  // template fetch
  logic       fetching;
  logic [2:0] fetch_word;
  logic [1:0] return_valid;
  logic [1:0] return_last;

  // issue pipeline beside the engines
  logic [LATENCY-1:0]                    valid_pipe;
  logic [LATENCY-1:0]                    last_pipe;
  logic [LATENCY-1:0][ENGINES-1:0]       lanes_pipe;
  logic [LATENCY-1:0][LAG_W-1:0]         lag_pipe;
  logic [LATENCY-1:0][4:0]               hypothesis_pipe;

  // find the engines that change hypothesis with the next issue
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      lane_hypothesis[e] = next_hypothesis + 5'(next_carry[e]);
      template_load[e] = next_valid && next_range[e]
                         && (!engine_loaded[e] || (engine_hypothesis[e] != lane_hypothesis[e]));
    end
    staging_done = next_valid && next_range[0] && ({1'b0, next_hypothesis} == staging_hypothesis);
  end

  // fetch the staging template, then step to the next hypothesis once every engine has it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_word <= '0;
      staging_hypothesis <= 6'd32;
      staging_loaded <= 1'b0;
      engine_loaded <= '0;
      engine_hypothesis <= '0;
      template_load_q <= '0;
      return_valid <= '0;
      return_last <= '0;
    end else begin
      template_load_q <= start ? '0 : template_load;
      return_valid <= {return_valid[0], fetching};
      return_last <= {return_last[0], fetching && (fetch_word == 3'(TEMPLATE_WORDS - 1))};

      if (start) begin
        fetching <= 1'b1;
        fetch_word <= '0;
        staging_hypothesis <= '0;
        staging_loaded <= 1'b0;
        engine_loaded <= '0;
        return_valid <= '0;
        return_last <= '0;
      end else begin
        for (int e = 0; e < ENGINES; e++) begin
          if (template_load[e]) begin
            engine_loaded[e] <= 1'b1;
            engine_hypothesis[e] <= lane_hypothesis[e];
          end
        end
        if (fetching) begin
          fetch_word <= fetch_word + 3'd1;
          if (fetch_word == 3'(TEMPLATE_WORDS - 1)) begin
            fetching <= 1'b0;
          end
        end
        if (return_last[1]) begin
          staging_loaded <= 1'b1;
        end
        if (staging_done) begin
          staging_hypothesis <= staging_hypothesis + 6'd1;
          staging_loaded <= 1'b0;
          fetching <= (staging_hypothesis < 6'd31);
          fetch_word <= '0;
        end
      end
    end
  end

  assign template_read = fetching;
  assign template_address = {staging_hypothesis[4:0], fetch_word};

  // shift the returned template words in
  // The words return in order and a fill always ends with eight of them, so a
  // shift register behind its own clock gate needs no word select and no hold.
  logic staging_clk;

  slsd_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (return_valid[1] | ~rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_bits <= {template_data, staging_bits[4*TEMPLATE_LEN-1:64]};
  end

  // check that every load finds the staging template ready
  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (template_load[e]) begin
          assert (staging_loaded && ({1'b0, lane_hypothesis[e]} == staging_hypothesis))
            else $error("engine %0d needs hypothesis %0d before it is staged", e, lane_hypothesis[e]);
        end
      end
    end
  end

  // carry the issue beside the engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe <= '0;
      lanes_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], issue_valid};
      last_pipe <= {last_pipe[LATENCY-2:0], issue_last};
      lanes_pipe <= {lanes_pipe[LATENCY-2:0], issue_lanes};
    end
    lag_pipe <= {lag_pipe[LATENCY-2:0], issue_lag};
    hypothesis_pipe <= {hypothesis_pipe[LATENCY-2:0], issue_hypothesis};
  end

  // engines, each behind its own clock gate
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic engine_clk;
    logic template_clk;
    logic engine_active;
    logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] slice_i;
    logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] slice_q;
    logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] slice_swap;

    always_comb begin
      engine_active = issue_lanes[e] | template_load_q[e];
      for (int s = 0; s < LATENCY - 1; s++) begin
        engine_active = engine_active | lanes_pipe[s][e];
      end
      for (int a = 0; a < NUM_ANT; a++) begin
        slice_i[a] = window_i[a][e +: TEMPLATE_LEN];
        slice_q[a] = window_q[a][e +: TEMPLATE_LEN];
        slice_swap[a] = window_swap[a][e +: TEMPLATE_LEN];
      end
    end

    slsd_clock_gate u_gate (
      .clk        (clk),
      .enable     (engine_active | ~rst_n),
      .test_enable(clock_test_enable),
      .gated_clk  (engine_clk)
    );

    // hold the engine's template behind a gate of its own
    slsd_clock_gate u_template_gate (
      .clk        (clk),
      .enable     (template_load_q[e] | ~rst_n),
      .test_enable(clock_test_enable),
      .gated_clk  (template_clk)
    );

    slsd_eng u_engine (
      .clk          (engine_clk),
      .template_clk (template_clk),
      .template_next(staging_bits),
      .window_i     (slice_i),
      .window_q     (slice_q),
      .window_swap  (slice_swap),
      .score        (score[e])
    );
  end

  assign score_valid = valid_pipe[LATENCY-1];
  assign score_last = last_pipe[LATENCY-1];
  assign score_lanes = lanes_pipe[LATENCY-1];
  assign score_lag = lag_pipe[LATENCY-1];
  assign score_hypothesis = hypothesis_pipe[LATENCY-1];

endmodule
