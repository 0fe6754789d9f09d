// Window loader

module slsd_wld
  import slsd_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clock_test_enable,
  output logic                                  loader_clk,

  // residual buffer read port
  output logic                                  ld_read,
  output logic [WORD_W-1:0]                     ld_word,
  output logic                                  ld_half,
  input  logic                                  ld_grant,
  input  logic [NUM_ANT-1:0][ENGINES-1:0][63:0] ld_data,

  // sweep control
  input  logic                                  full_start,
  input  logic                                  span_start,
  input  logic [LAG_W-1:0]                      span_first,
  input  logic [LAG_W-1:0]                      span_last,
  input  logic                                  cancel_active,
  input  logic [WORD_W-1:0]                     cancel_pointer,
  input  logic [5:0]                            staging_hypothesis,
  input  logic                                  staging_loaded,
  input  logic                                  issue_hold,

  // window and issue
  output logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_i,
  output logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_q,
  output logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_swap,
  output logic                                  next_valid,
  output logic [4:0]                            next_hypothesis,
  output logic [ENGINES-1:0]                    next_carry,
  output logic [ENGINES-1:0]                    next_range,
  output logic                                  issue_valid,
  output logic [LAG_W-1:0]                      issue_lag,
  output logic [4:0]                            issue_hypothesis,
  output logic                                  issue_last,
  output logic [ENGINES-1:0]                    issue_lanes
);

  localparam int WINDOW_LEN = TEMPLATE_LEN + ENGINES - 1;
  localparam int PRIME_GROUPS = (WINDOW_LEN + ENGINES - 1) / ENGINES;
  localparam int HALF_WORDS = (ENGINES < 4) ? ENGINES : 4;
  localparam bit SPLIT_READS = (ENGINES > 4);
  localparam int RESTART_GAP = 3;
  localparam int POS_W = 16;

  typedef struct packed {
    logic             valid;
    logic             read;
    logic             half_low;
    logic             half_high;
    logic             shift;
    logic             restore;
    logic             save;
    logic             issue;
    logic             last;
    logic [4:0]       hypothesis;
    logic [LAG_W:0]   lag;
  } token_t;

  // sweep state
  logic             busy;
  logic             running;
  logic             span_mode;
  logic [12:0]      word;
  logic [12:0]      resume_word;
  logic [6:0]       prime_left;
  logic [4:0]       hypothesis;
  logic [LAG_W:0]   lag;
  logic [LAG_W-1:0] first_lag;
  logic [LAG_W-1:0] last_lag;
  logic             restore_next;
  logic [1:0]       gap_left;
  logic             high_next;
  logic             cancel_active_q;
  logic [WORD_W-1:0] cancel_pointer_q;

  // token pipeline
  token_t token;
  token_t token_1;
  token_t token_2;
  // verilator lint_off UNUSEDSIGNAL
  token_t token_3;
  // verilator lint_on UNUSEDSIGNAL
  logic   advance;

  // issue geometry of the next token
  logic [POS_W:0]   position;
  logic             crosses;
  logic             full_last;
  logic             span_hyp_last;
  logic             sweep_last;
  logic [4:0]       high_hypothesis;
  logic             template_ready;
  logic             half_read;
  logic [WORD_W-1:0] read_word;
  logic [12:0]      read_top;
  logic             read_allowed;
  logic [ENGINES-1:0] lane_scored;

  // decimated group and window registers
  logic [NUM_ANT-1:0][ENGINES-1:0] group_i;
  logic [NUM_ANT-1:0][ENGINES-1:0] group_q;
  logic [NUM_ANT-1:0][HALF_WORDS-1:0] stash_i;
  logic [NUM_ANT-1:0][HALF_WORDS-1:0] stash_q;
  logic [NUM_ANT-1:0][ENGINES-1:0] fresh_i;
  logic [NUM_ANT-1:0][ENGINES-1:0] fresh_q;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] next_i;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] next_q;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] saved_i;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] saved_q;

  // gate the window datapath while the loader is idle
  slsd_clock_gate u_loader_gate (
    .clk        (clk),
    .enable     (busy | ~rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (loader_clk)
  );

  assign busy = running | token_1.valid | token_2.valid | token_3.valid | issue_valid;

  // geometry of the issue the next token makes
  always_comb begin
    position = {1'b0, hypothesis, lag[LAG_W-1:0]} + POS_W'(ENGINES);
    crosses = ({1'b0, lag} + 13'(ENGINES - 1)) >= 13'(NUM_LAGS) && !span_mode && (hypothesis != 5'd31);
    full_last = position[POS_W];
    span_hyp_last = ({1'b0, lag} + 13'(ENGINES)) > {2'b00, last_lag};
    sweep_last = span_mode ? (span_hyp_last && (hypothesis == 5'd31)) : full_last;
    high_hypothesis = hypothesis + 5'(crosses);
    template_ready = ({1'b0, high_hypothesis} < staging_hypothesis)
                     || (({1'b0, high_hypothesis} == staging_hypothesis) && staging_loaded);
  end

  // choose the read of this cycle
  always_comb begin
    half_read = SPLIT_READS && span_mode && (cancel_active || high_next);
    read_word = high_next ? WORD_W'(word + 13'(HALF_WORDS)) : word[WORD_W-1:0];
    if (half_read && !high_next) begin
      read_top = word + 13'(HALF_WORDS - 1);
    end else begin
      read_top = word + 13'(ENGINES - 1);
    end

    // The re-search must only read words that the cancel has written back. The pointer is
    // taken one cycle late and no read goes out in the cancel's first cycle, because the
    // pointer jumps there.
    read_allowed = 1'b1;
    if (span_mode && cancel_active) begin
      read_allowed = cancel_active_q && ($signed(read_top) < $signed({2'b00, cancel_pointer_q}));
    end
  end

  // form the token
  always_comb begin
    token = '0;
    token.hypothesis = hypothesis;
    token.lag = lag;
    token.last = sweep_last;
    if (running && gap_left == 2'd0) begin
      if (restore_next) begin
        token.valid = template_ready && !issue_hold;
        token.restore = 1'b1;
        token.issue = 1'b1;
      end else if (high_next) begin
        token.valid = read_allowed;
        token.read = 1'b1;
        token.half_high = 1'b1;
        token.shift = 1'b1;
        token.issue = (prime_left == 7'd0);
      end else if (prime_left != 7'd0) begin
        token.valid = read_allowed;
        token.read = 1'b1;
        token.half_low = half_read;
        token.shift = !half_read;
      end else begin
        token.valid = read_allowed && template_ready && !issue_hold;
        token.read = 1'b1;
        token.half_low = half_read;
        token.shift = !half_read;
        token.issue = !half_read;
      end
    end
    token.save = span_mode && token.issue && !token.restore && (hypothesis == 5'd0)
                 && (lag[LAG_W-1:0] == first_lag);
  end

  // request the read
  assign ld_read = token.valid && token.read;
  assign ld_word = read_word;
  assign ld_half = token.half_low || token.half_high;
  assign advance = token.valid && (!token.read || ld_grant);

  // step the sweep
  always_ff @(posedge clk) begin
    cancel_active_q <= cancel_active;
    cancel_pointer_q <= cancel_pointer;
    if (!rst_n) begin
      running <= 1'b0;
      span_mode <= 1'b0;
      word <= '0;
      hypothesis <= '0;
      lag <= '0;
      restore_next <= 1'b0;
      high_next <= 1'b0;
      gap_left <= '0;
      prime_left <= '0;
      cancel_active_q <= 1'b0;
    end else if (full_start) begin
      running <= 1'b1;
      span_mode <= 1'b0;
      restore_next <= 1'b0;
      high_next <= 1'b0;
      gap_left <= '0;
      prime_left <= 7'(PRIME_GROUPS - 1);
      word <= 13'(ENGINES + TEMPLATE_LEN - 1 - PRIME_GROUPS * ENGINES) & 13'(WINDOW_WORDS - 1);
      hypothesis <= '0;
      lag <= '0;
      first_lag <= '0;
      last_lag <= LAG_W'(NUM_LAGS - 1);
    end else if (span_start) begin
      running <= 1'b1;
      span_mode <= 1'b1;
      restore_next <= 1'b0;
      high_next <= 1'b0;
      gap_left <= '0;
      prime_left <= 7'(PRIME_GROUPS - 1);
      word <= {2'b00, span_first} + 13'(ENGINES + TEMPLATE_LEN - 1 - PRIME_GROUPS * ENGINES);
      resume_word <= {2'b00, span_first} + 13'(ENGINES + TEMPLATE_LEN - 1);
      hypothesis <= '0;
      lag <= {1'b0, span_first};
      first_lag <= span_first;
      last_lag <= span_last;
    end else if (running && gap_left != 2'd0) begin
      gap_left <= gap_left - 2'd1;
    end else if (advance) begin
      if (token.half_low) begin
        high_next <= 1'b1;
      end else begin
        high_next <= 1'b0;
        if (token.read) begin
          word <= span_mode ? (word + 13'(ENGINES)) : ((word + 13'(ENGINES)) & 13'(WINDOW_WORDS - 1));
        end
        if (prime_left != 7'd0) begin
          prime_left <= prime_left - 7'd1;
        end else begin
          restore_next <= 1'b0;
          if (token.last) begin
            running <= 1'b0;
          end else if (span_mode && span_hyp_last) begin
            hypothesis <= hypothesis + 5'd1;
            lag <= {1'b0, first_lag};
            word <= resume_word;
            restore_next <= 1'b1;
            gap_left <= 2'(RESTART_GAP);
          end else if (!span_mode) begin
            hypothesis <= position[POS_W-1:LAG_W];
            lag <= {1'b0, position[LAG_W-1:0]};
          end else begin
            lag <= lag + (LAG_W+1)'(ENGINES);
          end
        end
      end
    end
  end

  // carry tokens to the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_1 <= '0;
      token_2 <= '0;
      token_3 <= '0;
    end else begin
      token_1 <= advance ? token : '0;
      token_2 <= token_1;
      token_3 <= token_2;
    end
  end

  // decimate each word to the signs of its pair sums
  always_ff @(posedge loader_clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int j = 0; j < ENGINES; j++) begin
        logic signed [16:0] sum_i;
        logic signed [16:0] sum_q;
        sum_i = 17'($signed(ld_data[a][j][15:0])) + 17'($signed(ld_data[a][j][47:32]));
        sum_q = 17'($signed(ld_data[a][j][31:16])) + 17'($signed(ld_data[a][j][63:48]));
        group_i[a][j] <= (sum_i < 0);
        group_q[a][j] <= (sum_q < 0);
      end
    end
  end

  // join a split read
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int j = 0; j < ENGINES; j++) begin
        if (token_3.half_high && j < HALF_WORDS) begin
          fresh_i[a][j] = stash_i[a][j];
          fresh_q[a][j] = stash_q[a][j];
        end else if (token_3.half_high) begin
          fresh_i[a][j] = group_i[a][j-HALF_WORDS];
          fresh_q[a][j] = group_q[a][j-HALF_WORDS];
        end else begin
          fresh_i[a][j] = group_i[a][j];
          fresh_q[a][j] = group_q[a][j];
        end
      end
    end
  end

  // shift or restore the window
  always_comb begin
    next_i = window_i;
    next_q = window_q;
    if (token_3.restore) begin
      next_i = saved_i;
      next_q = saved_q;
    end else if (token_3.shift) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        next_i[a] = {fresh_i[a], window_i[a][WINDOW_LEN-1:ENGINES]};
        next_q[a] = {fresh_q[a], window_q[a][WINDOW_LEN-1:ENGINES]};
      end
    end
  end

  // Keep a third copy of the window with the samples whose I and Q signs differ, so that
  // the engines' code swap starts from a register.
  always_ff @(posedge loader_clk) begin
    window_i <= next_i;
    window_q <= next_q;
    for (int a = 0; a < NUM_ANT; a++) begin
      window_swap[a] <= next_i[a] ^ next_q[a];
    end
    if (token_3.save) begin
      saved_i <= next_i;
      saved_q <= next_q;
    end
    if (token_3.half_low) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        stash_i[a] <= group_i[a][HALF_WORDS-1:0];
        stash_q[a] <= group_q[a][HALF_WORDS-1:0];
      end
    end
  end

  // describe the lanes of the coming issue
  always_comb begin
    next_valid = token_3.issue;
    next_hypothesis = token_3.hypothesis;
    for (int e = 0; e < ENGINES; e++) begin
      logic [LAG_W+1:0] lane_lag;
      logic [POS_W:0]   lane_position;
      lane_lag = {1'b0, token_3.lag} + (LAG_W+2)'(e);
      lane_position = {1'b0, token_3.hypothesis, token_3.lag[LAG_W-1:0]} + (POS_W+1)'(e);
      if (span_mode) begin
        next_carry[e] = 1'b0;
        next_range[e] = (lane_lag <= {2'b00, last_lag});
        lane_scored[e] = next_range[e] && (lane_lag <= (LAG_W+2)'(LAG_LAST_VALID));
      end else begin
        next_carry[e] = (lane_position[LAG_W] != token_3.hypothesis[0]);
        next_range[e] = !lane_position[POS_W];
        lane_scored[e] = next_range[e] && (lane_position[LAG_W-1:0] <= LAG_W'(LAG_LAST_VALID));
      end
    end
  end

  // present the issue with the window it uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_lanes <= '0;
    end else begin
      issue_valid <= token_3.issue;
      issue_lanes <= token_3.issue ? lane_scored : '0;
    end
    issue_lag <= token_3.lag[LAG_W-1:0];
    issue_hypothesis <= token_3.hypothesis;
    issue_last <= token_3.last && token_3.issue;
  end

  // check that the re-search stays behind the cancel pointer
  always_ff @(posedge clk) begin
    if (rst_n && ld_read && ld_grant && span_mode && cancel_active) begin
      assert ($signed(read_top) < $signed({2'b00, cancel_pointer}))
        else $error("re-search read of word %0d at or above the cancel pointer %0d",
                    $signed(read_top), cancel_pointer);
    end
  end

endmodule
