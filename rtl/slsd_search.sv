// Search cluster

module slsd_search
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

  // search control
  input  logic                                  full_start,
  input  logic                                  span_start,
  input  logic [LAG_W-1:0]                      span_first,
  input  logic [LAG_W-1:0]                      span_last,
  input  logic                                  cancel_active,
  input  logic [WORD_W-1:0]                     cancel_pointer,
  output logic                                  done,
  output logic                                  busy,
  output logic [15:0]                           issue_cycles,
  input  logic [SCORE_W-1:0]                    threshold,

  // best candidate
  input  logic                                  pop,
  output logic                                  pop_valid,
  output logic                                  pop_empty,
  output logic [LAG_W-1:0]                      pop_lag,
  output logic                                  pop_root,
  output logic [3:0]                            pop_offset,
  output logic [SCORE_W-1:0]                    pop_metric,

  // register file access to the template memory and the list
  input  logic                                  template_request,
  input  logic                                  candidate_request,
  input  logic                                  mem_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]                            mem_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]                           mem_write_data,
  output logic                                  template_done,
  output logic [63:0]                           template_data,
  output logic                                  candidate_done,
  output logic [63:0]                           candidate_data
);

  logic start;
  logic full_start_q;
  logic span_start_q;
  logic [LAG_W-1:0] span_first_q;
  logic [LAG_W-1:0] span_last_q;

  // search settings held for the whole search
  logic               span_mode;
  logic [SCORE_W-1:0] threshold_q;
  logic [LAG_W-1:0]   end_lag;
  logic               finishing;

  // loader to array
  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_i;
  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_q;
  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_swap;
  logic                                         next_valid;
  logic [4:0]                                   next_hypothesis;
  logic [ENGINES-1:0]                           next_carry;
  logic [ENGINES-1:0]                           next_range;
  logic                                         issue_valid;
  logic [LAG_W-1:0]                             issue_lag;
  logic [4:0]                                   issue_hypothesis;
  logic                                         issue_last;
  logic [ENGINES-1:0]                           issue_lanes;

  // template memory
  logic        fetch_read;
  logic [7:0]  fetch_address;
  logic [5:0]  staging_hypothesis;
  logic        staging_loaded;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_read_data;
  logic [63:0] memory_read_q;
  logic        template_request_q;
  logic [2:0]  template_access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [63:0] access_data;

  // array to peak finder
  logic                                 score_valid;
  logic [ENGINES-1:0]                   score_lanes;
  logic [ENGINES-1:0][SCORE_W-4:0]      score;
  logic [LAG_W-1:0]                     score_lag;
  logic [4:0]                           score_hypothesis;
  logic                                 score_last;

  // peak finder to list
  logic               peak_valid;
  logic [LAG_W-1:0]   peak_lag;
  logic [4:0]         peak_hypothesis;
  logic [SCORE_W-4:0] peak_score;
  logic               peak_take;
  logic               peak_last_done;
  logic               peak_busy;
  logic               list_busy;
  logic               list_deleting;

  // issue count of the full search
  logic        counting;
  logic [15:0] issue_count;

  // take the requests one cycle late, so that no port feeds the sweep's adders directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_start_q <= 1'b0;
      span_start_q <= 1'b0;
    end else begin
      full_start_q <= full_start;
      span_start_q <= span_start;
    end
    if (span_start) begin
      span_first_q <= span_first;
      span_last_q <= span_last;
    end
  end

  assign start = full_start_q | span_start_q;

  // hold the settings and track completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      finishing <= 1'b0;
      span_mode <= 1'b0;
      threshold_q <= '0;
      end_lag <= LAG_W'(LAG_LAST_VALID);
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        finishing <= 1'b0;
        span_mode <= span_start_q;
        threshold_q <= threshold;
        if (span_start_q && (span_last_q < LAG_W'(LAG_LAST_VALID))) begin
          end_lag <= span_last_q;
        end else begin
          end_lag <= LAG_W'(LAG_LAST_VALID);
        end
      end else begin
        if (peak_last_done) begin
          finishing <= 1'b1;
        end
        if ((finishing || peak_last_done) && !peak_busy && !list_busy && busy) begin
          busy <= 1'b0;
          done <= 1'b1;
          finishing <= 1'b0;
        end
      end
    end
  end

  // count issue cycles of a full search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      issue_count <= '0;
      issue_cycles <= '0;
    end else if (full_start_q) begin
      counting <= 1'b0;
      issue_count <= '0;
    end else if (!span_mode && busy) begin
      if (issue_valid || counting) begin
        issue_count <= issue_count + 16'd1;
        counting <= !issue_last;
        if (issue_last) begin
          issue_cycles <= issue_count + 16'd1;
        end
      end
    end
  end

  slsd_wld #(
    .ENGINES(ENGINES)
  ) u_wld (
    .clk                (clk),
    .rst_n              (rst_n),
    .clock_test_enable  (clock_test_enable),
    .ld_read            (ld_read),
    .ld_word            (ld_word),
    .ld_half            (ld_half),
    .ld_grant           (ld_grant),
    .ld_data            (ld_data),
    .full_start         (full_start_q),
    .span_start         (span_start_q),
    .span_first         (span_first_q),
    .span_last          (span_last_q),
    .cancel_active      (cancel_active),
    .cancel_pointer     (cancel_pointer),
    .staging_hypothesis (staging_hypothesis),
    .staging_loaded     (staging_loaded),
    .issue_hold         (list_deleting),
    .window_i           (window_i),
    .window_q           (window_q),
    .window_swap        (window_swap),
    .next_valid         (next_valid),
    .next_hypothesis    (next_hypothesis),
    .next_carry         (next_carry),
    .next_range         (next_range),
    .issue_valid        (issue_valid),
    .issue_lag          (issue_lag),
    .issue_hypothesis   (issue_hypothesis),
    .issue_last         (issue_last),
    .issue_lanes        (issue_lanes)
  );

  slsd_srch #(
    .ENGINES(ENGINES)
  ) u_srch (
    .clk                (clk),
    .rst_n              (rst_n),
    .clock_test_enable  (clock_test_enable),
    .start              (start),
    .window_i           (window_i),
    .window_q           (window_q),
    .window_swap        (window_swap),
    .next_valid         (next_valid),
    .next_hypothesis    (next_hypothesis),
    .next_carry         (next_carry),
    .next_range         (next_range),
    .issue_valid        (issue_valid),
    .issue_lag          (issue_lag),
    .issue_hypothesis   (issue_hypothesis),
    .issue_last         (issue_last),
    .issue_lanes        (issue_lanes),
    .template_read      (fetch_read),
    .template_address   (fetch_address),
    .template_data      (memory_read_q),
    .staging_hypothesis (staging_hypothesis),
    .staging_loaded     (staging_loaded),
    .score_valid        (score_valid),
    .score_lanes        (score_lanes),
    .score              (score),
    .score_lag          (score_lag),
    .score_hypothesis   (score_hypothesis),
    .score_last         (score_last)
  );

  slsd_pkf #(
    .ENGINES(ENGINES)
  ) u_pkf (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_test_enable(clock_test_enable),
    .start            (start),
    .score_valid      (score_valid),
    .score_lanes      (score_lanes),
    .score            (score),
    .score_lag        (score_lag),
    .score_hypothesis (score_hypothesis),
    .score_last       (score_last),
    .end_lag          (end_lag),
    .threshold        (threshold_q),
    .peak_valid       (peak_valid),
    .peak_lag         (peak_lag),
    .peak_hypothesis  (peak_hypothesis),
    .peak_score       (peak_score),
    .peak_take        (peak_take),
    .last_done        (peak_last_done),
    .busy             (peak_busy)
  );

  slsd_cand u_cand (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_test_enable(clock_test_enable),
    .clear            (full_start_q),
    .delete_start     (span_start_q),
    .delete_first     (span_first_q),
    .delete_last      (span_last_q),
    .deleting         (list_deleting),
    .busy             (list_busy),
    .peak_valid       (peak_valid),
    .peak_lag         (peak_lag),
    .peak_hypothesis  (peak_hypothesis),
    .peak_score       (peak_score),
    .peak_take        (peak_take),
    .pop              (pop),
    .pop_valid        (pop_valid),
    .pop_empty        (pop_empty),
    .pop_lag          (pop_lag),
    .pop_root         (pop_root),
    .pop_offset       (pop_offset),
    .pop_metric       (pop_metric),
    .candidate_request(candidate_request),
    .candidate_address(mem_address[5:0]),
    .candidate_done   (candidate_done),
    .candidate_data   (candidate_data)
  );

  // template memory, shared by the fetch and the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_request_q <= 1'b0;
      template_access <= '0;
      template_done <= 1'b0;
    end else begin
      template_request_q <= template_request;
      template_access <= {template_access[1:0], template_request && !template_request_q};
      template_done <= template_access[2];
    end
    if (template_request && !template_request_q) begin
      access_write <= mem_write;
      access_address <= mem_address[7:0];
      access_data <= mem_write_data;
    end
  end

  assign memory_enable = fetch_read || template_access[0];
  assign memory_write = !fetch_read && template_access[0] && access_write;
  assign memory_address = fetch_read ? fetch_address : access_address;

  slsd_sram_256x64 u_template (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(access_data),
    .read_data (memory_read_data)
  );

  // register the macro output
  always_ff @(posedge clk) begin
    memory_read_q <= memory_read_data;
  end

  // The read word goes with the done pulse straight from the output register,
  // which holds it then, since no fetch runs while a request is served.
  assign template_data = memory_read_q;

endmodule
