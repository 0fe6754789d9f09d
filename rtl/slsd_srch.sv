// Search array

module slsd_srch
  import slsd_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         clock_test_enable,
  input  logic                                         loader_clk,
  input  logic                                         start,

  // window and issue from the loader
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_i,
  input  logic [NUM_ANT-1:0][TEMPLATE_LEN+ENGINES-2:0] window_q,
  input  logic                                         issue_valid,
  input  logic [LAG_W-1:0]                             issue_lag,
  input  logic [4:0]                                   issue_hypothesis,
  input  logic                                         issue_last,
  input  logic [ENGINES-1:0]                           issue_lanes,
  input  logic [ENGINES-1:0]                           issue_select,

  // template memory reads, data two cycles after the request
  output logic                                         template_read,
  output logic [7:0]                                   template_address,
  input  logic [63:0]                                  template_data,
  output logic [1:0]                                   template_loaded,
  output logic [1:0][4:0]                              template_hypothesis,

  // scores
  output logic                                         score_valid,
  output logic [ENGINES-1:0]                           score_lanes,
  output logic [ENGINES-1:0][SCORE_W-3:0]              score,
  output logic [LAG_W-1:0]                             score_lag,
  output logic [4:0]                                   score_hypothesis,
  output logic                                         score_last
);

  localparam int LATENCY = 6;
  localparam int TEMPLATE_WORDS = TEMPLATE_LEN / 16;

  // template registers, even and odd hypotheses
  logic [1:0][4*TEMPLATE_LEN-1:0] template_bits;

  // template fetch
  logic       fetching;
  logic [5:0] fetch_next;
  logic [2:0] fetch_word;
  logic       fetch_begin;
  logic       issued;
  logic [4:0] issued_hypothesis;
  logic [1:0] return_valid;
  logic [1:0] return_last;
  logic [1:0][2:0] return_word;
  logic [1:0] return_parity;
  logic [1:0][4:0] return_hypothesis;

  // issue pipeline beside the engines
  logic [LATENCY-1:0]                    valid_pipe;
  logic [LATENCY-1:0]                    last_pipe;
  logic [LATENCY-1:0][ENGINES-1:0]       lanes_pipe;
  logic [LATENCY-1:0][LAG_W-1:0]         lag_pipe;
  logic [LATENCY-1:0][4:0]               hypothesis_pipe;

  // start the next fetch once no issue needs the register it overwrites
  assign fetch_begin = !fetching && (fetch_next < 6'd32)
                       && ((fetch_next < 6'd2) || (issued && ({1'b0, issued_hypothesis} + 6'd1 >= fetch_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_next <= 6'd32;
      fetch_word <= '0;
      issued <= 1'b0;
      issued_hypothesis <= '0;
      template_loaded <= '0;
      template_hypothesis <= '0;
      return_valid <= '0;
      return_last <= '0;
    end else begin
      return_valid <= {return_valid[0], fetching};
      return_last <= {return_last[0], fetching && (fetch_word == 3'(TEMPLATE_WORDS - 1))};
      return_word <= {return_word[0], fetch_word};
      return_parity <= {return_parity[0], fetch_next[0]};
      return_hypothesis <= {return_hypothesis[0], fetch_next[4:0]};

      if (start) begin
        fetching <= 1'b0;
        fetch_next <= '0;
        fetch_word <= '0;
        issued <= 1'b0;
        template_loaded <= '0;
        return_valid <= '0;
        return_last <= '0;
      end else begin
        if (issue_valid) begin
          issued <= 1'b1;
          issued_hypothesis <= issue_hypothesis;
        end
        if (fetch_begin) begin
          fetching <= 1'b1;
          fetch_word <= '0;
          template_loaded[fetch_next[0]] <= 1'b0;
        end else if (fetching) begin
          fetch_word <= fetch_word + 3'd1;
          if (fetch_word == 3'(TEMPLATE_WORDS - 1)) begin
            fetching <= 1'b0;
            fetch_next <= fetch_next + 6'd1;
          end
        end
        if (return_last[1]) begin
          template_loaded[return_parity[1]] <= 1'b1;
          template_hypothesis[return_parity[1]] <= return_hypothesis[1];
        end
      end
    end
  end

  assign template_read = fetching;
  assign template_address = {fetch_next[4:0], fetch_word};

  // write returned template words
  always_ff @(posedge loader_clk) begin
    if (return_valid[1]) begin
      template_bits[return_parity[1]][64*return_word[1] +: 64] <= template_data;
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
    logic engine_active;
    logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] slice_i;
    logic [NUM_ANT-1:0][TEMPLATE_LEN-1:0] slice_q;

    always_comb begin
      engine_active = issue_lanes[e];
      for (int s = 0; s < LATENCY - 1; s++) begin
        engine_active = engine_active | lanes_pipe[s][e];
      end
      for (int a = 0; a < NUM_ANT; a++) begin
        slice_i[a] = window_i[a][e +: TEMPLATE_LEN];
        slice_q[a] = window_q[a][e +: TEMPLATE_LEN];
      end
    end

    slsd_clock_gate u_gate (
      .clk        (clk),
      .enable     (engine_active | ~rst_n),
      .test_enable(clock_test_enable),
      .gated_clk  (engine_clk)
    );

    slsd_eng u_engine (
      .clk            (engine_clk),
      .window_i       (slice_i),
      .window_q       (slice_q),
      .template_even  (template_bits[0]),
      .template_odd   (template_bits[1]),
      .template_select(issue_select[e]),
      .score          (score[e])
    );
  end

  assign score_valid = valid_pipe[LATENCY-1];
  assign score_last = last_pipe[LATENCY-1];
  assign score_lanes = lanes_pipe[LATENCY-1];
  assign score_lag = lag_pipe[LATENCY-1];
  assign score_hypothesis = hypothesis_pipe[LATENCY-1];

endmodule
