// Candidate bank of one root

module slsd_cand_bank
  import slsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,

  // insertion, at most one every second cycle
  input  logic                     insert_valid,
  input  logic [LAG_W-1:0]         insert_lag,
  input  logic [LAG_W:0]           insert_low,
  input  logic [LAG_W:0]           insert_high,
  input  logic [SCORE_W-4:0]       insert_score,

  // removal, at most one every second cycle, never beside an insertion
  input  logic                     remove_valid,
  input  logic [4:0]               remove_index,

  output logic                     write,
  output logic [4:0]               write_index,
  output logic [CAND_PER_ROOT-1:0] valid,
  output logic                     busy
);

  localparam int ENTRIES = CAND_PER_ROOT;

  // Entries carry a rank, their place in ascending order of score and then index, so the
  // entry to evict is the one of rank 0 without a search over all scores.
  logic [ENTRIES-1:0][LAG_W-1:0]   lag;
  logic [ENTRIES-1:0][SCORE_W-4:0] score;
  logic [ENTRIES-1:0][4:0]         rank;

  // compare stage
  logic                     compare_valid;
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
  logic [ENTRIES-1:0]       rank_target;
  logic                     rank_replaced;
  logic [ENTRIES-1:0]       rank_lower;
  logic [ENTRIES-1:0]       rank_equal;
  logic [ENTRIES-1:0]       rank_below_target;
  logic [4:0]               rank_old;

  // removal stage
  logic                     remove_apply;
  logic [ENTRIES-1:0]       remove_target;
  logic [4:0]               remove_rank;

  // compare the new peak with every entry
  always_ff @(posedge clk) begin
    logic found;
    for (int j = 0; j < ENTRIES; j++) begin
      neighbour[j] <= valid[j] && ({1'b0, lag[j]} >= insert_low) && ({1'b0, lag[j]} <= insert_high);
      lower[j] <= score[j] < insert_score;
      equal[j] <= score[j] == insert_score;
    end
    found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      free[j] <= !valid[j] && !found;
      found = found | !valid[j];
    end
    full <= &valid;
    compare_lag <= insert_lag;
    compare_score <= insert_score;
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
      weakest[j] = valid[j] && (rank[j] == 5'd0);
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

  assign write = compare_valid && accept;

  always_comb begin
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
      rank_valid <= write;
      for (int j = 0; j < ENTRIES; j++) begin
        if (write && target[j]) begin
          valid[j] <= 1'b1;
        end
        if (remove_apply && remove_target[j]) begin
          valid[j] <= 1'b0;
        end
      end
    end
    for (int j = 0; j < ENTRIES; j++) begin
      if (write && target[j]) begin
        lag[j] <= compare_lag;
        score[j] <= compare_score;
      end
    end
    above = 1'b0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      rank_below_target[j] <= above;
      above = above | target[j];
    end
    rank_target <= target;
    rank_replaced <= |(target & valid);
    rank_old <= '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (target[j]) begin
        rank_old <= rank[j];
      end
    end
    rank_lower <= lower;
    rank_equal <= equal;
  end

  // look up the rank of the entry to remove
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      remove_apply <= 1'b0;
    end else begin
      remove_apply <= remove_valid;
    end
    for (int j = 0; j < ENTRIES; j++) begin
      remove_target[j] <= (remove_index == 5'(j));
      if (remove_index == 5'(j)) begin
        remove_rank <= rank[j];
      end
    end
  end

  // keep the ranks in order after an insertion or a removal
  always_ff @(posedge clk) begin
    logic [5:0] new_rank;
    logic [ENTRIES-1:0] less;
    new_rank = '0;
    if (rank_valid) begin
      for (int j = 0; j < ENTRIES; j++) begin
        less[j] = rank_lower[j] || (rank_equal[j] && rank_below_target[j]);
        new_rank = new_rank + 6'(valid[j] && !rank_target[j] && less[j]);
      end
      for (int j = 0; j < ENTRIES; j++) begin
        if (rank_target[j]) begin
          rank[j] <= new_rank[4:0];
        end else begin
          rank[j] <= rank[j] - 5'(rank_replaced && (rank[j] > rank_old)) + 5'(!less[j]);
        end
      end
    end else if (remove_apply) begin
      for (int j = 0; j < ENTRIES; j++) begin
        rank[j] <= rank[j] - 5'(rank[j] > remove_rank);
      end
    end
  end

  assign busy = compare_valid | rank_valid | remove_apply;

endmodule
