// Track table

module slsd_trk
  import slsd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               update,
  input  logic [SSID_W-1:0]  ssid,
  input  logic [31:0]        timing,
  input  logic signed [19:0] frequency,
  input  logic [15:0]        power,
  output logic               update_done,
  output logic [5:0]         index,
  output logic               is_new,
  output logic               full,

  input  logic               age,
  output logic               age_done,
  input  logic [7:0]         age_limit,

  input  logic               mem_request,
  input  logic [8:0]         mem_address,
  output logic               mem_done,
  output logic [63:0]        mem_read_data
);

  // timing in 1/256 sample over the 160 ms period
  localparam int TIMING_W = 29;
  localparam int DIFF_W = TIMING_W + 1;
  localparam logic signed [DIFF_W-1:0] PERIOD = DIFF_W'(SLOTS_PER_PERIOD * SLOT_SAMPLES * 256);
  localparam logic signed [DIFF_W-1:0] TOLERANCE = DIFF_W'(32 * 256);
  localparam int TIMING_SHIFT = 2;
  localparam int FREQUENCY_SHIFT = 2;
  localparam int POWER_SHIFT = 2;

  // identity word fields
  localparam int VALID_BIT = 18;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    FETCH,
    LOOP,
    COMMIT,
    AGE,
    MEMORY
  } state_t;

  state_t state;

  // table occupancy and detections of this window
  logic [NUM_SOURCES-1:0] entry_valid;
  logic [NUM_SOURCES-1:0] entry_hit;
  logic [5:0]             free_index;
  logic                   free_found;

  // latched update
  logic [SSID_W-1:0]        new_ssid;
  logic [TIMING_W-1:0]      new_timing;
  logic signed [19:0]       new_frequency;
  logic [15:0]              new_power;
  logic [7:0]               limit;

  // read side, issue register and three stages behind it
  logic [6:0]  issue_count;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        stage1_valid;
  logic [5:0]  stage1_index;
  logic        stage2_valid;
  logic [5:0]  stage2_index;
  logic        stage2_in_use;
  logic        stage2_hit;
  logic        stage3_valid;
  logic [5:0]  stage3_index;
  logic        stage4_valid;
  logic [5:0]  stage4_index;
  logic [VALID_BIT-1:0] identity_q;
  logic [TIMING_W-1:0]  timing_q;
  logic [35:0]          frequency_q;
  logic [35:0]          read_word;

  // The upper bits of every word are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] identity_out;
  logic [63:0] timing_out;
  logic [63:0] frequency_out;
  // verilator lint_on UNUSEDSIGNAL

  // write side
  // Only the written fields are registered, and the rest of each word is
  // written as zero.
  logic                      write_identity;
  logic                      write_timing;
  logic                      write_frequency;
  logic [5:0]                write_address;
  logic [VALID_BIT:0]        identity_data;
  logic [TIMING_W-1:0]       timing_data;
  logic [35:0]               frequency_data;

  // association
  logic                     stage3_candidate;
  logic [15:0]              stage3_difference_low;
  logic [DIFF_W-16:0]       stage3_difference_high;
  logic                     stage4_candidate;
  logic signed [DIFF_W-1:0] stage4_difference;
  logic                     stage4_in_range;
  logic                     match_found;
  logic [5:0]               match_index;

  // loop arithmetic
  logic [2:0]               loop_step;
  logic [TIMING_W-1:0]      old_timing;
  logic signed [19:0]       old_frequency;
  logic [15:0]              old_power;
  logic signed [DIFF_W-1:0] timing_error;
  logic [15:0]              timing_sum_low;
  logic [10:0]              frequency_error_low;
  logic signed [20:0]       frequency_error;
  logic signed [16:0]       power_error;

  // ageing
  logic [7:0]  aged;
  logic        age_expired;

  // host read
  logic        memory_pending;
  logic [1:0]  memory_select;
  logic [5:0]  memory_index;

  // macros
  slsd_rf_64x64 u_identity (
    .clk          (clk),
    .write        (write_identity),
    .write_address(write_address),
    .write_data   (64'(identity_data)),
    .read         (read_enable),
    .read_address (read_address),
    .read_data    (identity_out)
  );

  slsd_rf_64x64 u_timing (
    .clk          (clk),
    .write        (write_timing),
    .write_address(write_address),
    .write_data   (64'(timing_data)),
    .read         (read_enable),
    .read_address (read_address),
    .read_data    (timing_out)
  );

  slsd_rf_64x64 u_frequency (
    .clk          (clk),
    .write        (write_frequency),
    .write_address(write_address),
    .write_data   (64'(frequency_data)),
    .read         (read_enable),
    .read_address (read_address),
    .read_data    (frequency_out)
  );

  // register the written fields of the macro outputs
  always_ff @(posedge clk) begin
    identity_q <= identity_out[VALID_BIT-1:0];
    timing_q <= timing_out[TIMING_W-1:0];
    frequency_q <= frequency_out[35:0];
  end

  // A full table at update_done means that a new source was not taken.
  always_ff @(posedge clk) begin
    full <= rst_n & (&entry_valid);
  end

  // find the lowest free entry
  always_ff @(posedge clk) begin
    free_found <= ~&entry_valid;
    free_index <= '0;
    for (int i = NUM_SOURCES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index <= 6'(i);
      end
    end
  end

  // Several wrapped positions are checked at once because the difference of
  // two positions in the period lies anywhere in (-PERIOD, PERIOD).
  assign stage4_in_range = (stage4_difference >= -TOLERANCE && stage4_difference <= TOLERANCE) ||
                           stage4_difference >= PERIOD - TOLERANCE ||
                           stage4_difference <= TOLERANCE - PERIOD;

  // age the entry in stage 2
  always_comb begin
    aged = identity_q[17:10];
    if (!stage2_hit) begin
      aged = aged + 8'd1;
    end
    age_expired = !stage2_hit && aged >= limit;
  end

  always_ff @(posedge clk) begin
    update_done <= 1'b0;
    age_done <= 1'b0;
    mem_done <= 1'b0;
    read_enable <= 1'b0;
    write_identity <= 1'b0;
    write_timing <= 1'b0;
    write_frequency <= 1'b0;

    // advance the pipeline tags
    stage1_valid <= read_enable;
    stage1_index <= read_address;
    stage2_valid <= stage1_valid;
    stage2_index <= stage1_index;
    stage2_in_use <= entry_valid[stage1_index];
    stage2_hit <= entry_hit[stage1_index];
    stage3_valid <= stage2_valid & (state == SCAN);
    stage3_index <= stage2_index;
    stage4_valid <= stage3_valid;
    stage4_index <= stage3_index;

    // associate in stages 2 to 4
    // The position difference is split at bit 15 and the borrow taken one
    // stage later, to keep the subtraction short.
    stage3_candidate <= stage2_in_use && identity_q[SSID_W-1:0] == new_ssid;
    stage3_difference_low <= {1'b0, new_timing[14:0]} - {1'b0, timing_q[14:0]};
    stage3_difference_high <= {1'b0, new_timing[TIMING_W-1:15]} - {1'b0, timing_q[TIMING_W-1:15]};
    stage4_candidate <= stage3_candidate;
    stage4_difference <= {stage3_difference_high - (DIFF_W-15)'(stage3_difference_low[15]),
                          stage3_difference_low[14:0]};

    // hold a host read that arrives while busy
    if (mem_request) begin
      memory_pending <= 1'b1;
      memory_select <= mem_address[7:6];
      memory_index <= mem_address[5:0];
    end

    case (state)
      IDLE: begin
        issue_count <= '0;
        match_found <= 1'b0;
        if (update) begin
          new_ssid <= ssid;
          new_timing <= timing[TIMING_W-1:0];
          new_frequency <= frequency;
          new_power <= power;
          state <= SCAN;
        end else if (age) begin
          limit <= age_limit;
          state <= AGE;
        end else if (memory_pending) begin
          memory_pending <= mem_request;
          read_enable <= 1'b1;
          read_address <= memory_index;
          issue_count <= 7'd1;
          state <= MEMORY;
        end
      end

      // read every entry and keep the first match
      SCAN: begin
        if (!issue_count[6]) begin
          read_enable <= 1'b1;
          read_address <= issue_count[5:0];
          issue_count <= issue_count + 7'd1;
        end
        if (stage4_valid && stage4_candidate && stage4_in_range && !match_found) begin
          match_found <= 1'b1;
          match_index <= stage4_index;
        end
        if (issue_count[6] && !read_enable && !stage1_valid && !stage2_valid && !stage3_valid
            && !stage4_valid) begin
          if (match_found) begin
            read_enable <= 1'b1;
            read_address <= match_index;
            issue_count <= '0;
            state <= FETCH;
          end else if (free_found) begin
            write_identity <= 1'b1;
            write_timing <= 1'b1;
            write_frequency <= 1'b1;
            write_address <= free_index;
            identity_data <= {1'b1, 8'd0, new_ssid};
            timing_data <= new_timing;
            frequency_data <= {new_power, new_frequency};
            entry_valid[free_index] <= 1'b1;
            entry_hit[free_index] <= 1'b1;
            update_done <= 1'b1;
            index <= free_index;
            is_new <= 1'b1;
            state <= IDLE;
          end else begin
            update_done <= 1'b1;
            index <= '0;
            is_new <= 1'b1;
            state <= IDLE;
          end
        end
      end

      // fetch the matched entry's loop states
      FETCH: begin
        if (stage2_valid) begin
          loop_step <= '0;
          state <= LOOP;
        end
      end

      // update the first-order loops
      // The frequency difference and the timing sum are each split into two
      // steps at a carry, to keep every add short. The timing sum takes the
      // error's register after its last read, and the results go straight to
      // the write data, which no write reads before the commit.
      LOOP: begin
        loop_step <= loop_step + 3'd1;
        case (loop_step)
          3'd0: begin
            timing_error <= $signed({1'b0, new_timing}) - $signed({1'b0, old_timing});
            frequency_error_low <= {1'b0, new_frequency[9:0]} - {1'b0, old_frequency[9:0]};
            power_error <= $signed({1'b0, new_power}) - $signed({1'b0, old_power});
          end
          3'd1: begin
            if (timing_error > TOLERANCE) begin
              timing_error <= timing_error - PERIOD;
            end else if (timing_error < -TOLERANCE) begin
              timing_error <= timing_error + PERIOD;
            end
            frequency_error <= {{new_frequency[19], new_frequency[19:10]} - {old_frequency[19], old_frequency[19:10]}
                                - 11'(frequency_error_low[10]), frequency_error_low[9:0]};
            frequency_data[35:20] <= old_power + 16'(power_error >>> POWER_SHIFT);
          end
          3'd2: begin
            frequency_data[19:0] <= old_frequency + 20'(frequency_error >>> FREQUENCY_SHIFT);
            timing_sum_low <= {1'b0, old_timing[14:0]} + {1'b0, timing_error[14+TIMING_SHIFT:TIMING_SHIFT]};
          end
          3'd3: begin
            timing_error <= {{1'b0, old_timing[TIMING_W-1:15]} + 15'(timing_error >>> (TIMING_SHIFT + 15))
                             + 15'(timing_sum_low[15]), timing_sum_low[14:0]};
          end
          default: begin
            if (timing_error < 0) begin
              timing_data <= TIMING_W'(timing_error + PERIOD);
            end else if (timing_error >= PERIOD) begin
              timing_data <= TIMING_W'(timing_error - PERIOD);
            end else begin
              timing_data <= TIMING_W'(timing_error);
            end
            state <= COMMIT;
          end
        endcase
      end

      COMMIT: begin
        write_identity <= 1'b1;
        write_timing <= 1'b1;
        write_frequency <= 1'b1;
        write_address <= match_index;
        identity_data <= {1'b1, 8'd0, new_ssid};
        entry_hit[match_index] <= 1'b1;
        update_done <= 1'b1;
        index <= match_index;
        is_new <= 1'b0;
        state <= IDLE;
      end

      // read, age and write back every entry
      AGE: begin
        if (!issue_count[6]) begin
          read_enable <= 1'b1;
          read_address <= issue_count[5:0];
          issue_count <= issue_count + 7'd1;
        end
        if (stage2_valid && stage2_in_use) begin
          write_identity <= 1'b1;
          write_address <= stage2_index;
          identity_data <= {~age_expired, aged, identity_q[SSID_W-1:0]};
        end

        // free an expired entry as its word is written
        if (write_identity) begin
          entry_valid[write_address] <= identity_data[VALID_BIT];
        end
        if (issue_count[6] && !read_enable && !stage1_valid && !stage2_valid && !write_identity) begin
          entry_hit <= '0;
          age_done <= 1'b1;
          state <= IDLE;
        end
      end

      // read one word for the host
      MEMORY: begin
        if (stage2_valid) begin
          mem_done <= 1'b1;
          case (memory_select)
            2'd0: read_word <= 36'({entry_valid[stage2_index], identity_q});
            2'd1: read_word <= 36'(timing_q);
            2'd2: read_word <= frequency_q;
            default: read_word <= '0;
          endcase
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (!rst_n) begin
      state <= IDLE;
      entry_valid <= '0;
      entry_hit <= '0;
      memory_pending <= 1'b0;
      read_enable <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      write_identity <= 1'b0;
      write_timing <= 1'b0;
      write_frequency <= 1'b0;
      update_done <= 1'b0;
      age_done <= 1'b0;
      mem_done <= 1'b0;
    end
  end

  // The matched entry's loop states stay in the read registers, because no
  // read follows the fetch until the entry is written back.
  assign old_timing = timing_q;
  assign old_frequency = frequency_q[19:0];
  assign old_power = frequency_q[35:20];

  assign mem_read_data = 64'(read_word);

  // check one operation at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((update || age) && state != IDLE))
        else $error("trk: update or ageing while busy");
      assert (!(update && age))
        else $error("trk: update and ageing together");
    end
  end

endmodule
