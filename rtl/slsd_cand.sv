// Candidate list

module slsd_cand
  import slsd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clock_test_enable,
  input  logic               clear,
  input  logic               delete_start,
  input  logic [LAG_W-1:0]   delete_first,
  input  logic [LAG_W-1:0]   delete_last,
  output logic               deleting,
  output logic               busy,

  // peaks from the peak finder
  input  logic               peak_valid,
  input  logic [LAG_W-1:0]   peak_lag,
  input  logic [4:0]         peak_hypothesis,
  input  logic [SCORE_W-4:0] peak_score,
  output logic               peak_take,

  // best candidate
  input  logic               pop,
  output logic               pop_valid,
  output logic               pop_empty,
  output logic [LAG_W-1:0]   pop_lag,
  output logic               pop_root,
  output logic [3:0]         pop_offset,
  output logic [SCORE_W-1:0] pop_metric,

  // register file access
  input  logic               candidate_request,
  input  logic [5:0]         candidate_address,
  output logic               candidate_done,
  output logic [63:0]        candidate_data
);

  localparam int ENTRIES = CAND_PER_ROOT;

  typedef enum logic [1:0] {
    IDLE,
    DELETE_SCAN,
    POP_SCAN
  } state_t;

  typedef struct packed {
    logic             valid;
    logic             root;
    logic [4:0]       index;
    logic [LAG_W-1:0] lag;
    logic [3:0]       offset;
    logic [SCORE_W-1:0] metric;
  } entry_t;

  state_t state;

  // insertion pipeline
  logic               take_q;
  logic [LAG_W-1:0]   insert_lag;
  logic [LAG_W:0]     insert_low;
  logic [LAG_W:0]     insert_high;
  logic [4:0]         insert_hypothesis;
  logic [SCORE_W-4:0] insert_score;
  logic [3:0][SCORE_W-4:0] insert_score_copy;
  logic               insert_valid;
  logic [LAG_W-1:0]   compare_lag;
  logic [4:0]         compare_hypothesis;
  logic [SCORE_W-4:0] compare_score;

  // banks and macros
  logic [1:0]              bank_write;
  logic [4:0]              bank_write_index;
  logic [1:0][ENTRIES-1:0] bank_valid;
  logic                    bank_busy;
  logic [1:0]              bank_remove;
  logic [1:0][4:0]         bank_remove_index;
  logic [45:0]             write_data;
  logic                    read;
  logic [4:0]              read_address;
  logic [1:0][45:0]        read_data;
  logic [1:0][45:0]        read_word;
  logic [1:0][34:0]        read_data_q;

  // scan over both banks
  logic       scan_issue;
  logic [4:0] scan_index;
  logic [2:0] scan_return;
  logic [2:0][4:0] scan_return_index;
  logic       scan_end;
  logic       scan_pause;
  logic       pop_pending;
  entry_t     pair_best;
  entry_t     best;
  logic [LAG_W-1:0] first_lag;
  logic [LAG_W-1:0] last_lag;

  // register file read
  logic       request_q;
  logic [2:0] access;
  logic [5:0] access_address;

  // take a peak at most every second cycle, and none while a scan runs
  assign peak_take = peak_valid && !take_q && (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      take_q <= 1'b0;
      insert_valid <= '0;
    end else begin
      take_q <= peak_take;
      insert_valid <= peak_take;
    end
    insert_lag <= peak_lag;
    insert_low <= (peak_lag < LAG_W'(2)) ? '0 : {1'b0, peak_lag} - (LAG_W+1)'(2);
    insert_high <= {1'b0, peak_lag} + (LAG_W+1)'(2);
    insert_hypothesis <= peak_hypothesis;
    insert_score <= peak_score;
    insert_score_copy <= {4{peak_score}};
    compare_lag <= insert_lag;
    compare_hypothesis <= insert_hypothesis;
    compare_score <= insert_score;
  end

  slsd_cand_bank u_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_test_enable(clock_test_enable),
    .clear            (clear),
    .insert_valid     (insert_valid),
    .insert_root      (insert_hypothesis[4]),
    .insert_low       (insert_low),
    .insert_high      (insert_high),
    .insert_score     (insert_score_copy),
    .insert_lag       (insert_lag),
    .remove_valid     (bank_remove),
    .remove_index     (bank_remove_index),
    .write            (bank_write),
    .write_index      (bank_write_index),
    .valid            (bank_valid),
    .busy             (bank_busy)
  );

  assign write_data = {compare_lag, compare_hypothesis, compare_score, 3'b000, 7'd0};

  slsd_rf_32x46 u_list_root0 (
    .clk          (clk),
    .write        (bank_write[0]),
    .write_address(bank_write_index),
    .write_data   (write_data),
    .read         (read),
    .read_address (read_address),
    .read_data    (read_data[0])
  );

  slsd_rf_32x46 u_list_root1 (
    .clk          (clk),
    .write        (bank_write[1]),
    .write_address(bank_write_index),
    .write_data   (write_data),
    .read         (read),
    .read_address (read_address),
    .read_data    (read_data[1])
  );

  // register the macro outputs
  // Only lag, offset and score are kept. The root bit is the bank's, and the
  // low ten bits are written as zeros, so both are put back as constants.
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_ROOTS; r++) begin
      read_data_q[r] <= {read_data[r][45:35], read_data[r][33:10]};
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_ROOTS; r++) begin
      read_word[r] = {read_data_q[r][34:24], 1'(r), read_data_q[r][23:0], 10'd0};
    end
  end

  assign read = scan_issue || (access[0]);
  assign read_address = scan_issue ? scan_index : access_address[4:0];

  // scan the banks for a deletion or a pop
  always_ff @(posedge clk) begin
    entry_t first;
    entry_t second;
    scan_end <= 1'b0;
    bank_remove <= '0;
    if (!rst_n || clear) begin
      state <= IDLE;
      scan_issue <= 1'b0;
      scan_pause <= 1'b0;
      scan_return <= '0;
      pop_pending <= 1'b0;
      pop_valid <= 1'b0;
      pop_empty <= 1'b0;
      pop_lag <= '0;
      pop_root <= 1'b0;
      pop_offset <= '0;
      pop_metric <= '0;
      pair_best <= '0;
      best <= '0;
    end else begin
      pop_valid <= 1'b0;
      scan_return <= {scan_return[1:0], scan_issue};
      scan_return_index <= {scan_return_index[1:0], scan_index};
      if (pop) begin
        pop_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (delete_start) begin
            state <= DELETE_SCAN;
            scan_issue <= 1'b1;
            scan_index <= '0;
            first_lag <= delete_first;
            last_lag <= delete_last;
          end else if ((pop || pop_pending) && !peak_valid && !take_q && !insert_valid
                       && !bank_busy) begin
            state <= POP_SCAN;
            pop_pending <= 1'b0;
            scan_issue <= 1'b1;
            scan_index <= '0;
            pair_best <= '0;
            best <= '0;
          end
        end
        // A deletion scan reads every second cycle, so that removals are two cycles apart.
        default: begin
          if (scan_issue) begin
            scan_index <= scan_index + 5'd1;
            if (scan_index == 5'(ENTRIES - 1)) begin
              scan_issue <= 1'b0;
            end else if (state == DELETE_SCAN) begin
              scan_issue <= 1'b0;
              scan_pause <= 1'b1;
            end
          end else if (scan_pause) begin
            scan_issue <= 1'b1;
            scan_pause <= 1'b0;
          end
        end
      endcase

      // drop entries of the span
      if (state == DELETE_SCAN && scan_return[1]) begin
        for (int r = 0; r < NUM_ROOTS; r++) begin
          logic [LAG_W-1:0] entry_lag;
          entry_lag = read_word[r][45:35];
          bank_remove_index[r] <= scan_return_index[1];
          bank_remove[r] <= bank_valid[r][scan_return_index[1]]
                            && (entry_lag >= first_lag) && (entry_lag <= last_lag);
        end
        if (scan_return_index[1] == 5'(ENTRIES - 1)) begin
          state <= IDLE;
        end
      end

      // keep the best entry: score, then root 0, then the lower lag
      if (state == POP_SCAN && scan_return[1]) begin
        first.valid = bank_valid[0][scan_return_index[1]];
        first.root = 1'b0;
        first.index = scan_return_index[1];
        first.lag = read_word[0][45:35];
        first.offset = read_word[0][33:30];
        first.metric = read_word[0][29:7];
        second.valid = bank_valid[1][scan_return_index[1]];
        second.root = 1'b1;
        second.index = scan_return_index[1];
        second.lag = read_word[1][45:35];
        second.offset = read_word[1][33:30];
        second.metric = read_word[1][29:7];
        if (first.valid && (!second.valid || first.metric >= second.metric)) begin
          pair_best <= first;
        end else begin
          pair_best <= second;
        end
      end else begin
        pair_best <= '0;
      end
      if (state == POP_SCAN && scan_return[2]) begin
        if (pair_best.valid
            && (!best.valid || (pair_best.metric > best.metric)
                || ((pair_best.metric == best.metric)
                    && ((pair_best.root < best.root)
                        || ((pair_best.root == best.root) && (pair_best.lag < best.lag)))))) begin
          best <= pair_best;
        end
        scan_end <= (scan_return_index[2] == 5'(ENTRIES - 1));
      end
      if (scan_end) begin
        state <= IDLE;
        pop_valid <= 1'b1;
        pop_empty <= !best.valid;
        pop_lag <= best.lag;
        pop_root <= best.root;
        pop_offset <= best.offset;
        pop_metric <= best.metric;
        bank_remove[best.root] <= best.valid;
        bank_remove_index[best.root] <= best.index;
      end
    end
  end

  assign deleting = (state == DELETE_SCAN);
  assign busy = (state != IDLE) || take_q || insert_valid || bank_busy;

  // serve register file reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      access <= '0;
      candidate_done <= 1'b0;
    end else begin
      request_q <= candidate_request;
      access <= {access[1:0], candidate_request && !request_q};
      candidate_done <= access[2];
    end
    if (candidate_request && !request_q) begin
      access_address <= candidate_address;
    end
  end

  // The answer goes with the done pulse straight from the registered word,
  // which holds it then, since neither scans nor insertions run while a
  // request is served.
  always_comb begin
    candidate_data = '0;
    if (bank_valid[access_address[5]][access_address[4:0]]) begin
      candidate_data[45:0] = read_word[access_address[5]];
    end
  end

endmodule
