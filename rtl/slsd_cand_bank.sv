// Candidate banks of both roots

module slsd_cand_bank
  import slsd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clock_test_enable,
  input  logic                                    clear,

  // insertion, at most one every second cycle
  input  logic                                    insert_valid,
  input  logic                                    insert_root,
  input  logic [LAG_W:0]                          insert_low,
  input  logic [LAG_W:0]                          insert_high,
  input  logic [3:0][SCORE_W-4:0]                 insert_score,
  input  logic [LAG_W-1:0]                        insert_lag,

  // removal, at most one every second cycle in a root, never beside an insertion
  input  logic [NUM_ROOTS-1:0]                    remove_valid,
  input  logic [NUM_ROOTS-1:0][4:0]               remove_index,

  output logic [NUM_ROOTS-1:0]                    write,
  output logic [4:0]                              write_index,
  output logic [NUM_ROOTS-1:0][CAND_PER_ROOT-1:0] valid,
  output logic                                    busy
);

  localparam int ENTRIES = CAND_PER_ROOT;

  // Entries carry a rank, their place in ascending order of score and then index, so the
  // entry to evict is the one of rank 0 without a search over all scores. Both roots share
  // the logic of an insertion, because the sweep inserts into one root at a time.
  logic [NUM_ROOTS-1:0][ENTRIES-1:0][LAG_W-1:0]   lag;
  logic [NUM_ROOTS-1:0][ENTRIES-1:0][SCORE_W-4:0] score;
  logic [NUM_ROOTS-1:0][ENTRIES-1:0][4:0]         rank;

  // compare stage
  logic                     compare_valid;
  logic                     compare_root;
  logic [LAG_W-1:0]         compare_lag;
  logic [SCORE_W-4:0]       compare_score;
  logic [ENTRIES-1:0]       neighbour;
  logic [ENTRIES-1:0]       lower;
  logic [ENTRIES-1:0]       equal;
  logic [ENTRIES-1:0]       free;
  logic                     full;

  // decide stage
  logic [ENTRIES-1:0]       target;
  logic                     accept;

  // rank stage
  logic                     rank_valid;
  logic                     rank_root;
  logic [ENTRIES-1:0]       rank_target;
  logic                     rank_replaced;
  logic [ENTRIES-1:0]       rank_lower;
  logic [ENTRIES-1:0]       rank_equal;
  logic [ENTRIES-1:0]       rank_below_target;
  logic [4:0]               rank_old;
  logic [ENTRIES-1:0][4:0]  rank_view;
  logic [ENTRIES-1:0][4:0]  inserted;
  logic [ENTRIES-1:0]       valid_view;

  // removal stage
  logic [NUM_ROOTS-1:0]              remove_apply;
  logic [NUM_ROOTS-1:0][ENTRIES-1:0] remove_target;
  logic [NUM_ROOTS-1:0][4:0]         remove_rank;

  // compare two scores in a tree of bit pairs
  // Synthesis builds a plain compare of a wide word as a chain, so the
  // compare is written as a tree.
  function automatic logic [1:0] compare_scores(input logic [SCORE_W-4:0] left, input logic [SCORE_W-4:0] right);
    logic [31:0] greater;
    logic [31:0] same;
    greater = '0;
    same = '1;
    for (int i = 0; i < SCORE_W - 3; i++) begin
      greater[i] = left[i] & ~right[i];
      same[i] = left[i] ~^ right[i];
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] | (same[2*i+1] & greater[2*i]);
        same[i] = same[2*i+1] & same[2*i];
      end
    end
    return {greater[0], same[0]};
  endfunction

  // compare the new peak with every entry of its root
  // The scores of both roots are compared and the root picks the result bit,
  // and each root half of the entries has its own copy of the new score, to
  // keep the compare off the wide root multiplexer and the score fan-out low.
  always_ff @(posedge clk) begin
    logic found;
    for (int j = 0; j < ENTRIES; j++) begin
      logic                 entry_valid;
      logic [LAG_W-1:0]     entry_lag;
      logic [NUM_ROOTS-1:0] root_lower;
      logic [NUM_ROOTS-1:0] root_equal;
      entry_valid = valid[insert_root][j];
      entry_lag = lag[insert_root][j];
      for (int r = 0; r < NUM_ROOTS; r++) begin
        {root_lower[r], root_equal[r]} = compare_scores(insert_score[2 * r + j / (ENTRIES / 2)], score[r][j]);
      end
      neighbour[j] <= entry_valid && ({1'b0, entry_lag} >= insert_low) && ({1'b0, entry_lag} <= insert_high);
      lower[j] <= root_lower[insert_root];
      equal[j] <= root_equal[insert_root];
    end
    found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      free[j] <= !valid[insert_root][j] && !found;
      found = found | !valid[insert_root][j];
    end
    full <= &valid[insert_root];
    compare_root <= insert_root;
    compare_lag <= insert_lag;
    compare_score <= insert_score[0];
    if (!rst_n || clear) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= insert_valid;
    end
  end

  // pick the entry: first neighbour, else a free entry, else the weakest
  always_comb begin
    logic found;
    logic [ENTRIES-1:0] first_neighbour;
    logic [ENTRIES-1:0] weakest;
    found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      first_neighbour[j] = neighbour[j] && !found;
      found = found | neighbour[j];
      weakest[j] = valid[compare_root][j] && (rank[compare_root][j] == 5'd0);
    end
    if (found) begin
      target = first_neighbour;
      accept = |(first_neighbour & lower);
    end else if (!full) begin
      target = free;
      accept = 1'b1;
    end else begin
      target = weakest;
      accept = |(weakest & lower);
    end
  end

  always_comb begin
    write = '0;
    write[compare_root] = compare_valid && accept;
    write_index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (target[j]) begin
        write_index = write_index | 5'(j);
      end
    end
  end

  // write the entry and hand the order update on
  always_ff @(posedge clk) begin
    logic above;
    if (!rst_n || clear) begin
      valid <= '0;
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= |write;
      for (int r = 0; r < NUM_ROOTS; r++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (write[r] && target[j]) begin
            valid[r][j] <= 1'b1;
          end
          if (remove_apply[r] && remove_target[r][j]) begin
            valid[r][j] <= 1'b0;
          end
        end
      end
    end
    above = 1'b0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      rank_below_target[j] <= above;
      above = above | target[j];
    end
    rank_root <= compare_root;
    rank_target <= target;
    rank_replaced <= |(target & valid[compare_root]);
    rank_old <= '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (target[j]) begin
        rank_old <= rank[compare_root][j];
      end
    end
    rank_lower <= lower;
    rank_equal <= equal;

    // Take the root's ranks and entries here, so that the rank stage starts from registers.
    // No other update of that root falls between this cycle and the next.
    rank_view <= rank[compare_root];
    valid_view <= valid[compare_root];
  end

  // Every entry's lag and score sit behind a clock gate of their own, because
  // an entry is written far more rarely than it is compared.
  for (genvar r = 0; r < NUM_ROOTS; r++) begin : gen_root
    for (genvar j = 0; j < ENTRIES; j++) begin : gen_entry
      logic               entry_clk;
      logic [LAG_W-1:0]   entry_lag;
      logic [SCORE_W-4:0] entry_score;

      slsd_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     ((write[r] & target[j]) | ~rst_n),
        .test_enable(clock_test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_lag <= compare_lag;
        entry_score <= compare_score;
      end

      assign lag[r][j] = entry_lag;
      assign score[r][j] = entry_score;
    end
  end

  // look up the rank of the entry to remove
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      remove_apply <= '0;
    end else begin
      remove_apply <= remove_valid;
    end
    for (int r = 0; r < NUM_ROOTS; r++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        remove_target[r][j] <= (remove_index[r] == 5'(j));
        if (remove_index[r] == 5'(j)) begin
          remove_rank[r] <= rank[r][j];
        end
      end
    end
  end

  // find the ranks after an insertion
  always_comb begin
    logic [5:0] new_rank;
    logic [ENTRIES-1:0] less;
    new_rank = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      less[j] = rank_lower[j] || (rank_equal[j] && rank_below_target[j]);
      new_rank = new_rank + 6'(valid_view[j] && !rank_target[j] && less[j]);
    end
    for (int j = 0; j < ENTRIES; j++) begin
      if (rank_target[j]) begin
        inserted[j] = new_rank[4:0];
      end else begin
        inserted[j] = rank_view[j] - 5'(rank_replaced && (rank_view[j] > rank_old)) + 5'(!less[j]);
      end
    end
  end

  // keep the ranks in order after an insertion or a removal
  // Each root's ranks change only with an insertion or removal of that root,
  // so they sit behind a clock gate of their own.
  for (genvar r = 0; r < NUM_ROOTS; r++) begin : gen_rank
    logic                    rank_clk;
    logic                    rank_insert;
    logic [ENTRIES-1:0][4:0] root_rank;

    assign rank_insert = rank_valid && (rank_root == 1'(r));

    slsd_clock_gate u_rank_gate (
      .clk        (clk),
      .enable     (rank_insert | remove_apply[r] | ~rst_n),
      .test_enable(clock_test_enable),
      .gated_clk  (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (rank_insert) begin
          root_rank[j] <= inserted[j];
        end else begin
          root_rank[j] <= root_rank[j] - 5'(root_rank[j] > remove_rank[r]);
        end
      end
    end

    assign rank[r] = root_rank;
  end

  assign busy = compare_valid | rank_valid | (|remove_apply);

endmodule
