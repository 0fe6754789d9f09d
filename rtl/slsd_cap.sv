// Stream capture

module slsd_cap
  import slsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [127:0]             s_axis_tdata,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic                     s_axis_tuser,

  input  logic                     enable,
  input  logic [3:0]               step,
  input  logic                     buffer_free,
  output logic                     window_start,
  output logic                     window_done,
  output logic [8:0]               window_slot,
  output logic                     window_half,
  output logic [31:0]              beats_dropped,
  output logic [15:0]              overruns,

  output logic                     write,
  output logic [WORD_W-1:0]        write_word,
  output logic [NUM_ANT-1:0][63:0] write_data
);

  localparam int SAMPLE_COUNT_W = $clog2(SLOT_SAMPLES);
  localparam int WINDOW_COUNT_W = $clog2(WINDOW_SAMPLES);
  localparam logic [3:0] STEP_MINIMUM = 4'd5;

  // Accept every beat out of reset. The port follows the synchronized reset
  // directly so that no beat is taken in the first cycle of a reset.
  assign s_axis_tready = rst_n;

  // register the beat
  logic beat_valid;
  logic beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
      beat_first <= s_axis_tvalid & s_axis_tuser;
    end
  end

  // slot and sample position of the registered beat
  logic                      slot_seen;
  logic [8:0]                slot_index;
  logic [SAMPLE_COUNT_W-1:0] slot_sample;
  logic                      slot_wrap;
  logic                      half_point;
  logic                      boundary;
  logic [8:0]                boundary_slot;
  logic                      boundary_half;
  logic [8:0]                slot_next;

  assign slot_wrap  = slot_seen & (slot_sample == SAMPLE_COUNT_W'(SLOT_SAMPLES - 1));
  assign half_point = slot_seen & (slot_sample == SAMPLE_COUNT_W'(HALF_SLOT_SAMPLES - 1));
  assign slot_next  = (slot_index == 9'(SLOTS_PER_PERIOD - 1)) ? 9'd0 : slot_index + 9'd1;

  // A slot also ends after 3,840 samples without a slot-start beat.
  assign boundary      = beat_valid & (beat_first | slot_wrap | half_point);
  assign boundary_slot = (beat_first | slot_wrap) ? slot_next : slot_index;
  assign boundary_half = ~(beat_first | slot_wrap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen   <= 1'b0;
      slot_index  <= 9'(SLOTS_PER_PERIOD - 1);
      slot_sample <= '0;
    end else if (beat_valid) begin
      if (beat_first | slot_wrap) begin
        slot_seen   <= 1'b1;
        slot_index  <= slot_next;
        slot_sample <= '0;
      end else begin
        slot_sample <= slot_sample + SAMPLE_COUNT_W'(1);
      end
    end
  end

  // window schedule
  typedef enum logic [1:0] {
    SCHEDULE_IDLE,
    SCHEDULE_ARMED,
    SCHEDULE_STEPPING
  } schedule_state_t;

  schedule_state_t           schedule_state;
  logic                      enable_previous;
  logic [3:0]                step_last;
  logic [3:0]                boundary_count;
  logic                      step_reached;
  logic                      capturing;
  logic [WINDOW_COUNT_W-1:0] window_sample;
  logic                      start_here;
  logic                      overrun_here;
  logic                      window_free;

  assign window_free  = buffer_free & ~capturing;
  assign step_reached = (boundary_count == step_last);

  always_comb begin
    start_here   = 1'b0;
    overrun_here = 1'b0;
    if (boundary) begin
      if (schedule_state == SCHEDULE_ARMED && (beat_first | slot_wrap)) begin
        start_here   = window_free;
        overrun_here = ~window_free;
      end
      if (schedule_state == SCHEDULE_STEPPING && step_reached) begin
        start_here   = window_free;
        overrun_here = ~window_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_state  <= SCHEDULE_IDLE;
      enable_previous <= 1'b0;
      step_last       <= STEP_MINIMUM - 4'd1;
      boundary_count  <= '0;
    end else begin
      enable_previous <= enable;

      // arm on the rising edge, stop when disabled
      if (!enable) begin
        schedule_state <= SCHEDULE_IDLE;
      end else if (!enable_previous) begin
        schedule_state <= SCHEDULE_ARMED;
      end else if (start_here) begin
        schedule_state <= SCHEDULE_STEPPING;
      end

      // count half-slot boundaries from the last start
      if (start_here) begin
        boundary_count <= '0;
        step_last      <= ((step < STEP_MINIMUM) ? STEP_MINIMUM : step) - 4'd1;
      end else if (boundary) begin
        boundary_count <= step_reached ? 4'd0 : boundary_count + 4'd1;
      end
    end
  end

  // capture the window
  logic [WINDOW_COUNT_W-1:0] window_sample_next;
  logic                      take_beat;
  logic                      last_sample;

  assign take_beat          = beat_valid & (capturing | start_here);
  assign window_sample_next = start_here ? '0 : window_sample;
  assign last_sample        = (window_sample_next == WINDOW_COUNT_W'(WINDOW_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing     <= 1'b0;
      window_sample <= '0;
    end else if (take_beat) begin
      capturing     <= ~last_sample;
      window_sample <= window_sample_next + WINDOW_COUNT_W'(1);
    end
  end

  // window position, held until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_slot <= '0;
      window_half <= 1'b0;
    end else if (start_here) begin
      window_slot <= boundary_slot;
      window_half <= boundary_half;
    end
  end

  // write every second sample
  logic word_complete;

  assign word_complete = take_beat & window_sample_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write        <= 1'b0;
      window_start <= 1'b0;
      window_done  <= 1'b0;
    end else begin
      write        <= word_complete;
      window_start <= word_complete & (window_sample_next[WINDOW_COUNT_W-1:1] == '0);
      window_done  <= word_complete & last_sample;
    end
  end

  // The word index and the odd sample are taken every cycle, because the
  // write that follows a completed word is the only one that reads them.
  always_ff @(posedge clk) begin
    write_word <= window_sample_next[WINDOW_COUNT_W-1:1];
  end

  // sample data per antenna
  // The odd sample is held inverted, because the kit's flops have only an
  // inverted output and its copy then needs no inverters.
  for (genvar a = 0; a < NUM_ANT; a++) begin : gen_antenna
    logic [31:0] beat_sample;
    logic [31:0] even_sample;
    logic [31:0] odd_sample_inverted;

    always_ff @(posedge clk) begin
      beat_sample <= s_axis_tdata[32*a +: 32];
    end

    always_ff @(posedge clk) begin
      if (take_beat & ~window_sample_next[0]) begin
        even_sample <= beat_sample;
      end
      odd_sample_inverted <= ~beat_sample;
    end

    assign write_data[a] = {~odd_sample_inverted, even_sample};
  end

  // dropped beats and overruns, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_dropped <= '0;
      overruns      <= '0;
    end else begin
      if (beat_valid & ~take_beat & ~&beats_dropped) begin
        beats_dropped <= beats_dropped + 32'd1;
      end
      if (overrun_here & ~&overruns) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

endmodule
