// S-SSS detector and reconstruction

module slsd_det
  import slsd_pkg::*;
  import slsd_det_tables::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clock_test_enable,

  // candidate
  input  logic                     window_start,
  input  logic                     start,
  input  logic [LAG_W-1:0]         lag,
  input  logic                     root,
  input  logic [3:0]               offset,
  input  logic [31:0]              threshold,

  // residual read port
  output logic                     rd_read,
  output logic [1:0]               rd_antenna,
  output logic [WORD_W-1:0]        rd_word,
  input  logic                     rd_grant,
  input  logic [63:0]              rd_data,

  // result
  output logic                     result_valid,
  output logic                     confirmed,
  output logic                     fits,
  output logic                     second_peak,
  output logic [ID1_W-1:0]         id1,
  output logic [11:0]              block_start,
  output logic signed [7:0]        timing_fine,
  output logic signed [19:0]       frequency,
  output logic [15:0]              power,
  output logic                     recon_done,

  // reconstruction read port
  input  logic                     rc_read,
  input  logic [7:0]               rc_address,
  output logic [NUM_ANT-1:0][63:0] rc_data,

  // waveform memory access
  input  logic                     waveform_request,
  input  logic                     mem_write,
  // The register file's address also serves larger memories, the top bit is never set here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]               mem_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]              mem_write_data,
  output logic                     waveform_done,
  output logic [63:0]              waveform_data
);

  // sizes of the run
  localparam int SYMBOL_WORDS = 128;
  localparam int FORWARD_WORDS = 8 * SYMBOL_WORDS;
  localparam int READ_SYMBOLS = 12;
  localparam int FFT_LATENCY = 151;
  localparam int FFT_STEPS = FORWARD_WORDS + FFT_LATENCY - 1;
  localparam int ELEMENTS = 127;
  localparam int RECON_READS = 147;
  localparam int LAG_LAST = 1646;
  localparam int LAG_CHECK_BEFORE = 137;
  localparam int BLOCK_LAST = 3000;
  localparam int HISTORY_DEPTH = 24;
  localparam int REPEAT_LAGS = 278;

  // pipeline depths
  localparam int READ_DEPTH = 8;
  localparam int PRODUCT_DEPTH = 6;
  localparam int RECON_DEPTH = 17;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    FORWARD,
    SETTLE,
    IDENTIFY,
    ESTIMATE,
    DECIDE,
    RECON,
    FINISH
  } state_t;

  state_t state;

  function automatic logic signed [15:0] clamp16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [16:0] clamp17(input logic signed [18:0] value);
    if (value > 19'sd65535) begin
      return 17'sd65535;
    end else if (value < -19'sd65536) begin
      return -17'sd65536;
    end
    return value[16:0];
  endfunction

  function automatic logic signed [16:0] limit_z(input logic signed [18:0] value);
    if (value > 19'sd65535) begin
      return 17'sd65535;
    end else if (value < -19'sd65535) begin
      return -17'sd65535;
    end
    return value[16:0];
  endfunction

  function automatic logic [16:0] magnitude(input logic signed [15:0] value);
    return value < 0 ? 17'(-17'(value)) : 17'(value);
  endfunction

  function automatic logic spss_negative(input logic which_root, input logic [6:0] element);
    return which_root ? SPSS_NEGATIVE_ROOT1[element] : SPSS_NEGATIVE_ROOT0[element];
  endfunction

  function automatic logic [6:0] wrap127(input logic [7:0] sum);
    return sum >= 8'd127 ? 7'(sum - 8'd127) : sum[6:0];
  endfunction

  // latched candidate
  logic [LAG_W-1:0]   lag_q;
  logic               root_q;
  logic [31:0]        threshold_q;
  logic signed [4:0]  coarse_step;
  logic signed [19:0] coarse;
  logic               check_before;
  logic               skip;
  logic [19:0]        phase_sss;
  logic [19:0]        phase_check;

  logic signed [14:0] check_offset;

  assign coarse = 20'(coarse_step) <<< 9;
  assign check_offset = check_before ? -15'sd274 : 15'sd274;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      lag_q <= lag;
      root_q <= root;
      threshold_q <= threshold;
      coarse_step <= $signed({offset, 1'b0}) - 5'sd15;
      check_before <= lag >= LAG_W'(LAG_CHECK_BEFORE);
      skip <= lag > LAG_W'(LAG_LAST);
    end
    if (state == SETUP) begin
      phase_sss <= 20'(15'(coarse_step) * 15'sd548) <<< 9;
      phase_check <= 20'(15'(coarse_step) * check_offset) <<< 9;
    end
  end

  // residual reads
  // The S-PSS and S-SSS symbols of every antenna come first, then the symbols of the S-PSS check.

  logic               read_active;
  logic [3:0]         read_symbol;
  logic [7:0]         read_element;
  logic [3:0]         next_symbol;
  logic [7:0]         next_element;
  logic [19:0]        read_phase;
  logic [WORD_W-1:0]  next_base;
  logic               read_fire;
  logic               read_hold;
  logic [4:0]         pause_count;

  // word 128 of every symbol only closes the check's correlation
  always_comb begin
    if (state == SETUP) begin
      next_symbol = '0;
      next_element = '0;
    end else if (read_element == 8'(SYMBOL_WORDS)) begin
      next_symbol = read_symbol + 4'd1;
      next_element = '0;
    end else begin
      next_symbol = read_symbol;
      next_element = read_element + 8'd1;
    end
  end

  // A refused request stays in its registers until it is granted.
  always_comb begin
    if (next_symbol < 4'd4) begin
      next_base = lag_q;
    end else if (next_symbol < 4'd8) begin
      next_base = lag_q + WORD_W'(274);
    end else if (check_before) begin
      next_base = lag_q - WORD_W'(LAG_CHECK_BEFORE);
    end else begin
      next_base = lag_q + WORD_W'(LAG_CHECK_BEFORE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_antenna <= '0;
      rd_word <= '0;
    end else if (state == SETUP || read_fire) begin
      rd_antenna <= next_symbol[1:0];
      rd_word <= next_base + WORD_W'(next_element);
    end
  end

  assign rd_read = read_active && !read_hold;
  assign read_fire = rd_read && rd_grant;

  // hold the reads ahead of word 4 of the last S-SSS symbol
  // The pause leaves the buffers to the channel smoothing between the last
  // S-PSS transform and the third S-SSS product.
  localparam int PAUSE_CYCLES = 16;

  always_ff @(posedge clk) begin
    if (!rst_n || state == SETUP) begin
      read_hold <= 1'b0;
      pause_count <= '0;
    end else if (read_hold) begin
      pause_count <= pause_count + 5'd1;
      if (pause_count == 5'(PAUSE_CYCLES - 1)) begin
        read_hold <= 1'b0;
      end
    end else if (read_fire && next_symbol == 4'd7 && next_element == 8'd4) begin
      read_hold <= 1'b1;
    end
  end

  // even-sample phase of the next read
  logic [19:0] next_symbol_phase;

  always_comb begin
    if (read_symbol < 4'd3) begin
      next_symbol_phase = '0;
    end else if (read_symbol < 4'd7) begin
      next_symbol_phase = phase_sss;
    end else begin
      next_symbol_phase = phase_check;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (state == SETUP) begin
      read_active <= !skip;
    end else if (read_fire && read_symbol == 4'(READ_SYMBOLS - 1) && read_element == 8'(SYMBOL_WORDS)) begin
      read_active <= 1'b0;
    end
    if (state == SETUP) begin
      read_symbol <= '0;
      read_element <= '0;
      read_phase <= '0;
    end else if (read_fire) begin
      read_symbol <= next_symbol;
      read_element <= next_element;
      read_phase <= read_element == 8'(SYMBOL_WORDS) ? next_symbol_phase : read_phase + 20'(coarse <<< 1);
    end
  end

  // tags of the reads in flight
  logic        tag_valid [READ_DEPTH + 1];
  logic [3:0]  tag_symbol [READ_DEPTH + 1];
  logic [7:0]  tag_element [READ_DEPTH + 1];
  logic [19:0] tag_phase [3];
  logic [19:0] tag_odd_phase [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= READ_DEPTH; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= read_fire;
      for (int s = 1; s <= READ_DEPTH; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
    tag_symbol[0] <= read_symbol;
    tag_element[0] <= read_element;
    tag_phase[0] <= 20'd0 - read_phase;
    tag_odd_phase[1] <= tag_phase[0] - coarse;
    tag_odd_phase[2] <= tag_odd_phase[1];
    for (int s = 1; s <= READ_DEPTH; s++) begin
      tag_symbol[s] <= tag_symbol[s-1];
      tag_element[s] <= tag_element[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      tag_phase[s] <= tag_phase[s-1];
    end
  end

  // waveform memory
  // It is read in step with the residual, and register accesses reach it only while the detector is idle.
  logic        waveform_enable;
  logic        waveform_write;
  logic [7:0]  waveform_address;
  logic [63:0] waveform_macro_data;
  logic [63:0] waveform_q;
  logic        access_pending [2];
  logic        request_held;
  logic        access_start;

  // a request that meets a running detection waits for it to end
  assign access_start = state == IDLE && !read_active && (waveform_request || request_held);

  always_comb begin
    if (read_active) begin
      waveform_enable = 1'b1;
      waveform_write = 1'b0;
      waveform_address = {root_q, read_element[6:0]};
    end else begin
      waveform_enable = access_start;
      waveform_write = access_start && mem_write;
      waveform_address = mem_address[7:0];
    end
  end

  slsd_sram_256x64 u_waveform (
    .clk       (clk),
    .enable    (waveform_enable),
    .write     (waveform_write),
    .address   (waveform_address),
    .write_data(mem_write_data),
    .read_data (waveform_macro_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      access_pending[0] <= 1'b0;
      access_pending[1] <= 1'b0;
    end else begin
      request_held <= (request_held || waveform_request) && !access_start;
      access_pending[0] <= access_start;
      access_pending[1] <= access_pending[0];
    end
    waveform_q <= waveform_macro_data;
  end

  assign waveform_done = access_pending[1];
  assign waveform_data = waveform_q;

  // residual and waveform words
  logic [63:0]  sample_word [3];
  logic [31:0]  wave_word [READ_DEPTH - 1];
  logic [9:0]   even_index;
  logic [9:0]   odd_index;

  always_ff @(posedge clk) begin
    sample_word[0] <= rd_data;
    sample_word[1] <= sample_word[0];
    sample_word[2] <= sample_word[1];
    wave_word[0] <= {waveform_q[63:56], waveform_q[47:40], waveform_q[31:24], waveform_q[15:8]};
    for (int s = 1; s < READ_DEPTH - 1; s++) begin
      wave_word[s] <= wave_word[s-1];
    end
  end

  // table indices
  // The even path also rotates the channel during the reconstruction.
  logic [9:0]  channel_index;
  logic        channel_phase_select;

  assign even_index = channel_phase_select ? channel_index : tag_phase[2][19:10];
  assign odd_index = tag_odd_phase[2][19:10];

  logic signed [15:0] even_cos;
  logic signed [15:0] even_sin;
  logic signed [15:0] odd_cos;
  logic signed [15:0] odd_sin;

  slsd_det_sincos u_even_table (
    .clk   (clk),
    .index (even_index),
    .cosine(even_cos),
    .sine  (even_sin)
  );

  slsd_det_sincos u_odd_table (
    .clk   (clk),
    .index (odd_index),
    .cosine(odd_cos),
    .sine  (odd_sin)
  );

  // derotate both samples
  logic signed [15:0] even_in_re;
  logic signed [15:0] even_in_im;
  logic signed [16:0] even_re;
  logic signed [16:0] even_im;
  logic signed [16:0] odd_re;
  logic signed [16:0] odd_im;
  logic signed [15:0] channel_in_re;
  logic signed [15:0] channel_in_im;
  logic signed [15:0] channel_mid_re;
  logic signed [15:0] channel_mid_im;
  logic signed [15:0] channel_late_re;
  logic signed [15:0] channel_late_im;

  assign even_in_re = channel_phase_select ? channel_late_re : sample_word[2][15:0];
  assign even_in_im = channel_phase_select ? channel_late_im : sample_word[2][31:16];

  slsd_det_cmul #(
    .A_W        (16),
    .B_W        (16),
    .SHIFT      (15),
    .OUT_W      (17),
    .LATE_STAGES(1)
  ) u_even_rotate (
    .clk   (clk),
    .a_re  (even_in_re),
    .a_im  (even_in_im),
    .b_re  (even_cos),
    .b_im  (even_sin),
    .out_re(even_re),
    .out_im(even_im)
  );

  slsd_det_cmul #(
    .A_W        (16),
    .B_W        (16),
    .SHIFT      (15),
    .OUT_W      (17),
    .LATE_STAGES(1)
  ) u_odd_rotate (
    .clk   (clk),
    .a_re  (sample_word[2][47:32]),
    .a_im  (sample_word[2][63:48]),
    .b_re  (odd_cos),
    .b_im  (odd_sin),
    .out_re(odd_re),
    .out_im(odd_im)
  );

  // derotated word
  logic       word_valid;
  logic [3:0] word_symbol;
  logic [7:0] word_element;

  assign word_valid = tag_valid[READ_DEPTH];
  assign word_symbol = tag_symbol[READ_DEPTH];
  assign word_element = tag_element[READ_DEPTH];

  // S-PSS check correlator
  logic        check_clear;
  logic [39:0] energy_here;
  logic [39:0] energy_other;
  logic        check_idle;
  logic [31:0] wave_now;

  assign wave_now = wave_word[READ_DEPTH - 2];
  assign check_clear = state == SETUP;

  slsd_det_check u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (check_clear),
    .valid       (word_valid && (word_symbol < 4'd4 || word_symbol >= 4'd8)),
    .element     (word_element),
    .other       (word_symbol >= 4'd8),
    .negative_re ({odd_re[16], even_re[16]}),
    .negative_im ({odd_im[16], even_im[16]}),
    .wave        (wave_now),
    .energy_here (energy_here),
    .energy_other(energy_other),
    .idle        (check_idle)
  );

  // transform
  // Forward transforms halve at every stage, so a spectrum is the sum over 256 samples divided by 256.
  // Inverse transforms do not scale, so the reconstruction comes back in residual units.

  logic               fft_step;
  logic               fft_step_q;
  logic               fft_inverse;
  logic [10:0]        fft_count;
  logic [10:0]        fft_fed;
  logic               fft_input_valid;
  logic signed [16:0] fft_in0_re;
  logic signed [16:0] fft_in0_im;
  logic signed [16:0] fft_in1_re;
  logic signed [16:0] fft_in1_im;
  logic signed [16:0] fft_out0_re;
  logic signed [16:0] fft_out0_im;
  logic signed [16:0] fft_out1_re;
  logic signed [16:0] fft_out1_im;
  logic               fft_draining;
  logic               fft_running;

  // inverse inputs from the channel stage
  logic               recon_in_valid;
  logic signed [16:0] recon_in0_re;
  logic signed [16:0] recon_in0_im;
  logic signed [16:0] recon_in1_re;
  logic signed [16:0] recon_in1_im;

  assign fft_inverse = state == RECON;
  assign fft_running = state == FORWARD || state == RECON;
  assign fft_draining = fft_fed == 11'(FORWARD_WORDS) && fft_count < 11'(FFT_STEPS);

  always_comb begin
    if (fft_inverse) begin
      fft_input_valid = recon_in_valid;
      fft_in0_re = recon_in0_re;
      fft_in0_im = recon_in0_im;
      fft_in1_re = recon_in1_re;
      fft_in1_im = recon_in1_im;
    end else begin
      fft_input_valid = state == FORWARD && word_valid && word_symbol < 4'd8 && !word_element[7];
      fft_in0_re = even_re;
      fft_in0_im = even_im;
      fft_in1_re = odd_re;
      fft_in1_im = odd_im;
    end
  end

  assign fft_step = fft_running && (fft_input_valid || fft_draining);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_step_q <= 1'b0;
    end else begin
      fft_step_q <= fft_step;
    end
    if (state == SETUP || state == DECIDE) begin
      fft_count <= '0;
      fft_fed <= '0;
    end else if (fft_step) begin
      fft_count <= fft_count + 11'd1;
      if (fft_input_valid) begin
        fft_fed <= fft_fed + 11'd1;
      end
    end
  end

  slsd_det_fft u_fft (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_test_enable(clock_test_enable),
    .step             (fft_step),
    .inverse          (fft_inverse),
    .count            (fft_count[6:0]),
    .in0_re           (fft_input_valid ? fft_in0_re : 17'sd0),
    .in0_im           (fft_input_valid ? fft_in0_im : 17'sd0),
    .in1_re           (fft_input_valid ? fft_in1_re : 17'sd0),
    .in1_im           (fft_input_valid ? fft_in1_im : 17'sd0),
    .out0_re          (fft_out0_re),
    .out0_im          (fft_out0_im),
    .out1_re          (fft_out1_re),
    .out1_im          (fft_out1_im)
  );

  // output of the last step
  logic [9:0]  out_number;
  logic        out_new;
  logic [2:0]  out_transform;
  logic [6:0]  out_position;
  logic [6:0]  out_bin;

  assign out_number = 10'(fft_count - 11'(FFT_LATENCY));
  assign out_new = fft_step_q && fft_count > 11'(FFT_LATENCY) - 11'd1 && fft_count < 11'(FFT_STEPS) + 11'd1;
  assign out_transform = out_number[9:7];
  assign out_position = out_number[6:0];
  assign out_bin = {<<{out_position}};

  // forward outputs
  // S-PSS spectra go to a spare lower half until they are smoothed, S-SSS products to the
  // lower half of the buffer one antenna below.

  logic               spectrum_used;
  logic [6:0]         spectrum_element;
  logic signed [15:0] spectrum_re;
  logic signed [15:0] spectrum_im;

  always_comb begin
    spectrum_used = out_bin != 7'd64;
    if (out_bin < 7'd64) begin
      spectrum_element = out_bin + 7'd63;
      spectrum_re = clamp16(19'(fft_out0_re));
      spectrum_im = clamp16(19'(fft_out0_im));
    end else begin
      spectrum_element = out_bin - 7'd65;
      spectrum_re = clamp16(19'(fft_out1_re));
      spectrum_im = clamp16(19'(fft_out1_im));
    end
  end

  logic       forward_out;
  logic       pss_write;
  logic       sss_read;
  logic [1:0] forward_antenna;

  assign forward_out = state == FORWARD && out_new && spectrum_used;
  assign pss_write = forward_out && !out_transform[2];
  assign sss_read = forward_out && out_transform[2];
  assign forward_antenna = out_transform[1:0];

  // product pipeline tags
  logic               product_valid [PRODUCT_DEPTH + 1];
  logic [1:0]         product_antenna [PRODUCT_DEPTH + 1];
  logic [6:0]         product_element [PRODUCT_DEPTH + 1];
  logic signed [15:0] product_sss_re [3];
  logic signed [15:0] product_sss_im [3];
  logic signed [15:0] channel_re [PRODUCT_DEPTH + 1];
  logic signed [15:0] channel_im [PRODUCT_DEPTH + 1];
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  logic [NUM_ANT-1:0][63:0] buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= PRODUCT_DEPTH; s++) begin
        product_valid[s] <= 1'b0;
      end
    end else begin
      product_valid[0] <= sss_read;
      for (int s = 1; s <= PRODUCT_DEPTH; s++) begin
        product_valid[s] <= product_valid[s-1];
      end
    end
    product_antenna[0] <= forward_antenna;
    product_element[0] <= spectrum_element;
    product_sss_re[0] <= spectrum_re;
    product_sss_im[0] <= spectrum_im;
    for (int s = 1; s <= PRODUCT_DEPTH; s++) begin
      product_antenna[s] <= product_antenna[s-1];
      product_element[s] <= product_element[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      product_sss_re[s] <= product_sss_re[s-1];
      product_sss_im[s] <= product_sss_im[s-1];
    end
  end

  // channel and smoothed channel from the S-PSS
  logic [63:0] reference_word;

  assign reference_word = buffer_q[product_antenna[1]];
  assign reference_re = reference_word[47:32];
  assign reference_im = reference_word[63:48];

  always_ff @(posedge clk) begin
    channel_re[2] <= reference_word[15:0];
    channel_im[2] <= reference_word[31:16];
    for (int s = 3; s <= PRODUCT_DEPTH; s++) begin
      channel_re[s] <= channel_re[s-1];
      channel_im[s] <= channel_im[s-1];
    end
  end

  // S-SSS times the conjugate smoothed channel
  // The products keep 2^-5 of their value and saturate at 16 bits only for sources near full scale.
  slsd_det_cmul #(
    .A_W        (16),
    .B_W        (17),
    .SHIFT      (5),
    .OUT_W      (16),
    .LATE_STAGES(2)
  ) u_product (
    .clk   (clk),
    .a_re  (product_sss_re[1]),
    .a_im  (product_sss_im[1]),
    .b_re  (17'(reference_re)),
    .b_im  (-17'(reference_im)),
    .out_re(product_re),
    .out_im(product_im)
  );

  logic       product_write;
  logic [1:0] product_buffer;

  assign product_write = product_valid[PRODUCT_DEPTH - 1];
  assign product_buffer = product_antenna[PRODUCT_DEPTH - 1] - 2'd1;

  // quantizer step from the mean product size
  logic [25:0] product_level;
  logic [4:0]  z_exponent;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      product_level <= '0;
    end else if (product_write) begin
      product_level <= product_level + 26'(magnitude(product_re)) + 26'(magnitude(product_im));
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      z_exponent <= '0;
      for (int b = 1; b < 17; b++) begin
        if (product_level[9 + b]) begin
          z_exponent <= 5'(b);
        end
      end
    end
  end

  // identity search, slope and power
  // Three passes in the transform's input order, back to back because the
  // transform never stalls, then one in element order for the channel slope
  // while the transform drains.
  localparam int TRANSFORM_READS = 3 * 128;
  localparam int IDENTIFY_READS = TRANSFORM_READS + ELEMENTS;

  logic [9:0]  identify_count;
  logic        identify_reading;
  logic [6:0]  slope_count;
  logic        slope_read;
  logic [1:0]  read_pass;
  logic [6:0]  read_position;
  logic [6:0]  identify_element;

  assign identify_reading = state == IDENTIFY && identify_count < 10'(IDENTIFY_READS);
  assign slope_read = identify_count >= 10'(TRANSFORM_READS);
  assign slope_count = 7'(identify_count - 10'(TRANSFORM_READS));
  assign read_pass = identify_count[8:7];
  assign read_position = identify_count[6:0];
  assign identify_element = slope_read ? slope_count : wht_element(read_position);

  always_ff @(posedge clk) begin
    if (state != IDENTIFY) begin
      identify_count <= '0;
    end else if (identify_count != 10'(IDENTIFY_READS + 8)) begin
      identify_count <= identify_count + 10'd1;
    end
  end

  // tags of the identity reads
  logic        identify_valid [5];
  logic        identify_slope [5];
  logic [1:0]  identify_pass [5];
  logic [6:0]  identify_position [5];
  logic [6:0]  identify_tag [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        identify_valid[s] <= 1'b0;
      end
    end else begin
      identify_valid[0] <= identify_reading;
      for (int s = 1; s < 5; s++) begin
        identify_valid[s] <= identify_valid[s-1];
      end
    end
    identify_slope[0] <= slope_read;
    identify_pass[0] <= read_pass;
    identify_position[0] <= read_position;
    identify_tag[0] <= identify_element;
    for (int s = 1; s < 5; s++) begin
      identify_slope[s] <= identify_slope[s-1];
      identify_pass[s] <= identify_pass[s-1];
      identify_position[s] <= identify_position[s-1];
      identify_tag[s] <= identify_tag[s-1];
    end
  end

  // products summed and quantized to 4 bits
  logic signed [18:0] z_part_re [2];
  logic signed [18:0] z_part_im [2];
  logic signed [3:0]  z_re;
  logic signed [3:0]  z_im;
  logic               z_valid;
  logic               z_start;

  function automatic logic signed [3:0] quantize(input logic signed [18:0] rounded, input logic [4:0] exponent);
    logic signed [18:0] scaled;
    scaled = rounded >>> exponent;
    if (scaled > 19'sd7) begin
      return 4'sd7;
    end else if (scaled < -19'sd7) begin
      return -4'sd7;
    end
    return scaled[3:0];
  endfunction

  logic signed [18:0] z_half;
  logic signed [18:0] z_rounded_re;
  logic signed [18:0] z_rounded_im;

  assign z_half = z_exponent == 5'd0 ? 19'sd0 : 19'sd1 <<< (z_exponent - 5'd1);

  // the transform's input index 0 carries no element
  // The antennas are added in pairs, the first pair with the rounding half,
  // and the pairs in the rounding step.
  always_ff @(posedge clk) begin
    if (identify_position[1] == 7'd0) begin
      z_part_re[0] <= z_half;
      z_part_im[0] <= z_half;
      z_part_re[1] <= '0;
      z_part_im[1] <= '0;
    end else begin
      z_part_re[0] <= 19'(signed'(buffer_q[0][15:0])) + 19'(signed'(buffer_q[1][15:0])) + z_half;
      z_part_im[0] <= 19'(signed'(buffer_q[0][31:16])) + 19'(signed'(buffer_q[1][31:16])) + z_half;
      z_part_re[1] <= 19'(signed'(buffer_q[2][15:0])) + 19'(signed'(buffer_q[3][15:0]));
      z_part_im[1] <= 19'(signed'(buffer_q[2][31:16])) + 19'(signed'(buffer_q[3][31:16]));
    end
  end

  always_ff @(posedge clk) begin
    z_rounded_re <= z_part_re[0] + z_part_re[1];
    z_rounded_im <= z_part_im[0] + z_part_im[1];
    z_re <= quantize(z_rounded_re, z_exponent);
    z_im <= quantize(z_rounded_im, z_exponent);
  end

  assign z_valid = identify_valid[4] && !identify_slope[4];
  assign z_start = z_valid && identify_pass[4] == 2'd0 && identify_position[4] == 7'd0;

  logic               sss_clear;
  logic               sss_done;
  logic [16:0]        metric;
  logic [8:0]         best_id;
  logic signed [10:0] best_re;
  logic signed [10:0] best_im;

  assign sss_clear = state == SETTLE;

  slsd_det_sss u_sss (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_test_enable(clock_test_enable),
    .active           (state == SETTLE || state == IDENTIFY || state == ESTIMATE),
    .clear            (sss_clear),
    .root             (root_q),
    .z_valid          (z_valid),
    .z_start          (z_start),
    .z_pass           (identify_pass[4]),
    .z_element        (identify_tag[4]),
    .z_re             (z_re),
    .z_im             (z_im),
    .done             (sss_done),
    .metric           (metric),
    .best_id          (best_id),
    .best_re          (best_re),
    .best_im          (best_im)
  );

  logic metric_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || state == SETTLE) begin
      metric_valid <= 1'b0;
    end else if (sss_done) begin
      metric_valid <= 1'b1;
    end
  end

  // slope and power
  // Both use the channel reference cut to 8 bits on a step that follows the product size,
  // the slope in the element-order pass and the power in the first transform pass.
  logic signed [7:0]  scaled_re [NUM_ANT];
  logic signed [7:0]  scaled_im [NUM_ANT];
  logic signed [7:0]  previous_re [NUM_ANT];
  logic signed [7:0]  previous_im [NUM_ANT];
  logic signed [7:0]  factor_re [NUM_ANT];
  logic signed [7:0]  factor_im [NUM_ANT];
  logic signed [7:0]  operand_re [NUM_ANT];
  logic signed [7:0]  operand_im [NUM_ANT];
  logic signed [15:0] term_rr [NUM_ANT];
  logic signed [15:0] term_ii [NUM_ANT];
  logic signed [15:0] term_ir [NUM_ANT];
  logic signed [15:0] term_ri [NUM_ANT];
  logic               term_valid;
  logic               term_slope;
  logic signed [19:0] term_sum_re;
  logic signed [19:0] term_sum_im;
  logic               term_sum_valid;
  logic               term_sum_slope;
  logic signed [35:0] slope_re;
  logic signed [35:0] slope_im;
  logic [31:0]        power_sum;
  logic [2:0]         slope_shift;
  logic               slope_last;

  function automatic logic signed [7:0] cut(input logic signed [15:0] value, input logic [2:0] shift);
    logic signed [15:0] shifted;
    shifted = value >>> shift;
    if (shifted > 16'sd127) begin
      return 8'sd127;
    end else if (shifted < -16'sd127) begin
      return -8'sd127;
    end
    return shifted[7:0];
  endfunction

  always_ff @(posedge clk) begin
    slope_shift <= z_exponent > 5'd5 ? 3'((z_exponent >> 1) - 5'd2) : 3'd0;
  end

  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      scaled_re[a] = cut(buffer_q[a][47:32], slope_shift);
      scaled_im[a] = cut(buffer_q[a][63:48], slope_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= identify_valid[1] && (identify_slope[1] ? identify_tag[1] != 7'd0 :
                                          identify_pass[1] == 2'd0 && identify_position[1] != 7'd0);
    end
    term_slope <= identify_slope[1];
    for (int a = 0; a < NUM_ANT; a++) begin
      if (identify_valid[1]) begin
        previous_re[a] <= scaled_re[a];
        previous_im[a] <= scaled_im[a];
      end
      operand_re[a] <= scaled_re[a];
      operand_im[a] <= scaled_im[a];
      factor_re[a] <= identify_slope[1] ? previous_re[a] : scaled_re[a];
      factor_im[a] <= identify_slope[1] ? previous_im[a] : scaled_im[a];
    end
  end

  // multiply by the conjugate factor
  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      term_rr[a] <= 16'(operand_re[a]) * 16'(factor_re[a]);
      term_ii[a] <= 16'(operand_im[a]) * 16'(factor_im[a]);
      term_ir[a] <= 16'(operand_im[a]) * 16'(factor_re[a]);
      term_ri[a] <= 16'(operand_re[a]) * 16'(factor_im[a]);
    end
  end

  logic               term_valid_q;
  logic               term_slope_q;
  logic               half_valid;
  logic               half_slope;
  logic signed [18:0] half_re [2];
  logic signed [18:0] half_im [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      half_valid <= 1'b0;
      term_sum_valid <= 1'b0;
    end else begin
      term_valid_q <= term_valid;
      half_valid <= term_valid_q;
      term_sum_valid <= half_valid;
    end
    term_slope_q <= term_slope;
    half_slope <= term_slope_q;
    term_sum_slope <= half_slope;
  end

  // add the terms of each antenna pair, then the pairs
  // The extra step delays the last slope update by a cycle, which the three
  // idle cycles at the end of the identity reads still cover.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_re[h] <= 19'(term_rr[2*h]) + 19'(term_ii[2*h]) + 19'(term_rr[2*h+1]) + 19'(term_ii[2*h+1]);
      half_im[h] <= 19'(term_ir[2*h]) - 19'(term_ri[2*h]) + 19'(term_ir[2*h+1]) - 19'(term_ri[2*h+1]);
    end
  end

  always_ff @(posedge clk) begin
    term_sum_re <= 20'(half_re[0]) + 20'(half_re[1]);
    term_sum_im <= 20'(half_im[0]) + 20'(half_im[1]);
  end

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      slope_re <= '0;
      slope_im <= '0;
      power_sum <= '0;
    end else if (term_sum_valid) begin
      if (term_sum_slope) begin
        slope_re <= slope_re + 36'(term_sum_re);
        slope_im <= slope_im + 36'(term_sum_im);
      end else begin
        power_sum <= power_sum + 32'(term_sum_re);
      end
    end
  end

  // phase estimates

  logic               cordic_start;
  logic signed [35:0] cordic_x;
  logic signed [35:0] cordic_y;
  logic               cordic_done;
  logic signed [15:0] cordic_angle;
  logic               slope_started;
  logic               slope_ready;
  logic               frequency_started;
  logic               frequency_ready;
  logic signed [15:0] slope_angle;
  logic signed [15:0] frequency_angle;

  // slope first, then the identity's phase
  assign slope_last = state == ESTIMATE && !slope_started;
  assign cordic_start = slope_last || (state == ESTIMATE && slope_ready && metric_valid && !frequency_started);
  assign cordic_x = slope_ready ? 36'(best_re) : slope_re;
  assign cordic_y = slope_ready ? 36'(best_im) : slope_im;

  slsd_det_cordic #(
    .IN_W(36)
  ) u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .in_x  (cordic_x),
    .in_y  (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || state == SETTLE) begin
      slope_started <= 1'b0;
      slope_ready <= 1'b0;
      frequency_started <= 1'b0;
      frequency_ready <= 1'b0;
    end else begin
      if (slope_last) begin
        slope_started <= 1'b1;
      end
      if (state == ESTIMATE && slope_ready && metric_valid) begin
        frequency_started <= 1'b1;
      end
      if (cordic_done && !frequency_started) begin
        slope_ready <= 1'b1;
        slope_angle <= cordic_angle;
      end
      if (cordic_done && frequency_started) begin
        frequency_ready <= 1'b1;
        frequency_angle <= cordic_angle;
      end
    end
  end

  // decisions

  logic [2:0]         decide_step;
  logic signed [22:0] fine_high;
  logic signed [22:0] fine_low;
  logic signed [19:0] fine;
  logic signed [19:0] total;
  logic signed [16:0] delay;
  logic signed [7:0]  timing_rest;
  logic               match;
  logic               second;
  logic signed [13:0] block;
  logic               lead_long;
  logic [19:0]        phase_start;
  logic [19:0]        phase_product;

  // The frame stays where the search put it, because the slope's delay follows the channel's
  // centre of power, later than its first path, and is disturbed by residues of other sources.
  assign delay = slope_angle == -16'sd32768 ? 17'sd32767 : -17'(slope_angle);

  always_ff @(posedge clk) begin
    timing_rest <= delay > 17'sd127 ? 8'sd127 : delay < -17'sd128 ? -8'sd128 : 8'(delay);
  end

  always_ff @(posedge clk) begin
    if (state != DECIDE) begin
      decide_step <= '0;
    end else begin
      decide_step <= decide_step + 3'd1;
    end
    // Scale the angle by 7654 in two parts (59 * 128 + 51 * 2), which the
    // rounding step adds.
    fine_high <= 23'(frequency_angle) * 23'sd59;
    fine_low <= 23'(frequency_angle) * 23'sd51;
    fine <= 20'(((30'(fine_high) <<< 7) + (30'(fine_low) <<< 1) + 30'sd131072) >>> 18);
    total <= coarse + fine;
    match <= {energy_other, 2'b00} > {2'b00, energy_here};
    second <= check_before && match;
    block <= 14'({1'b0, lag_q, 1'b0}) - 14'sd18 - (second ? 14'sd274 : 14'sd0);
    lead_long <= second;
    phase_product <= lead_long ? 20'(unsigned'(total)) * 20'd292 : 20'(unsigned'(total)) * 20'd18;
    phase_start <= 20'(phase_product) + 20'(unsigned'(fine) << 7);
  end

  // reconstruction reads
  // Each transform reads 147 elements, with five copies of an edge element standing in for the bins beyond the band.

  logic [2:0]  recon_transform;
  logic [7:0]  recon_read_count;
  logic        recon_reading;
  logic [6:0]  recon_element;

  logic recon_transform_active;

  assign recon_reading = state == RECON && recon_transform_active;

  always_comb begin
    if (recon_read_count <= 8'd68) begin
      recon_element = 7'(recon_read_count + 8'd58);
    end else if (recon_read_count <= 8'd73) begin
      recon_element = 7'd126;
    end else if (recon_read_count <= 8'd78) begin
      recon_element = 7'd0;
    end else begin
      recon_element = 7'(recon_read_count - 8'd79);
    end
  end

  always_ff @(posedge clk) begin
    if (state != RECON) begin
      recon_transform <= '0;
      recon_read_count <= '0;
      recon_transform_active <= 1'b1;
    end else if (recon_reading) begin
      if (recon_read_count == 8'(RECON_READS - 1)) begin
        recon_read_count <= '0;
        recon_transform <= recon_transform + 3'd1;
        if (recon_transform == 3'd7) begin
          recon_transform_active <= 1'b0;
        end
      end else begin
        recon_read_count <= recon_read_count + 8'd1;
      end
    end
  end

  // tags of the channel pipeline
  logic       chan_valid [RECON_DEPTH + 1];
  logic [2:0] chan_transform [RECON_DEPTH + 1];
  logic [7:0] chan_read [RECON_DEPTH + 1];
  logic [6:0] chan_element [RECON_DEPTH + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= RECON_DEPTH; s++) begin
        chan_valid[s] <= 1'b0;
      end
    end else begin
      chan_valid[0] <= recon_reading;
      for (int s = 1; s <= RECON_DEPTH; s++) begin
        chan_valid[s] <= chan_valid[s-1];
      end
    end
    chan_transform[0] <= recon_transform;
    chan_read[0] <= recon_read_count;
    chan_element[0] <= recon_element;
    for (int s = 1; s <= RECON_DEPTH; s++) begin
      chan_transform[s] <= chan_transform[s-1];
      chan_read[s] <= chan_read[s-1];
      chan_element[s] <= chan_element[s-1];
    end
  end

  // phase at the frame start
  logic [9:0]         channel_phase;

  always_ff @(posedge clk) begin
    channel_phase <= 10'((20'd0 - phase_start) >> 10);
  end

  assign channel_index = channel_phase;
  assign channel_phase_select = state == RECON;

  // channel reference
  logic [31:0] recon_word;

  assign recon_word = buffer_q[chan_transform[1][1:0]][31:0];

  always_ff @(posedge clk) begin
    channel_in_re <= recon_word[15:0];
    channel_in_im <= recon_word[31:16];
    channel_mid_re <= channel_in_re;
    channel_mid_im <= channel_in_im;
    channel_late_re <= channel_mid_re;
    channel_late_im <= channel_mid_im;
  end

  // channel smoothing for the identity search
  // The S-PSS spectra land in a spare lower half, and one pass per antenna
  // reads them in element order through the reconstruction's smoothing
  // window and writes the smoothed and the plain channel to the antenna's
  // upper half. The passes start on fixed cycles counted from the first
  // forward step, between the transform's own buffer accesses. A refused
  // residual read would shift the transform against them, and none is
  // refused during a detection because the cancel and the capture are idle.
  localparam int SMOOTH_ADVANCES = ELEMENTS + 5;
  localparam int SMOOTH_DEPTH = 10;

  function automatic logic [1:0] spectrum_home(input logic [1:0] antenna);
    case (antenna)
      2'd0: return 2'd2;
      2'd1: return 2'd3;
      2'd2: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [10:0] smooth_start(input logic [1:0] antenna);
    case (antenna)
      2'd0: return 11'd280;
      2'd1: return 11'd524;
      2'd2: return 11'd667;
      default: return 11'd812;
    endcase
  endfunction

  logic [10:0]        forward_cycle;
  logic               smooth_active;
  logic [1:0]         smooth_antenna;
  logic [7:0]         smooth_count;
  logic               smooth_read;
  logic               smooth_tag_valid [1:SMOOTH_DEPTH];
  logic [7:0]         smooth_tag_count [1:SMOOTH_DEPTH];
  logic [1:0]         smooth_tag_antenna [1:SMOOTH_DEPTH];
  logic [31:0]        smooth_word;
  logic signed [15:0] smooth_in_re;
  logic signed [15:0] smooth_in_im;
  logic               smooth_fill;
  logic               smooth_shift;
  logic               smooth_repeat;

  // count cycles from the first forward step
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      forward_cycle <= '0;
    end else if (state == FORWARD && (fft_step || forward_cycle != 11'd0)) begin
      forward_cycle <= forward_cycle + 11'd1;
    end
  end

  // start each antenna's pass on its cycle
  always_ff @(posedge clk) begin
    if (!rst_n || state == SETUP) begin
      smooth_active <= 1'b0;
      smooth_antenna <= '0;
      smooth_count <= '0;
    end else if (smooth_active) begin
      if (smooth_count == 8'(SMOOTH_ADVANCES - 1)) begin
        smooth_active <= 1'b0;
        smooth_antenna <= smooth_antenna + 2'd1;
      end
      smooth_count <= smooth_count + 8'd1;
    end else if (state == FORWARD && forward_cycle == smooth_start(smooth_antenna)) begin
      smooth_active <= 1'b1;
      smooth_count <= '0;
    end
  end

  assign smooth_read = smooth_active && smooth_count < 8'(ELEMENTS);

  // tags of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= SMOOTH_DEPTH; s++) begin
        smooth_tag_valid[s] <= 1'b0;
      end
    end else begin
      smooth_tag_valid[1] <= smooth_active;
      for (int s = 2; s <= SMOOTH_DEPTH; s++) begin
        smooth_tag_valid[s] <= smooth_tag_valid[s-1];
      end
    end
    smooth_tag_count[1] <= smooth_count;
    smooth_tag_antenna[1] <= smooth_antenna;
    for (int s = 2; s <= SMOOTH_DEPTH; s++) begin
      smooth_tag_count[s] <= smooth_tag_count[s-1];
      smooth_tag_antenna[s] <= smooth_tag_antenna[s-1];
    end
  end

  // apply the S-PSS sign
  assign smooth_word = buffer_q[spectrum_home(smooth_tag_antenna[2])][31:0];

  always_ff @(posedge clk) begin
    if (spss_negative(root_q, smooth_tag_count[2][6:0])) begin
      smooth_in_re <= clamp16(-19'(signed'(smooth_word[15:0])));
      smooth_in_im <= clamp16(-19'(signed'(smooth_word[31:16])));
    end else begin
      smooth_in_re <= smooth_word[15:0];
      smooth_in_im <= smooth_word[31:16];
    end
  end

  // The first element fills the window and the last one repeats, as the band edges are held.
  assign smooth_fill = smooth_tag_valid[3] && smooth_tag_count[3] == 8'd0;
  assign smooth_shift = smooth_tag_valid[3];
  assign smooth_repeat = smooth_tag_count[3] >= 8'(ELEMENTS);

  // eleven-tap smoothing across subcarriers
  // Weights 1 2 3 4 4 4 4 4 3 2 1 over 32. Synthesis maps additions to slow
  // full-adder chains, so the weighted taps are compressed to a sum and a
  // carry word two levels a stage, the final add runs in three pieces of
  // seven or eight bits, and the negation in two.
  localparam int SUM_W = 22;

  function automatic logic [2*SUM_W-1:0] full_add(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                   input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // thirteen weighted words to six
  function automatic logic [6*SUM_W-1:0] weigh(input logic signed [16:0] taps [11]);
    logic [SUM_W-1:0]   operand [13];
    logic [2*SUM_W-1:0] pair [7];
    operand[0] = SUM_W'(taps[0]);
    operand[1] = SUM_W'(taps[10]);
    operand[2] = SUM_W'(taps[1]) << 1;
    operand[3] = SUM_W'(taps[9]) << 1;
    operand[4] = SUM_W'(taps[2]);
    operand[5] = SUM_W'(taps[8]);
    operand[6] = SUM_W'(taps[2]) << 1;
    operand[7] = SUM_W'(taps[8]) << 1;
    for (int j = 0; j < 5; j++) begin
      operand[8 + j] = SUM_W'(taps[3 + j]) << 2;
    end
    pair[0] = full_add(operand[0], operand[1], operand[2]);
    pair[1] = full_add(operand[3], operand[4], operand[5]);
    pair[2] = full_add(operand[6], operand[7], operand[8]);
    pair[3] = full_add(operand[9], operand[10], operand[11]);
    pair[4] = full_add(pair[0][SUM_W-1:0], pair[0][2*SUM_W-1:SUM_W], pair[1][SUM_W-1:0]);
    pair[5] = full_add(pair[1][2*SUM_W-1:SUM_W], pair[2][SUM_W-1:0], pair[2][2*SUM_W-1:SUM_W]);
    pair[6] = full_add(pair[3][SUM_W-1:0], pair[3][2*SUM_W-1:SUM_W], operand[12]);
    return {pair[6], pair[5], pair[4]};
  endfunction

  // six words to three
  function automatic logic [3*SUM_W-1:0] reduce_six(input logic [6*SUM_W-1:0] words);
    logic [2*SUM_W-1:0] pair [3];
    pair[0] = full_add(words[SUM_W-1:0], words[2*SUM_W-1:SUM_W], words[3*SUM_W-1:2*SUM_W]);
    pair[1] = full_add(words[4*SUM_W-1:3*SUM_W], words[5*SUM_W-1:4*SUM_W], words[6*SUM_W-1:5*SUM_W]);
    pair[2] = full_add(pair[0][SUM_W-1:0], pair[0][2*SUM_W-1:SUM_W], pair[1][SUM_W-1:0]);
    return {pair[1][2*SUM_W-1:SUM_W], pair[2]};
  endfunction

  // three words and the rounding half to two
  function automatic logic [2*SUM_W-1:0] reduce_three(input logic [3*SUM_W-1:0] words);
    logic [2*SUM_W-1:0] pair;
    pair = full_add(words[SUM_W-1:0], words[2*SUM_W-1:SUM_W], words[3*SUM_W-1:2*SUM_W]);
    return full_add(pair[SUM_W-1:0], pair[2*SUM_W-1:SUM_W], SUM_W'(16));
  endfunction

  logic signed [16:0] tap_re [11];
  logic signed [16:0] tap_im [11];
  logic [6*SUM_W-1:0] six_re;
  logic [6*SUM_W-1:0] six_im;
  logic [3*SUM_W-1:0] three_re;
  logic [3*SUM_W-1:0] three_im;
  logic [2*SUM_W-1:0] two_re;
  logic [2*SUM_W-1:0] two_im;
  logic [2:0]         first_re;
  logic [2:0]         first_im;
  logic [14:0]        first_sum_re;
  logic [14:0]        first_carry_re;
  logic [14:0]        first_sum_im;
  logic [14:0]        first_carry_im;
  logic [9:0]         second_re;
  logic [9:0]         second_im;
  logic [7:0]         second_sum_re;
  logic [7:0]         second_carry_re;
  logic [7:0]         second_sum_im;
  logic [7:0]         second_carry_im;
  logic signed [16:0] smooth_re;
  logic signed [16:0] smooth_im;

  always_ff @(posedge clk) begin
    if (chan_valid[8]) begin
      tap_re[0] <= even_re;
      tap_im[0] <= even_im;
      for (int j = 1; j < 11; j++) begin
        tap_re[j] <= tap_re[j-1];
        tap_im[j] <= tap_im[j-1];
      end
    end else if (smooth_fill) begin
      for (int j = 0; j < 11; j++) begin
        tap_re[j] <= 17'(smooth_in_re);
        tap_im[j] <= 17'(smooth_in_im);
      end
    end else if (smooth_shift) begin
      if (!smooth_repeat) begin
        tap_re[0] <= 17'(smooth_in_re);
        tap_im[0] <= 17'(smooth_in_im);
      end
      for (int j = 1; j < 11; j++) begin
        tap_re[j] <= tap_re[j-1];
        tap_im[j] <= tap_im[j-1];
      end
    end

    // compress the weighted taps
    six_re <= weigh(tap_re);
    six_im <= weigh(tap_im);
    three_re <= reduce_six(six_re);
    three_im <= reduce_six(six_im);
    two_re <= reduce_three(three_re);
    two_im <= reduce_three(three_im);

    // add bits 6 to 0, of which only the carry and bits 6 and 5 stay
    first_re <= 3'(({1'b0, two_re[6:0]} + {1'b0, two_re[SUM_W+6:SUM_W]}) >> 5);
    first_im <= 3'(({1'b0, two_im[6:0]} + {1'b0, two_im[SUM_W+6:SUM_W]}) >> 5);
    first_sum_re <= two_re[SUM_W-1:7];
    first_carry_re <= two_re[2*SUM_W-1:SUM_W+7];
    first_sum_im <= two_im[SUM_W-1:7];
    first_carry_im <= two_im[2*SUM_W-1:SUM_W+7];

    // add bits 13 to 7
    second_re <= {({1'b0, first_sum_re[6:0]} + {1'b0, first_carry_re[6:0]} + 8'(first_re[2])), first_re[1:0]};
    second_im <= {({1'b0, first_sum_im[6:0]} + {1'b0, first_carry_im[6:0]} + 8'(first_im[2])), first_im[1:0]};
    second_sum_re <= first_sum_re[14:7];
    second_carry_re <= first_carry_re[14:7];
    second_sum_im <= first_sum_im[14:7];
    second_carry_im <= first_carry_im[14:7];

    // add bits 21 to 14
    smooth_re <= {second_sum_re + second_carry_re + 8'(second_re[9]), second_re[8:0]};
    smooth_im <= {second_sum_im + second_carry_im + 8'(second_im[9]), second_im[8:0]};
  end

  // smoothed channel write-back
  // The plain channel follows the window centre for six stages to meet the smoothed value.
  logic signed [15:0] centre_re [6];
  logic signed [15:0] centre_im [6];
  logic               smooth_write;
  logic [1:0]         smooth_write_antenna;
  logic [6:0]         smooth_write_element;
  logic [63:0]        smooth_write_data;

  always_ff @(posedge clk) begin
    centre_re[0] <= tap_re[5][15:0];
    centre_im[0] <= tap_im[5][15:0];
    for (int s = 1; s < 6; s++) begin
      centre_re[s] <= centre_re[s-1];
      centre_im[s] <= centre_im[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smooth_write <= 1'b0;
    end else begin
      smooth_write <= smooth_tag_valid[SMOOTH_DEPTH] && smooth_tag_count[SMOOTH_DEPTH] >= 8'd5;
    end
    smooth_write_antenna <= smooth_tag_antenna[SMOOTH_DEPTH];
    smooth_write_element <= 7'(smooth_tag_count[SMOOTH_DEPTH] - 8'd5);
    smooth_write_data <= {smooth_im[15:0], smooth_re[15:0], centre_im[5], centre_re[5]};
  end

  // negate ahead of the sign
  // The identity's sign and the conjugate of the inverse transform are both
  // taken from these, so that the last stage only selects.
  logic signed [16:0] held_re;
  logic signed [16:0] held_im;
  logic               lowest_re;
  logic               lowest_im;
  logic [8:0]         flip_low_re;
  logic [8:0]         flip_low_im;
  logic signed [16:0] positive_re;
  logic signed [16:0] negative_re;
  logic signed [16:0] negative_im;
  logic signed [16:0] limited_im;

  always_ff @(posedge clk) begin
    // invert and add one to the low byte
    held_re <= smooth_re;
    held_im <= smooth_im;
    lowest_re <= smooth_re == -17'sd65536;
    lowest_im <= smooth_im == -17'sd65536;
    flip_low_re <= {1'b0, ~smooth_re[7:0]} + 9'd1;
    flip_low_im <= {1'b0, ~smooth_im[7:0]} + 9'd1;

    // carry into the high bits and limit
    positive_re <= held_re;
    negative_re <= lowest_re ? 17'sd65535 : {9'(~held_re[16:8]) + 9'(flip_low_re[8]), flip_low_re[7:0]};
    negative_im <= lowest_im ? 17'sd65535 : {9'(~held_im[16:8]) + 9'(flip_low_im[8]), flip_low_im[7:0]};
    limited_im <= lowest_im ? -17'sd65535 : held_im;
  end

  // S-SSS of the identity
  // The centre's sign and slot come from the tags seven stages ahead: two
  // for the element and slot, two for the sequence indices, two for the
  // table lookups and one for the sign. The identity and the root hold still
  // during a reconstruction.
  localparam int CENTRE_AHEAD = 7;

  function automatic logic [7:0] table_byte(input logic [127:0] bits, input logic [3:0] index);
    return bits[8*index +: 8];
  endfunction

  logic       centre_transform;
  logic [7:0] centre_read;
  logic [6:0] sss_m0;
  logic [6:0] sss_m1;
  logic       region_transform;
  logic [7:0] region_read;
  logic       region_upper;
  logic       region_slot_upper;
  logic       region_used;
  logic       element_transform;
  logic [6:0] element_centre;
  logic       element_used;
  logic [6:0] element_slot;
  logic       sum_transform;
  logic [6:0] sum_centre;
  logic [7:0] sum_first;
  logic [7:0] sum_second;
  logic       sum_used;
  logic [6:0] sum_slot;
  logic       index_transform;
  logic [6:0] index_centre;
  logic [6:0] index_first;
  logic [6:0] index_second;
  logic       index_used;
  logic [6:0] index_slot;
  logic       byte_transform;
  logic [7:0] byte_first;
  logic [7:0] byte_second;
  logic [7:0] byte_spss;
  logic [2:0] bit_first;
  logic [2:0] bit_second;
  logic [2:0] bit_spss;
  logic       byte_used;
  logic [6:0] byte_slot;
  logic       lookup_transform;
  logic       lookup_first;
  logic       lookup_second;
  logic       lookup_spss;
  logic       lookup_used;
  logic [6:0] lookup_slot;
  logic       centre_negative;
  logic       slot_used;
  logic [6:0] slot;
  logic       slot_step;

  assign centre_transform = chan_transform[RECON_DEPTH-CENTRE_AHEAD][2];
  assign centre_read = chan_read[RECON_DEPTH-CENTRE_AHEAD];

  // sequence shifts of the identity
  always_ff @(posedge clk) begin
    logic [1:0] id_pass;
    logic [6:0] id_shift;
    if (best_id >= 9'd224) begin
      id_pass = 2'd2;
      id_shift = 7'(best_id - 9'd224);
    end else if (best_id >= 9'd112) begin
      id_pass = 2'd1;
      id_shift = 7'(best_id - 9'd112);
    end else begin
      id_pass = 2'd0;
      id_shift = 7'(best_id);
    end
    sss_m0 <= 7'(15 * id_pass) + (root_q ? 7'd5 : 7'd0);
    sss_m1 <= id_shift;
  end

  always_ff @(posedge clk) begin
    // sort the read into its part of the band
    region_transform <= centre_transform;
    region_read <= centre_read;
    region_upper <= centre_read <= 8'd73;
    region_slot_upper <= centre_read <= 8'd74;
    region_used <= (centre_read >= 8'd10 && centre_read <= 8'd74) || centre_read >= 8'd84;

    // find the centre element and slot
    element_transform <= region_transform;
    element_centre <= region_upper ? 7'(region_read + 8'd53) : 7'(region_read - 8'd84);
    element_used <= region_used;
    element_slot <= region_slot_upper ? 7'(region_read - 8'd10) : 7'(region_read - 8'd19);

    // add the sequence shifts
    sum_transform <= element_transform;
    sum_centre <= element_centre;
    sum_first <= {1'b0, element_centre} + {1'b0, sss_m0};
    sum_second <= {1'b0, element_centre} + {1'b0, sss_m1};
    sum_used <= element_used;
    sum_slot <= element_slot;

    // wrap the sums at 127
    index_transform <= sum_transform;
    index_centre <= sum_centre;
    index_first <= wrap127(sum_first);
    index_second <= wrap127(sum_second);
    index_used <= sum_used;
    index_slot <= sum_slot;

    // look the table bytes up
    byte_transform <= index_transform;
    byte_first <= table_byte(X0_SEQUENCE, index_first[6:3]);
    byte_second <= table_byte(X1_SEQUENCE, index_second[6:3]);
    byte_spss <= table_byte(root_q ? SPSS_NEGATIVE_ROOT1 : SPSS_NEGATIVE_ROOT0, index_centre[6:3]);
    bit_first <= index_first[2:0];
    bit_second <= index_second[2:0];
    bit_spss <= index_centre[2:0];
    byte_used <= index_used;
    byte_slot <= index_slot;

    // pick the bits
    lookup_transform <= byte_transform;
    lookup_first <= byte_first[bit_first];
    lookup_second <= byte_second[bit_second];
    lookup_spss <= byte_spss[bit_spss];
    lookup_used <= byte_used;
    lookup_slot <= byte_slot;

    // pick the sign
    centre_negative <= lookup_transform ? lookup_first ^ lookup_second : lookup_spss;
    slot_used <= lookup_used;
    slot <= lookup_slot;
  end

  assign slot_step = chan_valid[RECON_DEPTH] && slot_used;

  logic signed [16:0] signed_re;
  logic signed [16:0] signed_im;

  always_comb begin
    if (centre_negative) begin
      signed_re = negative_re;
      signed_im = limited_im;
    end else begin
      signed_re = positive_re;
      signed_im = negative_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_in_valid <= 1'b0;
    end else begin
      recon_in_valid <= state == RECON && slot_step;
    end
    if (slot < 7'd64) begin
      recon_in0_re <= signed_re;
      recon_in0_im <= signed_im;
      recon_in1_re <= '0;
      recon_in1_im <= '0;
    end else if (slot == 7'd64) begin
      recon_in0_re <= '0;
      recon_in0_im <= '0;
      recon_in1_re <= '0;
      recon_in1_im <= '0;
    end else begin
      recon_in0_re <= '0;
      recon_in0_im <= '0;
      recon_in1_re <= signed_re;
      recon_in1_im <= signed_im;
    end
  end

  // time-domain outputs
  logic        recon_write;
  logic [1:0]  recon_write_antenna;
  logic [7:0]  recon_write_address;
  logic [63:0] recon_write_data;

  assign recon_write = state == RECON && out_new;
  assign recon_write_antenna = out_transform[1:0];
  assign recon_write_address = {out_transform[2], out_bin};
  assign recon_write_data = {clamp16(-19'(fft_out1_im)), clamp16(19'(fft_out1_re)),
                             clamp16(-19'(fft_out0_im)), clamp16(19'(fft_out0_re))};

  // reconstruction buffers

  logic [NUM_ANT-1:0]       buffer_enable;
  logic [NUM_ANT-1:0]       buffer_write;
  logic [NUM_ANT-1:0][7:0]  buffer_address;
  logic [NUM_ANT-1:0][63:0] buffer_write_data;
  logic [NUM_ANT-1:0][63:0] buffer_read_data;
  logic [NUM_ANT-1:0][2:0]  buffer_users;

  always_comb begin
    for (int a = 0; a < NUM_ANT; a++) begin
      logic pss_hit;
      logic sss_hit;
      logic smooth_read_hit;
      logic smooth_write_hit;
      logic product_hit;
      logic identify_hit;
      logic chan_hit;
      logic out_hit;
      pss_hit = pss_write && spectrum_home(forward_antenna) == 2'(a);
      sss_hit = sss_read && forward_antenna == 2'(a);
      smooth_read_hit = smooth_read && spectrum_home(smooth_antenna) == 2'(a);
      smooth_write_hit = smooth_write && smooth_write_antenna == 2'(a);
      product_hit = product_write && product_buffer == 2'(a);
      identify_hit = identify_reading;
      chan_hit = recon_reading && recon_transform[1:0] == 2'(a);
      out_hit = recon_write && recon_write_antenna == 2'(a);
      buffer_users[a] = 3'(pss_hit) + 3'(sss_hit) + 3'(smooth_read_hit) + 3'(smooth_write_hit) + 3'(product_hit) +
                        3'(identify_hit) + 3'(chan_hit) + 3'(out_hit);
      buffer_enable[a] = pss_hit || sss_hit || smooth_read_hit || smooth_write_hit || product_hit || identify_hit ||
                         chan_hit || out_hit || (state == IDLE && rc_read);
      buffer_write[a] = pss_hit || smooth_write_hit || product_hit || out_hit;
      if (pss_hit) begin
        buffer_address[a] = {1'b0, spectrum_element};
      end else if (sss_hit) begin
        buffer_address[a] = {1'b1, spectrum_element};
      end else if (smooth_read_hit) begin
        buffer_address[a] = {1'b0, smooth_count[6:0]};
      end else if (smooth_write_hit) begin
        buffer_address[a] = {1'b1, smooth_write_element};
      end else if (product_hit) begin
        buffer_address[a] = {1'b0, product_element[PRODUCT_DEPTH - 1]};
      end else if (identify_hit) begin
        buffer_address[a] = {1'b0, identify_element};
      end else if (chan_hit) begin
        buffer_address[a] = {1'b1, recon_element};
      end else if (out_hit) begin
        buffer_address[a] = recon_write_address;
      end else begin
        buffer_address[a] = rc_address;
      end
      if (pss_hit) begin
        buffer_write_data[a] = {32'd0, spectrum_im, spectrum_re};
      end else if (smooth_write_hit) begin
        buffer_write_data[a] = smooth_write_data;
      end else if (product_hit) begin
        buffer_write_data[a] = {channel_im[PRODUCT_DEPTH - 1], channel_re[PRODUCT_DEPTH - 1], product_im, product_re};
      end else begin
        buffer_write_data[a] = recon_write_data;
      end
    end
  end

  for (genvar a = 0; a < NUM_ANT; a++) begin : gen_recon
    slsd_sram_256x64 u_recon (
      .clk       (clk),
      .enable    (buffer_enable[a]),
      .write     (buffer_write[a]),
      .address   (buffer_address[a]),
      .write_data(buffer_write_data[a]),
      .read_data (buffer_read_data[a])
    );
  end

  always_ff @(posedge clk) begin
    buffer_q <= buffer_read_data;
  end

  assign rc_data = buffer_q;

  // one user per buffer and cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        assert (buffer_users[a] <= 3'd1)
          else $error("reconstruction buffer %0d has %0d users in one cycle", a, buffer_users[a]);
      end
    end
  end

  // history of confirmed sources
  // A source found again within two symbols of one of the last 24 confirmed
  // in this window with the same SL-SSID is the residue of an imperfect
  // cancel, and it is dropped. The list is emptied when a window starts,
  // since a periodic source comes back at its old lag in a later window. The list turns once around while the frequency estimate runs,
  // so that one entry a cycle is compared, and it keeps its order.
  logic               history_valid [HISTORY_DEPTH];
  logic [9:0]         history_ssid [HISTORY_DEPTH];
  logic [LAG_W-1:0]   history_lag [HISTORY_DEPTH];
  logic [4:0]         scan_count;
  logic               scan_turn;
  logic               history_push;
  logic               history_insert;
  logic [3:0]         compare_valid;
  logic [3:0]         compare_ssid;
  logic [LAG_W-1:0]   entry_lag;
  logic [6:0]         distance_low;
  logic [5:0]         lag_high;
  logic [5:0]         entry_high;
  logic signed [11:0] distance;
  logic               repeat_found;
  logic               scan_done;

  assign scan_turn = state == ESTIMATE && metric_valid && scan_count != 5'(HISTORY_DEPTH);
  assign history_insert = state == DECIDE && decide_step == 3'd6 && history_push;
  assign scan_done = scan_count == 5'(HISTORY_DEPTH) && compare_valid == 4'd0;

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      scan_count <= '0;
    end else if (scan_turn) begin
      scan_count <= scan_count + 5'd1;
    end
  end

  // decide the insert a step early, the decisions hold still by then
  always_ff @(posedge clk) begin
    history_push <= state == DECIDE && decide_step == 3'd5 && !skip && confirmed_next && fits_next;
  end

  // turn the list, or push the new source in front
  always_ff @(posedge clk) begin
    if (!rst_n || window_start) begin
      for (int e = 0; e < HISTORY_DEPTH; e++) begin
        history_valid[e] <= 1'b0;
      end
    end else if (scan_turn || history_insert) begin
      history_valid[0] <= history_insert ? 1'b1 : history_valid[HISTORY_DEPTH - 1];
      for (int e = 1; e < HISTORY_DEPTH; e++) begin
        history_valid[e] <= history_valid[e-1];
      end
    end
    if (scan_turn || history_insert) begin
      history_ssid[0] <= history_insert ? {root_q, best_id} : history_ssid[HISTORY_DEPTH - 1];
      history_lag[0] <= history_insert ? lag_q : history_lag[HISTORY_DEPTH - 1];
      for (int e = 1; e < HISTORY_DEPTH; e++) begin
        history_ssid[e] <= history_ssid[e-1];
        history_lag[e] <= history_lag[e-1];
      end
    end
  end

  // compare the last entry over four stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[2:0], scan_turn};
    end

    // take the entry and match the identity
    compare_ssid[0] <= history_valid[HISTORY_DEPTH - 1] && history_ssid[HISTORY_DEPTH - 1] == {root_q, best_id};
    entry_lag <= history_lag[HISTORY_DEPTH - 1];

    // subtract the low lag bits
    compare_ssid[1] <= compare_ssid[0];
    distance_low <= {1'b0, lag_q[5:0]} + {1'b0, ~entry_lag[5:0]} + 7'd1;
    lag_high <= {1'b0, lag_q[LAG_W-1:6]};
    entry_high <= {1'b0, entry_lag[LAG_W-1:6]};

    // subtract the high bits with the carry
    compare_ssid[2] <= compare_ssid[1];
    distance <= {lag_high + ~entry_high + 6'(distance_low[6]), distance_low[5:0]};

    // hold the distance against two symbols
    compare_ssid[3] <= compare_ssid[2] && distance >= -12'(REPEAT_LAGS) && distance <= 12'(REPEAT_LAGS);
  end

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      repeat_found <= 1'b0;
    end else if (compare_valid[3] && compare_ssid[3]) begin
      repeat_found <= 1'b1;
    end
  end

  // metric against the threshold
  // The compare is split over two registered stages ahead of the decisions,
  // the metric holds still from the end of the identity search.
  logic metric_high_greater;
  logic metric_high_equal;
  logic metric_low_greater;
  logic threshold_small;
  logic metric_above;

  always_ff @(posedge clk) begin
    metric_high_greater <= metric[16:8] > threshold_q[16:8];
    metric_high_equal <= metric[16:8] == threshold_q[16:8];
    metric_low_greater <= metric[7:0] > threshold_q[7:0];
    threshold_small <= threshold_q[31:17] == '0;
    metric_above <= threshold_small && (metric_high_greater || (metric_high_equal && metric_low_greater));
  end

  // decision inputs
  logic confirmed_next;
  logic fits_next;
  logic check_finished;

  always_comb begin
    check_finished = !read_active && check_idle;
    for (int s = 0; s <= READ_DEPTH; s++) begin
      check_finished = check_finished && !tag_valid[s];
    end
  end

  assign confirmed_next = metric_above && (check_before || match) && !repeat_found;
  assign fits_next = block >= 14'sd0 && block <= 14'(BLOCK_LAST);

  // control

  logic [4:0]  settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      result_valid <= 1'b0;
      recon_done <= 1'b0;
      settle_count <= '0;
    end else begin
      result_valid <= 1'b0;
      recon_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= skip ? DECIDE : FORWARD;
        end
        FORWARD: begin
          settle_count <= '0;
          if (fft_count == 11'(FFT_STEPS)) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          // let the last products land
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'd7) begin
            state <= IDENTIFY;
          end
        end
        IDENTIFY: begin
          // the slope sum is final a few cycles after its pass ends
          if (identify_count == 10'(IDENTIFY_READS + 8)) begin
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (frequency_ready && slope_ready && metric_valid && check_finished && scan_done) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (decide_step == 3'd6) begin
            result_valid <= 1'b1;
            state <= !skip && confirmed_next && fits_next ? RECON : IDLE;
          end
        end
        RECON: begin
          if (fft_count == 11'(FFT_STEPS) && !recon_transform_active) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          recon_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // results
  logic [43:0] power_scaled;

  assign power_scaled = ({12'd0, power_sum} << (2 * slope_shift)) >> 14;


  always_ff @(posedge clk) begin
    if (state == DECIDE && decide_step == 3'd6) begin
      if (skip) begin
        confirmed <= 1'b0;
        fits <= 1'b0;
        second_peak <= 1'b0;
        id1 <= '0;
        block_start <= '0;
        timing_fine <= '0;
        frequency <= '0;
        power <= '0;
      end else begin
        confirmed <= confirmed_next;
        fits <= fits_next;
        second_peak <= second;
        id1 <= best_id;
        block_start <= 12'(block);
        timing_fine <= timing_rest;
        frequency <= total;
        power <= power_scaled > 44'd65535 ? 16'hFFFF : 16'(power_scaled);
      end
    end
  end

  // start only when idle
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (state == IDLE) else $error("detector started while busy");
    end
  end

endmodule
