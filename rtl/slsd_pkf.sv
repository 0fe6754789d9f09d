// Peak finder

module slsd_pkf
  import slsd_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clock_test_enable,
  input  logic                            start,

  // scores of one issue
  input  logic                            score_valid,
  input  logic [ENGINES-1:0]              score_lanes,
  input  logic [ENGINES-1:0][SCORE_W-4:0] score,
  input  logic [LAG_W-1:0]                score_lag,
  input  logic [4:0]                      score_hypothesis,
  input  logic                            score_last,
  input  logic [LAG_W-1:0]                end_lag,
  input  logic [SCORE_W-1:0]              threshold,

  // peaks for the candidate list
  output logic                            peak_valid,
  output logic [LAG_W-1:0]                peak_lag,
  output logic [4:0]                      peak_hypothesis,
  output logic [SCORE_W-4:0]              peak_score,
  input  logic                            peak_take,
  output logic                            last_done,
  output logic                            busy
);

  localparam int LEVELS = $clog2(ENGINES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int LANE_W = (LEVELS > 0) ? LEVELS : 1;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic                valid;
    logic [SCORE_W-4:0]  score;
    logic [LANE_W-1:0]   lane;
  } item_t;

  typedef struct packed {
    logic                valid;
    logic [SCORE_W-4:0]  score;
    logic [LAG_W-1:0]    lag;
    logic [4:0]          hypothesis;
  } peak_t;

  typedef struct packed {
    logic                valid;
    logic                last;
    logic                end_first;
    logic                end_second;
    logic [LAG_W-1:0]    lag;
    logic [4:0]          hypothesis;
  } side_t;

  // reduction tree, one level a stage
  item_t [LEVELS:0][LEAVES-1:0] tree_first;
  item_t [LEVELS:0][LEAVES-1:0] tree_second;
  side_t [LEVELS:0]             side;

  // running maximum and emitted peaks
  peak_t running;
  peak_t emit_first;
  peak_t emit_second;
  logic  emit_last;

  // peak queue
  peak_t [QUEUE_DEPTH-1:0] queue;
  logic       push_first;
  logic       push_second;
  logic [2:0] second_slot;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  // mark segment ends and split the lanes at the first one
  always_ff @(posedge clk) begin
    logic [ENGINES-1:0] ends;
    logic               seen;
    for (int e = 0; e < ENGINES; e++) begin
      logic [LAG_W-1:0] lane_lag;
      lane_lag = score_lag + LAG_W'(e);
      ends[e] = score_lanes[e] && ((lane_lag[3:0] == 4'hf) || (lane_lag == end_lag));
    end
    seen = 1'b0;
    side[0].end_second <= 1'b0;
    for (int e = 0; e < LEAVES; e++) begin
      tree_first[0][e] <= '0;
      tree_second[0][e] <= '0;
      if (e < ENGINES) begin
        tree_first[0][e].valid <= score_lanes[e] && !seen;
        tree_second[0][e].valid <= score_lanes[e] && seen;
        tree_first[0][e].score <= score[e];
        tree_second[0][e].score <= score[e];
        tree_first[0][e].lane <= LANE_W'(e);
        tree_second[0][e].lane <= LANE_W'(e);
        if (seen && ends[e]) begin
          side[0].end_second <= 1'b1;
        end
        seen = seen | ends[e];
      end
    end
    side[0].end_first <= |ends;
    side[0].lag <= score_lag;
    side[0].hypothesis <= score_hypothesis;
    if (!rst_n) begin
      side[0].valid <= 1'b0;
      side[0].last <= 1'b0;
    end else begin
      side[0].valid <= score_valid;
      side[0].last <= score_valid && score_last;
    end

    // reduce both groups, the lower lane winning a tie
    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < LEAVES; n++) begin
        item_t left;
        item_t right;
        tree_first[level][n] <= '0;
        tree_second[level][n] <= '0;
        if (n < (LEAVES >> level)) begin
          left = tree_first[level-1][2*n];
          right = tree_first[level-1][2*n+1];
          if (left.valid && (!right.valid || left.score >= right.score)) begin
            tree_first[level][n] <= left;
          end else begin
            tree_first[level][n] <= right;
          end
          left = tree_second[level-1][2*n];
          right = tree_second[level-1][2*n+1];
          if (left.valid && (!right.valid || left.score >= right.score)) begin
            tree_second[level][n] <= left;
          end else begin
            tree_second[level][n] <= right;
          end
        end
      end
      if (!rst_n) begin
        side[level] <= '0;
      end else begin
        side[level] <= side[level-1];
      end
    end
  end

  // update the running maximum of the segment in one cycle
  always_ff @(posedge clk) begin
    peak_t first;
    peak_t second;
    peak_t merged;
    logic [LAG_W:0] first_lag;
    logic [LAG_W:0] second_lag;

    first_lag = {1'b0, side[LEVELS].lag} + (LAG_W+1)'(tree_first[LEVELS][0].lane);
    second_lag = {1'b0, side[LEVELS].lag} + (LAG_W+1)'(tree_second[LEVELS][0].lane);
    first.valid = tree_first[LEVELS][0].valid;
    first.score = tree_first[LEVELS][0].score;
    first.lag = first_lag[LAG_W-1:0];
    first.hypothesis = side[LEVELS].hypothesis + 5'(first_lag[LAG_W]);
    second.valid = tree_second[LEVELS][0].valid;
    second.score = tree_second[LEVELS][0].score;
    second.lag = second_lag[LAG_W-1:0];
    second.hypothesis = side[LEVELS].hypothesis + 5'(second_lag[LAG_W]);

    if (running.valid && (!first.valid || running.score >= first.score)) begin
      merged = running;
    end else begin
      merged = first;
    end

    emit_first <= '0;
    emit_second <= '0;
    if (!rst_n || start) begin
      running <= '0;
      emit_last <= 1'b0;
    end else begin
      emit_last <= side[LEVELS].last;
      if (side[LEVELS].valid) begin
        if (side[LEVELS].end_first) begin
          emit_first <= merged;
          if (side[LEVELS].end_second) begin
            emit_second <= second;
            running <= '0;
          end else begin
            running <= second;
          end
        end else begin
          running <= merged;
        end
      end
    end
  end

  // find the slots of the peaks above the threshold
  always_comb begin
    push_first = emit_first.valid && ({emit_first.score, 3'b000} > threshold);
    push_second = emit_second.valid && ({emit_second.score, 3'b000} > threshold);
    second_slot = write_pointer + 3'(push_first);
  end

  // Each queue entry sits behind a clock gate of its own, since it is written
  // once per peak and held until the list takes it.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_queue
    logic  entry_clk;
    logic  take_first;
    logic  take_second;
    peak_t entry;

    assign take_first = push_first && (write_pointer == 3'(k));
    assign take_second = push_second && (second_slot == 3'(k));

    slsd_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (take_first | take_second | ~rst_n),
      .test_enable(clock_test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= take_first ? emit_first : emit_second;
    end

    assign queue[k] = entry;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      last_done <= 1'b0;
    end else begin
      write_pointer <= second_slot + 3'(push_second);
      read_pointer <= read_pointer + 3'(peak_take && peak_valid);
      count <= count + 4'(push_first) + 4'(push_second) - 4'(peak_take && peak_valid);
      last_done <= emit_last;
      assert (32'(count) + 32'(push_first) + 32'(push_second) <= QUEUE_DEPTH)
        else $error("peak queue overflow");
    end
  end

  assign peak_valid = (count != 4'd0);
  assign peak_lag = queue[read_pointer].lag;
  assign peak_hypothesis = queue[read_pointer].hypothesis;
  assign peak_score = queue[read_pointer].score;

  always_comb begin
    busy = running.valid | emit_first.valid | emit_second.valid | emit_last | (count != 4'd0);
    for (int level = 0; level <= LEVELS; level++) begin
      busy = busy | side[level].valid;
    end
  end

endmodule
