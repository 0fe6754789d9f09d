// Window loader

module slsd_wld
  import slsd_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clock_test_enable,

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
    logic              valid;
    logic              read;
    logic              half_low;
    logic              half_high;
    logic              shift;
    logic              restore;
    logic              save;
    logic              issue;
    logic              last;
    logic [4:0]        hypothesis;
    logic [LAG_W:0]    lag;
    logic [WORD_W-1:0] word;
  } token_t;

  typedef struct packed {
    logic           running;
    logic           restore_next;
    logic           high_next;
    logic [1:0]     gap_left;
    logic [6:0]     prime_left;
    logic [12:0]    word;
    logic [4:0]     hypothesis;
    logic [LAG_W:0] lag;
  } sweep_t;

  // sweep state and its settings
  sweep_t            sweep;
  sweep_t            stepped;
  sweep_t            idle;
  logic              span_mode;
  logic [12:0]       resume_word;
  logic [LAG_W-1:0]  first_lag;
  logic [LAG_W-1:0]  last_lag;
  logic signed [12:0] last_limit;
  logic              cancel_active_q;
  logic signed [12:0] cancel_limit_half;
  logic signed [12:0] cancel_limit_full;

  // The read request comes from a register, and the sweep steps on as if every read were
  // granted, because the grant returns late in the same cycle. A refused read is sent again
  // from a copy of the state before it, at the cost of one idle cycle. The refusal is held
  // in three equal registers, for the request, the state select and the copy, because it
  // reaches some 200 state bits and its fan-out alone would take most of the cycle.
  token_t pending;
  token_t token_next;
  token_t backup_pending;
  sweep_t backup_sweep;
  sweep_t base;
  logic   refused;
  logic   refused_state;
  logic   refused_backup;
  logic   granted;

  // token pipeline
  token_t token_1;
  token_t token_2;
  // verilator lint_off UNUSEDSIGNAL
  token_t token_3;
  // verilator lint_on UNUSEDSIGNAL
  logic   busy;
  logic [ENGINES-1:0] lane_scored;
  logic [ENGINES-1:0] lane_scored_q;

  // decimated group and window registers
  logic [NUM_ANT-1:0][ENGINES-1:0] sign_i;
  logic [NUM_ANT-1:0][ENGINES-1:0] sign_q;
  logic [NUM_ANT-1:0][ENGINES-1:0] group_s;
  logic [NUM_ANT-1:0][ENGINES-1:0] group_q;
  logic [NUM_ANT-1:0][ENGINES-1:0] fresh_s;
  logic [NUM_ANT-1:0][ENGINES-1:0] fresh_q;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] next_s;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] next_q;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] saved_s;
  logic [NUM_ANT-1:0][WINDOW_LEN-1:0] saved_q;

  // gate the window datapath while the loader is idle
  logic loader_clk;

  slsd_clock_gate u_loader_gate (
    .clk        (clk),
    .enable     (busy | ~rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (loader_clk)
  );

  assign busy = sweep.running | pending.valid | token_1.valid | token_2.valid | token_3.valid | issue_valid;

  // form the token that a sweep state makes next
  function automatic token_t form(input sweep_t state);
    token_t         token;
    logic           crosses;
    logic [4:0]     hypothesis_after;
    logic           ready_same;
    logic           ready_next;
    logic           template_ready;
    logic           half_read;
    logic           read_allowed;

    // Bounds are compared against constants or registered limits, not after an add.
    crosses = ({1'b0, state.lag} >= 13'(NUM_LAGS - ENGINES + 1)) && !span_mode
              && (state.hypothesis != 5'd31);

    // check the template of both hypotheses, then pick by the crossing
    hypothesis_after = state.hypothesis + 5'd1;
    ready_same = ({1'b0, state.hypothesis} < staging_hypothesis)
                 || (({1'b0, state.hypothesis} == staging_hypothesis) && staging_loaded);
    ready_next = ({1'b0, hypothesis_after} < staging_hypothesis)
                 || (({1'b0, hypothesis_after} == staging_hypothesis) && staging_loaded);
    template_ready = crosses ? ready_next : ready_same;

    // split reads while the cancel runs
    half_read = SPLIT_READS && span_mode && (cancel_active || state.high_next);

    // The re-search must only read words that the cancel has written back. The pointer is
    // taken one cycle late and no read goes out in the cancel's first cycle, because the
    // pointer jumps there. The limits hold the pointer less the read length.
    read_allowed = 1'b1;
    if (span_mode && cancel_active) begin
      if (half_read && !state.high_next) begin
        read_allowed = cancel_active_q && ($signed(state.word) < cancel_limit_half);
      end else begin
        read_allowed = cancel_active_q && ($signed(state.word) < cancel_limit_full);
      end
    end

    token = '0;
    token.hypothesis = state.hypothesis;
    token.lag = state.lag;
    token.word = state.high_next ? WORD_W'(state.word + 13'(HALF_WORDS)) : state.word[WORD_W-1:0];
    if (span_mode) begin
      token.last = ($signed({1'b0, state.lag}) >= last_limit) && (state.hypothesis == 5'd31);
    end else begin
      token.last = ({state.hypothesis, state.lag[LAG_W-1:0]} >= POS_W'(2 ** POS_W - ENGINES));
    end
    if (state.running && state.gap_left == 2'd0) begin
      if (state.restore_next) begin
        token.valid = template_ready && !issue_hold;
        token.restore = 1'b1;
        token.issue = 1'b1;
      end else if (state.high_next) begin
        token.valid = read_allowed;
        token.read = 1'b1;
        token.half_high = 1'b1;
        token.shift = 1'b1;
        token.issue = (state.prime_left == 7'd0);
      end else if (state.prime_left != 7'd0) begin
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
    token.save = span_mode && token.issue && !token.restore && (state.hypothesis == 5'd0)
                 && (state.lag[LAG_W-1:0] == first_lag);
    return token;
  endfunction

  // step the sweep state past a token
  function automatic sweep_t step(input sweep_t state, input logic half_low, input logic read,
                                 input logic last);
    sweep_t           next;
    logic [POS_W-1:0] position;
    logic             hypothesis_last;

    position = {state.hypothesis, state.lag[LAG_W-1:0]} + POS_W'(ENGINES);
    hypothesis_last = $signed({1'b0, state.lag}) >= last_limit;
    next = state;
    if (half_low) begin
      next.high_next = 1'b1;
    end else begin
      next.high_next = 1'b0;
      if (read) begin
        next.word = span_mode ? (state.word + 13'(ENGINES))
                              : ((state.word + 13'(ENGINES)) & 13'(WINDOW_WORDS - 1));
      end
      if (state.prime_left != 7'd0) begin
        next.prime_left = state.prime_left - 7'd1;
      end else begin
        next.restore_next = 1'b0;
        if (last) begin
          next.running = 1'b0;
        end else if (span_mode && hypothesis_last) begin
          next.hypothesis = state.hypothesis + 5'd1;
          next.lag = {1'b0, first_lag};
          next.word = resume_word;
          next.restore_next = 1'b1;
          next.gap_left = 2'(RESTART_GAP);
        end else if (!span_mode) begin
          next.hypothesis = position[POS_W-1:LAG_W];
          next.lag = {1'b0, position[LAG_W-1:0]};
        end else begin
          next.lag = state.lag + (LAG_W+1)'(ENGINES);
        end
      end
    end
    return next;
  endfunction

  // form the next token
  always_comb begin
    stepped = step(sweep, pending.half_low, pending.read, pending.last);
    idle = sweep;
    if (sweep.gap_left != 2'd0) begin
      idle.gap_left = sweep.gap_left - 2'd1;
    end
    base = pending.valid ? stepped : idle;
    token_next = form(base);
  end

  // request the read
  assign ld_read = pending.valid && pending.read && !refused;
  assign ld_word = pending.word;
  assign ld_half = pending.half_low || pending.half_high;
  assign granted = pending.valid && !refused && (!pending.read || ld_grant);

  // step the sweep
  always_ff @(posedge clk) begin
    cancel_active_q <= cancel_active;
    cancel_limit_half <= $signed({2'b00, cancel_pointer}) - 13'(HALF_WORDS - 1);
    cancel_limit_full <= $signed({2'b00, cancel_pointer}) - 13'(ENGINES - 1);
    if (!rst_n) begin
      sweep <= '0;
      pending <= '0;
      refused <= 1'b0;
      refused_state <= 1'b0;
      refused_backup <= 1'b0;
      span_mode <= 1'b0;
      cancel_active_q <= 1'b0;
    end else if (full_start || span_start) begin
      sweep <= '0;
      sweep.running <= 1'b1;
      sweep.prime_left <= 7'(PRIME_GROUPS - 1);
      pending <= '0;
      refused <= 1'b0;
      refused_state <= 1'b0;
      refused_backup <= 1'b0;
      span_mode <= span_start;
      if (span_start) begin
        sweep.word <= {2'b00, span_first} + 13'(ENGINES + TEMPLATE_LEN - 1 - PRIME_GROUPS * ENGINES);
        sweep.lag <= {1'b0, span_first};
        resume_word <= {2'b00, span_first} + 13'(ENGINES + TEMPLATE_LEN - 1);
        first_lag <= span_first;
        last_lag <= span_last;
        last_limit <= $signed({2'b00, span_last}) - 13'(ENGINES - 1);
      end else begin
        sweep.word <= 13'(ENGINES + TEMPLATE_LEN - 1 - PRIME_GROUPS * ENGINES) & 13'(WINDOW_WORDS - 1);
        sweep.lag <= '0;
        first_lag <= '0;
        last_lag <= LAG_W'(NUM_LAGS - 1);
        last_limit <= 13'(NUM_LAGS - ENGINES);
      end
    end else if (refused_state) begin
      sweep <= backup_sweep;
      pending <= backup_pending;
      refused <= 1'b0;
      refused_state <= 1'b0;
      refused_backup <= 1'b0;
    end else begin
      sweep <= base;
      pending <= token_next;
      refused <= pending.valid && pending.read && !ld_grant;
      refused_state <= pending.valid && pending.read && !ld_grant;
      refused_backup <= pending.valid && pending.read && !ld_grant;
    end
  end

  // keep the state before the token on offer
  always_ff @(posedge clk) begin
    if (!refused_backup) begin
      backup_sweep <= sweep;
      backup_pending <= pending;
    end
  end

  // carry tokens to the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_1 <= '0;
      token_2 <= '0;
      token_3 <= '0;
    end else begin
      token_1.valid <= granted;
      token_2 <= token_1.valid ? token_1 : '0;
      token_3 <= token_2;
    end

    // The payload of a refused read is dropped one stage later, off the grant's path.
    token_1[$bits(token_t)-2:0] <= pending[$bits(token_t)-2:0];
  end

  // decimate each word to the signs of its pair sums
  // The words arrive straight from the macros in the cycle after the read, so
  // the signs are registered twice to meet the token two cycles later. The
  // window keeps the swap bit (I and Q signs differ) and the Q sign of every
  // sample, so that the engines' code swap starts from a register.
  always_ff @(posedge loader_clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      for (int j = 0; j < ENGINES; j++) begin
        logic signed [16:0] sum_i;
        logic signed [16:0] sum_q;
        sum_i = 17'($signed(ld_data[a][j][15:0])) + 17'($signed(ld_data[a][j][47:32]));
        sum_q = 17'($signed(ld_data[a][j][31:16])) + 17'($signed(ld_data[a][j][63:48]));
        sign_i[a][j] <= (sum_i < 0);
        sign_q[a][j] <= (sum_q < 0);
      end
    end
    group_s <= sign_i ^ sign_q;
    group_q <= sign_q;
  end

  // join a split read
  // Reads are split only above four engines, so the stash exists only there.
  if (SPLIT_READS) begin : gen_split
    logic [NUM_ANT-1:0][HALF_WORDS-1:0] stash_s;
    logic [NUM_ANT-1:0][HALF_WORDS-1:0] stash_q;

    always_comb begin
      for (int a = 0; a < NUM_ANT; a++) begin
        for (int j = 0; j < ENGINES; j++) begin
          if (token_3.half_high && j < HALF_WORDS) begin
            fresh_s[a][j] = stash_s[a][j];
            fresh_q[a][j] = stash_q[a][j];
          end else if (token_3.half_high) begin
            fresh_s[a][j] = group_s[a][j-HALF_WORDS];
            fresh_q[a][j] = group_q[a][j-HALF_WORDS];
          end else begin
            fresh_s[a][j] = group_s[a][j];
            fresh_q[a][j] = group_q[a][j];
          end
        end
      end
    end

    // keep the first half of a split read
    always_ff @(posedge loader_clk) begin
      if (token_3.half_low) begin
        for (int a = 0; a < NUM_ANT; a++) begin
          stash_s[a] <= group_s[a][HALF_WORDS-1:0];
          stash_q[a] <= group_q[a][HALF_WORDS-1:0];
        end
      end
    end
  end else begin : gen_whole
    assign fresh_s = group_s;
    assign fresh_q = group_q;
  end

  // pick the next window
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      if (token_3.restore) begin
        next_s[a] = saved_s[a];
        next_q[a] = saved_q[a];
      end else begin
        next_s[a] = {fresh_s[a], window_swap[a][WINDOW_LEN-1:ENGINES]};
        next_q[a] = {fresh_q[a], window_q[a][WINDOW_LEN-1:ENGINES]};
      end
    end
  end

  // shift or restore the window behind a gate of its own
  // A token that saves the window always shifts it too, so the saved copy
  // takes the shifted window.
  logic window_clk;

  slsd_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (token_3.restore | token_3.shift | ~rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_swap <= next_s;
    window_q <= next_q;
  end

  // keep the window of the span's first lag behind a gate of its own
  logic saved_clk;

  slsd_clock_gate u_saved_gate (
    .clk        (clk),
    .enable     (token_3.save | ~rst_n),
    .test_enable(clock_test_enable),
    .gated_clk  (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_s <= next_s;
    saved_q <= next_q;
  end

  // check that a saved window is a shifted one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!token_3.save || token_3.shift)
        else $error("wld: a token saves the window without shifting it");
    end
  end

  // recover the I signs
  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      window_i[a] = window_swap[a] ^ window_q[a];
    end
  end

  // describe the lanes two stages ahead of their issue
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [LAG_W+1:0] lane_lag;
      logic [POS_W:0]   lane_position;
      lane_lag = {1'b0, token_1.lag} + (LAG_W+2)'(e);
      lane_position = {1'b0, token_1.hypothesis, token_1.lag[LAG_W-1:0]} + (POS_W+1)'(e);
      if (span_mode) begin
        next_carry[e] <= 1'b0;
        next_range[e] <= (lane_lag <= {2'b00, last_lag});
        lane_scored[e] <= (lane_lag <= {2'b00, last_lag}) && (lane_lag <= (LAG_W+2)'(LAG_LAST_VALID));
      end else begin
        next_carry[e] <= (lane_position[LAG_W] != token_1.hypothesis[0]);
        next_range[e] <= !lane_position[POS_W];
        lane_scored[e] <= !lane_position[POS_W] && (lane_position[LAG_W-1:0] <= LAG_W'(LAG_LAST_VALID));
      end
    end
    lane_scored_q <= lane_scored;
  end

  assign next_valid = token_2.issue;
  assign next_hypothesis = token_2.hypothesis;

  // present the issue with the window it uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_lanes <= '0;
    end else begin
      issue_valid <= token_3.issue;
      issue_lanes <= token_3.issue ? lane_scored_q : '0;
    end
    issue_lag <= token_3.lag[LAG_W-1:0];
    issue_hypothesis <= token_3.hypothesis;
    issue_last <= token_3.last && token_3.issue;
  end

  // check that the re-search stays behind the cancel pointer
  always_ff @(posedge clk) begin
    logic [12:0] pending_top;
    pending_top = sweep.word + 13'(pending.half_low ? HALF_WORDS - 1 : ENGINES - 1);
    if (rst_n && ld_read && ld_grant && span_mode && cancel_active) begin
      assert ($signed(pending_top) < $signed({2'b00, cancel_pointer}))
        else $error("re-search read of word %0d at or above the cancel pointer %0d",
                    $signed(pending_top), cancel_pointer);
    end
  end

endmodule
