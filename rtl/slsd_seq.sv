// Loop sequencer

module slsd_seq
  import slsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [4:0]           iteration_limit,
  output logic                 busy,
  output logic                 capturing,

  output logic                 capture_enable,
  output logic                 buffer_free,
  input  logic                 window_start,
  input  logic                 window_done,
  input  logic [8:0]           window_slot,
  input  logic                 window_half,

  output logic                 search_full_start,
  output logic                 search_span_start,
  output logic [LAG_W-1:0]     search_span_first,
  output logic [LAG_W-1:0]     search_span_last,
  input  logic                 search_done,
  output logic                 cand_pop,
  input  logic                 cand_pop_valid,
  input  logic                 cand_pop_empty,
  input  logic [LAG_W-1:0]     cand_pop_lag,
  input  logic                 cand_pop_root,
  input  logic [3:0]           cand_pop_offset,
  input  logic [SCORE_W-1:0]   cand_pop_metric,

  output logic                 det_start,
  output logic [LAG_W-1:0]     det_lag,
  output logic                 det_root,
  output logic [3:0]           det_offset,
  input  logic                 det_result_valid,
  input  logic                 det_confirmed,
  input  logic                 det_fits,
  input  logic                 det_second_peak,
  input  logic [ID1_W-1:0]     det_id1,
  input  logic [11:0]          det_block_start,
  input  logic signed [7:0]    det_timing_fine,
  input  logic signed [19:0]   det_frequency,
  input  logic [15:0]          det_power,
  input  logic                 det_recon_done,

  output logic                 cancel_start,
  output logic [11:0]          cancel_block_start,
  output logic signed [19:0]   cancel_frequency,
  input  logic                 cancel_done,

  output logic                 track_update,
  output logic [SSID_W-1:0]    track_ssid,
  output logic [31:0]          track_timing,
  output logic signed [19:0]   track_frequency,
  output logic [15:0]          track_power,
  input  logic                 track_update_done,
  input  logic [5:0]           track_index,
  input  logic                 track_new,
  input  logic                 track_full,
  output logic                 track_age,
  input  logic                 track_age_done,

  output logic                 report_push,
  output logic [63:0]          report_push_data,
  input  logic                 report_push_ready,
  input  logic                 report_accepted,

  output logic [15:0]          window_count,
  output logic [6:0]           last_source_count,
  output logic [19:0]          window_cycles,
  output logic [15:0]          iteration_cycles_max
);

  localparam int PERIOD_SAMPLES = SLOTS_PER_PERIOD * SLOT_SAMPLES;
  localparam int PERIOD_FINE = PERIOD_SAMPLES * 256;
  localparam int SPAN_LEAD = 255;

  localparam logic [1:0] KIND_SOURCE = 2'b01;
  localparam logic [1:0] KIND_CLOSING = 2'b10;
  localparam logic [1:0] KIND_UNTRACKED = 2'b11;

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    SEARCH,
    NEXT,
    POP,
    DETECT,
    PREPARE,
    RECONSTRUCT,
    CANCEL,
    FINISH,
    AGE,
    CLOSE,
    DRAIN
  } state_t;

  state_t state;

  // window position and settings
  logic [8:0]  slot;
  logic        half;
  logic [20:0] slot_base;
  logic [20:0] window_base;
  logic [4:0]  limit;
  logic        limit_reached;

  // window statistics
  logic [4:0]  iterations;
  logic [6:0]  confirmed;
  logic [5:0]  dropped;
  logic [19:0] window_counter;
  logic        window_counter_full;
  logic [15:0] iteration_counter;
  logic        iteration_counter_full;
  logic [15:0] iteration_longest;

  // candidate and detection
  logic [ID1_W-1:0]    result_id1;
  logic [11:0]         result_block_start;
  logic signed [7:0]   result_timing_fine;
  logic signed [19:0]  result_frequency;
  logic [15:0]         result_power;
  logic [4:0]          power_code;
  logic [2:0]          prepare_step;
  logic [20:0]         sample_position;

  // completion flags of the parallel steps
  logic recon_finished;
  logic track_finished;
  logic cancel_finished;
  logic search_finished;

  // report hand-off
  logic       report_pending;
  logic       closing_pushed;
  logic [2:0] outstanding;
  logic       report_taken;

  assign report_taken = report_pending & report_push_ready;
  assign report_push = report_pending;

  // code the channel power, two codes an octave
  always_comb begin
    power_code = '0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (result_power[bit_index]) begin
        power_code = 5'(2 * bit_index) + {4'd0, result_power[bit_index-1]};
      end
    end
  end

  // The limit compare is registered, because the count always changes at least a cycle before its use.
  always_ff @(posedge clk) begin
    limit_reached <= iterations == limit;
  end

  // place the window in the period
  always_ff @(posedge clk) begin
    slot_base <= {slot, 12'd0} - {4'd0, slot, 8'd0};
    window_base <= slot_base + (half ? 21'(HALF_SLOT_SAMPLES) : 21'd0);
  end

  always_ff @(posedge clk) begin
    search_full_start <= 1'b0;
    search_span_start <= 1'b0;
    cand_pop <= 1'b0;
    det_start <= 1'b0;
    cancel_start <= 1'b0;
    track_update <= 1'b0;
    track_age <= 1'b0;

    // Saturating cycle counters. The full flags are registered a count ahead to
    // keep the all-ones compare out of the increment path.
    if (!window_counter_full) begin
      window_counter <= window_counter + 20'd1;
      window_counter_full <= window_counter == 20'hFFFFE;
    end
    if (!iteration_counter_full) begin
      iteration_counter <= iteration_counter + 16'd1;
      iteration_counter_full <= iteration_counter == 16'hFFFE;
    end

    // collect the ends of parallel steps
    if (det_recon_done) begin
      recon_finished <= 1'b1;
    end
    if (cancel_done) begin
      cancel_finished <= 1'b1;
    end
    if (search_done) begin
      search_finished <= 1'b1;
    end

    // build the source report once the track table has answered
    if (track_update_done) begin
      track_finished <= 1'b1;
      report_pending <= 1'b1;
      report_push_data <= {track_new & track_full ? KIND_UNTRACKED : KIND_SOURCE,
                           track_ssid,
                           track_new & track_full ? 6'd0 : track_index,
                           track_new & ~track_full,
                           result_block_start,
                           result_timing_fine,
                           result_frequency,
                           power_code};
    end

    // count the reports in flight
    if (report_taken) begin
      report_pending <= 1'b0;
    end
    outstanding <= outstanding + {2'd0, report_taken} - {2'd0, report_accepted};

    case (state)
      IDLE: begin
        if (window_start) begin
          state <= CAPTURE;
        end
      end

      CAPTURE: begin
        if (window_done) begin
          slot <= window_slot;
          half <= window_half;
          limit <= iteration_limit > 5'(MAX_ITERATIONS) ? 5'(MAX_ITERATIONS) : iteration_limit;
          iterations <= '0;
          confirmed <= '0;
          dropped <= '0;
          iteration_longest <= '0;
          window_counter <= '0;
          window_counter_full <= 1'b0;
          search_finished <= 1'b0;
          search_full_start <= 1'b1;
          state <= SEARCH;
        end
      end

      SEARCH: begin
        if (search_finished) begin
          state <= NEXT;
        end
      end

      // start an iteration while the limit allows
      NEXT: begin
        if (limit_reached) begin
          state <= FINISH;
        end else begin
          cand_pop <= 1'b1;
          iteration_counter <= 16'd1;
          iteration_counter_full <= 1'b0;
          state <= POP;
        end
      end

      POP: begin
        if (cand_pop_valid) begin
          if (cand_pop_empty) begin
            state <= FINISH;
          end else begin
            det_lag <= cand_pop_lag;
            det_root <= cand_pop_root;
            det_offset <= cand_pop_offset;
            det_start <= 1'b1;
            recon_finished <= 1'b0;
            iterations <= iterations + 5'd1;
            state <= DETECT;
          end
        end
      end

      // A dropped candidate costs only its detection.
      DETECT: begin
        if (det_result_valid) begin
          result_id1 <= det_id1;
          result_block_start <= det_block_start;
          result_timing_fine <= det_timing_fine;
          result_frequency <= det_frequency;
          result_power <= det_power;
          if (det_confirmed && det_fits) begin
            confirmed <= confirmed + 7'd1;
            track_finished <= 1'b0;
            prepare_step <= '0;
            state <= PREPARE;
          end else begin
            dropped <= dropped + 6'd1;
            state <= NEXT;
            if (iteration_counter > iteration_longest) begin
              iteration_longest <= iteration_counter;
            end
          end
        end
      end

      // compute the absolute timing, identity and re-search span
      PREPARE: begin
        prepare_step <= prepare_step + 3'd1;
        case (prepare_step)
          3'd0: begin
            sample_position <= window_base + 21'(result_block_start);
            track_ssid <= det_root ? SSID_W'(result_id1) + SSID_W'(336) : SSID_W'(result_id1);
            search_span_first <= result_block_start > 12'(SPAN_LEAD) ?
                                 LAG_W'((result_block_start - 12'(SPAN_LEAD - 1)) >> 1) : '0;
            search_span_last <= result_block_start + 12'(BLOCK_LEN - 1) > 12'(2 * LAG_LAST_VALID) ?
                                LAG_W'(LAG_LAST_VALID) : LAG_W'((result_block_start + 12'(BLOCK_LEN - 1)) >> 1);
          end
          // wrap the position into the period
          3'd1: begin
            if (sample_position >= 21'(PERIOD_SAMPLES)) begin
              sample_position <= sample_position - 21'(PERIOD_SAMPLES);
            end
          end
          // form the fine position in the output, which the track table
          // takes only with the update
          3'd2: begin
            track_timing <= 32'($signed({2'b00, sample_position, 8'd0}) + 31'(result_timing_fine));
          end
          default: begin
            if ($signed(track_timing) < 0) begin
              track_timing <= track_timing + 32'(PERIOD_FINE);
            end else if ($signed(track_timing) >= PERIOD_FINE) begin
              track_timing <= track_timing - 32'(PERIOD_FINE);
            end
            track_update <= 1'b1;
            state <= RECONSTRUCT;
          end
        endcase
      end

      // wait for the reconstruction and the track update
      RECONSTRUCT: begin
        if (recon_finished && track_finished) begin
          cancel_start <= 1'b1;
          cancel_finished <= 1'b0;
          search_finished <= 1'b0;
          state <= CANCEL;
        end
      end

      // The re-search starts a cycle after the cancel so that it sees the cancel active.
      CANCEL: begin
        search_span_start <= cancel_start;
        if (cancel_finished && search_finished && !search_span_start && !cancel_start && !report_pending) begin
          if (iteration_counter > iteration_longest) begin
            iteration_longest <= iteration_counter;
          end
          state <= NEXT;
        end
      end

      FINISH: begin
        track_age <= 1'b1;
        track_finished <= 1'b0;
        state <= AGE;
      end

      AGE: begin
        if (track_age_done) begin
          state <= CLOSE;
        end
      end

      CLOSE: begin
        if (!report_pending) begin
          report_pending <= 1'b1;
          report_push_data <= {KIND_CLOSING, window_count, slot, half, confirmed, iterations, dropped, 18'd0};
          closing_pushed <= 1'b0;
          state <= DRAIN;
        end
      end

      // end the window when its closing report is accepted
      DRAIN: begin
        if (report_taken) begin
          closing_pushed <= 1'b1;
        end
        if (closing_pushed && !report_pending && report_accepted && outstanding == 3'd1) begin
          window_cycles <= window_counter;
          window_count <= window_count + 16'd1;
          last_source_count <= confirmed;
          iteration_cycles_max <= iteration_longest;
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (!rst_n) begin
      state <= IDLE;
      search_full_start <= 1'b0;
      search_span_start <= 1'b0;
      cand_pop <= 1'b0;
      det_start <= 1'b0;
      cancel_start <= 1'b0;
      track_update <= 1'b0;
      track_age <= 1'b0;
      report_pending <= 1'b0;
      closing_pushed <= 1'b0;
      outstanding <= '0;
      window_count <= '0;
      last_source_count <= '0;
      window_cycles <= '0;
      iteration_cycles_max <= '0;
    end
  end

  // check the pulses against the state
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(window_start && state != IDLE))
        else $error("seq: window start while a window is in progress");
      assert (!(window_done && state != CAPTURE))
        else $error("seq: window done outside a capture");
      assert (!(det_result_valid && state != DETECT))
        else $error("seq: detector result outside a detection");
    end
  end

  // The track table and the cancel take their block fields with their start
  // pulses, and the detection result holds them until the next detection.
  assign track_frequency = result_frequency;
  assign track_power = result_power;
  assign cancel_block_start = result_block_start;
  assign cancel_frequency = result_frequency;

  // derive the window flags
  assign busy = state != IDLE;
  assign buffer_free = state == IDLE;
  assign capturing = state == CAPTURE;
  assign capture_enable = enable;

endmodule
