// Register file

module slsd_csr
  import slsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bus_request,
  input  logic                 bus_write,
  input  logic [15:2]          bus_address,
  input  logic [31:0]          bus_write_data,
  input  logic [3:0]           bus_write_strobe,
  output logic                 bus_acknowledge,
  output logic [31:0]          bus_read_data,
  output logic                 bus_error,

  output logic                 control_enable,
  output logic [3:0]           capture_step,
  output logic [4:0]           iteration_limit,
  output logic [SCORE_W-1:0]   search_threshold,
  output logic [31:0]          detect_threshold,
  output logic [7:0]           track_age_limit,

  input  logic                 core_busy,
  input  logic                 core_capturing,
  input  logic                 track_full,
  input  logic [15:0]          window_count,
  input  logic [6:0]           last_source_count,
  input  logic [19:0]          window_cycles,
  input  logic [15:0]          iteration_cycles_max,
  input  logic [15:0]          search_issue_cycles,
  input  logic [31:0]          beats_dropped,
  input  logic [15:0]          capture_overruns,
  input  logic [7:0]           cancel_saturation,

  output logic                 mem_request_template,
  output logic                 mem_request_waveform,
  output logic                 mem_request_candidate,
  output logic                 mem_request_track,
  output logic                 mem_write,
  output logic [8:0]           mem_address,
  output logic [63:0]          mem_write_data,
  input  logic                 mem_done_template,
  input  logic                 mem_done_waveform,
  input  logic                 mem_done_candidate,
  input  logic                 mem_done_track,
  input  logic [63:0]          mem_read_data_template,
  input  logic [63:0]          mem_read_data_waveform,
  input  logic [63:0]          mem_read_data_candidate,
  input  logic [63:0]          mem_read_data_track
);

  localparam logic [31:0] ID_VALUE = 32'h534C_5344;
  localparam logic [3:0] ENGINES = 4'(NUM_ENGINES);
  localparam logic [31:0] CAPABILITY_VALUE = {11'd0, 5'(MAX_ITERATIONS), 1'b0, 7'(NUM_SOURCES), 4'(NUM_ANT), ENGINES};

  // word index of each register in the first 128 bytes
  localparam logic [4:0] REG_ID = 5'h00;
  localparam logic [4:0] REG_CAPABILITY = 5'h01;
  localparam logic [4:0] REG_CONTROL = 5'h02;
  localparam logic [4:0] REG_STATUS = 5'h03;
  localparam logic [4:0] REG_SEARCH_THRESHOLD = 5'h04;
  localparam logic [4:0] REG_DETECT_THRESHOLD = 5'h05;
  localparam logic [4:0] REG_ITERATION_LIMIT = 5'h06;
  localparam logic [4:0] REG_CAPTURE_STEP = 5'h07;
  localparam logic [4:0] REG_TRACK_AGE_LIMIT = 5'h08;
  localparam logic [4:0] REG_WINDOW_COUNT = 5'h10;
  localparam logic [4:0] REG_SOURCE_COUNT = 5'h11;
  localparam logic [4:0] REG_WINDOW_CYCLES = 5'h12;
  localparam logic [4:0] REG_SEARCH_CYCLES = 5'h13;
  localparam logic [4:0] REG_ITERATION_CYCLES = 5'h14;
  localparam logic [4:0] REG_BEATS_DROPPED = 5'h15;
  localparam logic [4:0] REG_CAPTURE_OVERRUNS = 5'h16;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MEMORY,
    ANSWER,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        abandoned;

  // programmed settings
  logic        enable_q;
  logic [SCORE_W-1:0] search_threshold_q;
  logic [31:0] detect_threshold_q;
  logic [4:0]  iteration_limit_q;
  logic [3:0]  capture_step_q;
  logic [7:0]  track_age_limit_q;

  // latched request
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  // decoded request
  logic        hit_register;
  logic        hit_template;
  logic        hit_waveform;
  logic        hit_candidate;
  logic        hit_track;
  logic        register_mapped;
  logic        memory_blocked;
  logic [4:0]  register_index;
  logic        window_high;

  // 64-bit window holding registers
  logic [31:0] low_half;
  logic [31:0] high_half;
  logic [31:0] strobed_low;
  logic [31:0] strobed_high;
  logic [31:0] read_value;
  logic [63:0] memory_word;
  logic        memory_done;

  logic        status_reserved;

  // status bit kept for the sticky saturation flag of the next revision
  slsd_tie_low u_status_tie (
    .value(status_reserved)
  );

  // The OR of the lane flags has no load in this revision. It is kept so that
  // the next revision can set its sticky status bit from this register.
  (* keep *) logic cancel_saturation_seen;

  always_ff @(posedge clk) begin
    cancel_saturation_seen <= rst_n & (|cancel_saturation);
  end

  // merge the strobed bytes
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  assign strobed_low = merge_bytes(low_half, access_data, access_strobe);
  assign strobed_high = merge_bytes(high_half, access_data, access_strobe);

  // select the register to read
  always_comb begin
    read_value = '0;
    case (register_index)
      REG_ID: read_value = ID_VALUE;
      REG_CAPABILITY: read_value = CAPABILITY_VALUE;
      REG_CONTROL: read_value = {31'd0, enable_q};
      REG_STATUS: read_value = {23'd0, status_reserved, 5'd0, track_full, core_capturing, core_busy};
      REG_SEARCH_THRESHOLD: read_value = 32'(search_threshold_q);
      REG_DETECT_THRESHOLD: read_value = detect_threshold_q;
      REG_ITERATION_LIMIT: read_value = {27'd0, iteration_limit_q};
      REG_CAPTURE_STEP: read_value = {28'd0, capture_step_q};
      REG_TRACK_AGE_LIMIT: read_value = {24'd0, track_age_limit_q};
      REG_WINDOW_COUNT: read_value = {16'd0, window_count};
      REG_SOURCE_COUNT: read_value = {25'd0, last_source_count};
      REG_WINDOW_CYCLES: read_value = {12'd0, window_cycles};
      REG_SEARCH_CYCLES: read_value = {16'd0, search_issue_cycles};
      REG_ITERATION_CYCLES: read_value = {16'd0, iteration_cycles_max};
      REG_BEATS_DROPPED: read_value = beats_dropped;
      REG_CAPTURE_OVERRUNS: read_value = {16'd0, capture_overruns};
      default: read_value = '0;
    endcase
  end

  // take the addressed window's answer
  always_comb begin
    memory_done = 1'b0;
    memory_word = '0;
    if (hit_template) begin
      memory_done = mem_done_template;
      memory_word = mem_read_data_template;
    end else if (hit_waveform) begin
      memory_done = mem_done_waveform;
      memory_word = mem_read_data_waveform;
    end else if (hit_candidate) begin
      memory_done = mem_done_candidate;
      memory_word = mem_read_data_candidate;
    end else if (hit_track) begin
      memory_done = mem_done_track;
      memory_word = mem_read_data_track;
    end
  end

  // decode and perform one access
  always_ff @(posedge clk) begin
    mem_request_template <= 1'b0;
    mem_request_waveform <= 1'b0;
    mem_request_candidate <= 1'b0;
    mem_request_track <= 1'b0;

    case (state)
      IDLE: begin
        abandoned <= 1'b0;
        if (bus_request) begin
          access_write <= bus_write;
          access_address <= bus_address;
          access_data <= bus_write_data;
          access_strobe <= bus_write_strobe;
          state <= DECODE;
        end
      end

      DECODE: begin
        hit_register <= access_address[15:7] == '0;
        hit_template <= access_address[15:11] == 5'd2;
        hit_waveform <= access_address[15:11] == 5'd3;
        hit_candidate <= access_address[15:9] == 7'd16;
        hit_track <= access_address[15:11] == 5'd5 && access_address[10:9] != 2'd3;
        register_index <= access_address[6:2];
        window_high <= access_address[2];
        memory_blocked <= enable_q | core_busy;
        state <= EXECUTE;
      end

      EXECUTE: begin
        bus_read_data <= '0;
        bus_error <= 1'b0;
        state <= ANSWER;
        if (hit_register) begin
          bus_error <= ~register_mapped;
          if (!access_write) begin
            bus_read_data <= read_value;
          end
          if (access_write) begin
            case (register_index)
              REG_CONTROL: enable_q <= access_strobe[0] ? access_data[0] : enable_q;
              REG_SEARCH_THRESHOLD: search_threshold_q <= SCORE_W'(merge_bytes(32'(search_threshold_q),
                                                                                access_data, access_strobe));
              REG_DETECT_THRESHOLD: detect_threshold_q <= merge_bytes(detect_threshold_q, access_data,
                                                                      access_strobe);
              REG_ITERATION_LIMIT: iteration_limit_q <= access_strobe[0] ? access_data[4:0] : iteration_limit_q;
              REG_CAPTURE_STEP: capture_step_q <= access_strobe[0] ? access_data[3:0] : capture_step_q;
              REG_TRACK_AGE_LIMIT: track_age_limit_q <= access_strobe[0] ? access_data[7:0] : track_age_limit_q;
              default: begin
              end
            endcase
          end
        end else if (hit_template || hit_waveform || hit_candidate || hit_track) begin
          if (memory_blocked || (access_write && (hit_candidate || hit_track))) begin
            bus_error <= 1'b1;
          end else if (access_write && !window_high) begin
            low_half <= strobed_low;
          end else begin
            // A high-half write stores the whole word, and every read fetches the word afresh.
            if (access_write) begin
              high_half <= strobed_high;
            end
            mem_request_template <= hit_template;
            mem_request_waveform <= hit_waveform;
            mem_request_candidate <= hit_candidate;
            mem_request_track <= hit_track;
            state <= MEMORY;
          end
        end else begin
          bus_error <= 1'b1;
        end
      end

      MEMORY: begin
        if (memory_done) begin
          bus_read_data <= access_write ? '0 : window_high ? memory_word[63:32] : memory_word[31:0];
          state <= ANSWER;
        end
      end

      // drop a request that a bus reset has withdrawn
      ANSWER: begin
        if (abandoned || !bus_request) begin
          state <= IDLE;
        end else begin
          bus_acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
      end

      ACKNOWLEDGE: begin
        if (!bus_request) begin
          bus_acknowledge <= 1'b0;
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // watch for a withdrawn request
    if (state != IDLE && !bus_request) begin
      abandoned <= 1'b1;
    end

    if (!rst_n) begin
      state <= IDLE;
      bus_acknowledge <= 1'b0;
      mem_request_template <= 1'b0;
      mem_request_waveform <= 1'b0;
      mem_request_candidate <= 1'b0;
      mem_request_track <= 1'b0;
      enable_q <= 1'b0;
      search_threshold_q <= '0;
      detect_threshold_q <= '0;
      iteration_limit_q <= 5'(MAX_ITERATIONS);
      capture_step_q <= 4'd7;
      track_age_limit_q <= 8'd16;
    end
  end

  always_comb begin
    case (register_index)
      REG_ID, REG_CAPABILITY, REG_CONTROL, REG_STATUS, REG_SEARCH_THRESHOLD, REG_DETECT_THRESHOLD,
      REG_ITERATION_LIMIT, REG_CAPTURE_STEP, REG_TRACK_AGE_LIMIT, REG_WINDOW_COUNT, REG_SOURCE_COUNT,
      REG_WINDOW_CYCLES, REG_SEARCH_CYCLES, REG_ITERATION_CYCLES, REG_BEATS_DROPPED,
      REG_CAPTURE_OVERRUNS: register_mapped = 1'b1;
      default: register_mapped = 1'b0;
    endcase
  end

  // Settings that a window reads are frozen while it is captured and processed,
  // so a write takes effect at the next window start.
  always_ff @(posedge clk) begin
    if (!core_busy) begin
      search_threshold <= search_threshold_q;
      detect_threshold <= detect_threshold_q;
      iteration_limit <= iteration_limit_q > 5'(MAX_ITERATIONS) ? 5'(MAX_ITERATIONS) : iteration_limit_q;
      capture_step <= capture_step_q < 4'd5 ? 4'd5 : capture_step_q;
      track_age_limit <= track_age_limit_q;
    end
  end

  assign control_enable = enable_q;

  // The memory windows take the access fields with their request pulses, and
  // the latched request and both halves hold them until the answer.
  assign mem_write = access_write;
  assign mem_address = {1'b0, access_address[10:3]};
  assign mem_write_data = {high_half, low_half};

  // check that memories answer only requests
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((mem_done_template || mem_done_waveform || mem_done_candidate || mem_done_track) &&
                state != MEMORY))
        else $error("csr: memory answer without a request");
    end
  end

endmodule
