// Sidelink synchronization detector

module slsd
  import slsd_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // sample stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,

  // reports
  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,

  // AXI4-Lite
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // test
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets and test enables
  logic core_rst_n;
  logic core_rst_early_n;
  logic bus_rst_n;
  logic bus_rst_early_n;
  logic clock_test_enable;

  // capture to sequencer
  logic                 capture_enable;
  logic [3:0]           capture_step;
  logic                 buffer_free;
  logic                 window_start;
  logic                 window_done;
  logic [8:0]           window_slot;
  logic                 window_half;
  logic [31:0]          beats_dropped;
  logic [15:0]          capture_overruns;

  // residual buffer ports
  logic                                      cap_write;
  logic [WORD_W-1:0]                         cap_word;
  logic [NUM_ANT-1:0][63:0]                  cap_data;
  logic                                      ld_read;
  logic [WORD_W-1:0]                         ld_word;
  logic                                      ld_half;
  logic                                      ld_grant;
  logic [NUM_ANT-1:0][NUM_ENGINES-1:0][63:0] ld_data;
  logic                                      dt_read;
  logic [1:0]                                dt_antenna;
  logic [WORD_W-1:0]                         dt_word;
  logic                                      dt_grant;
  logic [63:0]                               dt_data;
  logic                                      cn_read;
  logic [WORD_W-1:0]                         cn_read_word;
  logic [NUM_ANT-1:0][63:0]                  cn_read_data;
  logic                                      cn_write;
  logic [WORD_W-1:0]                         cn_write_word;
  logic [NUM_ANT-1:0][63:0]                  cn_write_data;

  // search control
  logic                 search_full_start;
  logic                 search_span_start;
  logic [LAG_W-1:0]     search_span_first;
  logic [LAG_W-1:0]     search_span_last;
  logic                 search_done;
  logic                 search_busy;
  logic [15:0]          search_issue_cycles;
  logic [SCORE_W-1:0]   search_threshold;
  logic                 cand_pop;
  logic                 cand_pop_valid;
  logic                 cand_pop_empty;
  logic [LAG_W-1:0]     cand_pop_lag;
  logic                 cand_pop_root;
  logic [3:0]           cand_pop_offset;
  logic [SCORE_W-1:0]   cand_pop_metric;

  // detector control and results
  logic                 det_start;
  logic [LAG_W-1:0]     det_lag;
  logic                 det_root;
  logic [3:0]           det_offset;
  logic [31:0]          detect_threshold;
  logic                 det_result_valid;
  logic                 det_confirmed;
  logic                 det_fits;
  logic                 det_second_peak;
  logic [ID1_W-1:0]     det_id1;
  logic [11:0]          det_block_start;
  logic signed [7:0]    det_timing_fine;
  logic signed [19:0]   det_frequency;
  logic [15:0]          det_power;
  logic                 det_recon_done;

  // reconstruction read port
  logic                     rc_read;
  logic [7:0]               rc_address;
  logic [NUM_ANT-1:0][63:0] rc_data;

  // cancel control
  logic                 cancel_start;
  logic [11:0]          cancel_block_start;
  logic signed [19:0]   cancel_frequency;
  logic                 cancel_done;
  logic                 cancel_active;
  logic [WORD_W-1:0]    cancel_pointer;
  logic [7:0]           cancel_saturation;

  // track table
  logic                 track_update;
  logic [SSID_W-1:0]    track_ssid;
  logic [31:0]          track_timing;
  logic signed [19:0]   track_frequency;
  logic [15:0]          track_power;
  logic                 track_update_done;
  logic [5:0]           track_index;
  logic                 track_new;
  logic                 track_full;
  logic                 track_age;
  logic                 track_age_done;
  logic [7:0]           track_age_limit;

  // report queue
  logic                 report_push;
  logic [63:0]          report_push_data;
  logic                 report_push_ready;
  logic                 report_accepted;

  // register file and sequencer settings
  logic                 control_enable;
  logic [4:0]           iteration_limit;
  logic                 core_busy;
  logic                 core_capturing;
  logic [15:0]          window_count;
  logic [6:0]           last_source_count;
  logic [19:0]          window_cycles;
  logic [15:0]          iteration_cycles_max;

  // bus to register file handshake
  logic                 bus_request;
  logic                 bus_write;
  logic [15:2]          bus_address;
  logic [31:0]          bus_write_data;
  logic [3:0]           bus_write_strobe;
  logic                 bus_acknowledge;
  logic [31:0]          bus_read_data;
  logic                 bus_error;

  // memory access from the register file
  logic                 mem_request_template;
  logic                 mem_request_waveform;
  logic                 mem_request_candidate;
  logic                 mem_request_track;
  logic                 mem_write;
  logic [8:0]           mem_address;
  logic [63:0]          mem_write_data;
  logic                 mem_done_template;
  logic                 mem_done_waveform;
  logic                 mem_done_candidate;
  logic                 mem_done_track;
  logic [63:0]          mem_read_data_template;
  logic [63:0]          mem_read_data_waveform;
  logic [63:0]          mem_read_data_candidate;
  logic [63:0]          mem_read_data_track;

  // clocks, resets and test enables
  slsd_crg u_crg (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .core_rst_n       (core_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .bus_rst_n        (bus_rst_n),
    .bus_rst_early_n  (bus_rst_early_n),
    .clock_test_enable(clock_test_enable)
  );

  // capture
  slsd_cap u_cap (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tuser    (s_axis_tuser),
    .enable          (capture_enable),
    .step            (capture_step),
    .buffer_free     (buffer_free),
    .window_start    (window_start),
    .window_done     (window_done),
    .window_slot     (window_slot),
    .window_half     (window_half),
    .beats_dropped   (beats_dropped),
    .overruns        (capture_overruns),
    .write           (cap_write),
    .write_word      (cap_word),
    .write_data      (cap_data)
  );

  // residual buffer
  slsd_rbuf u_rbuf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cap_write      (cap_write),
    .cap_word       (cap_word),
    .cap_data       (cap_data),
    .ld_read        (ld_read),
    .ld_word        (ld_word),
    .ld_half        (ld_half),
    .ld_grant       (ld_grant),
    .ld_data        (ld_data),
    .dt_read        (dt_read),
    .dt_antenna     (dt_antenna),
    .dt_word        (dt_word),
    .dt_grant       (dt_grant),
    .dt_data        (dt_data),
    .cn_read        (cn_read),
    .cn_read_word   (cn_read_word),
    .cn_read_data   (cn_read_data),
    .cn_write       (cn_write),
    .cn_write_word  (cn_write_word),
    .cn_write_data  (cn_write_data)
  );

  // window loader, search array, peak finder and candidate list
  slsd_search u_search (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clock_test_enable(clock_test_enable),
    .ld_read          (ld_read),
    .ld_word          (ld_word),
    .ld_half          (ld_half),
    .ld_grant         (ld_grant),
    .ld_data          (ld_data),
    .full_start       (search_full_start),
    .span_start       (search_span_start),
    .span_first       (search_span_first),
    .span_last        (search_span_last),
    .cancel_active    (cancel_active),
    .cancel_pointer   (cancel_pointer),
    .done             (search_done),
    .busy             (search_busy),
    .issue_cycles     (search_issue_cycles),
    .threshold        (search_threshold),
    .pop              (cand_pop),
    .pop_valid        (cand_pop_valid),
    .pop_empty        (cand_pop_empty),
    .pop_lag          (cand_pop_lag),
    .pop_root         (cand_pop_root),
    .pop_offset       (cand_pop_offset),
    .pop_metric       (cand_pop_metric),
    .template_request (mem_request_template),
    .candidate_request(mem_request_candidate),
    .mem_write        (mem_write),
    .mem_address      (mem_address),
    .mem_write_data   (mem_write_data),
    .template_done    (mem_done_template),
    .template_data    (mem_read_data_template),
    .candidate_done   (mem_done_candidate),
    .candidate_data   (mem_read_data_candidate)
  );

  // detector and reconstruction
  slsd_det u_det (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clock_test_enable(clock_test_enable),
    .window_start     (window_start),
    .start            (det_start),
    .lag              (det_lag),
    .root             (det_root),
    .offset           (det_offset),
    .threshold        (detect_threshold),
    .rd_read          (dt_read),
    .rd_antenna       (dt_antenna),
    .rd_word          (dt_word),
    .rd_grant         (dt_grant),
    .rd_data          (dt_data),
    .result_valid     (det_result_valid),
    .confirmed        (det_confirmed),
    .fits             (det_fits),
    .second_peak      (det_second_peak),
    .id1              (det_id1),
    .block_start      (det_block_start),
    .timing_fine      (det_timing_fine),
    .frequency        (det_frequency),
    .power            (det_power),
    .recon_done       (det_recon_done),
    .rc_read          (rc_read),
    .rc_address       (rc_address),
    .rc_data          (rc_data),
    .waveform_request (mem_request_waveform),
    .mem_write        (mem_write),
    .mem_address      (mem_address),
    .mem_write_data   (mem_write_data),
    .waveform_done    (mem_done_waveform),
    .waveform_data    (mem_read_data_waveform)
  );

  // cancel lanes
  slsd_cncl u_cncl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clock_test_enable(clock_test_enable),
    .start            (cancel_start),
    .block_start      (cancel_block_start),
    .frequency        (cancel_frequency),
    .done             (cancel_done),
    .active           (cancel_active),
    .pointer          (cancel_pointer),
    .rc_read          (rc_read),
    .rc_address       (rc_address),
    .rc_data          (rc_data),
    .rd_read          (cn_read),
    .rd_word          (cn_read_word),
    .rd_data          (cn_read_data),
    .wr_write         (cn_write),
    .wr_word          (cn_write_word),
    .wr_data          (cn_write_data),
    .saturation       (cancel_saturation)
  );

  // loop sequencer
  slsd_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (control_enable),
    .iteration_limit   (iteration_limit),
    .busy              (core_busy),
    .capturing         (core_capturing),
    .capture_enable    (capture_enable),
    .buffer_free       (buffer_free),
    .window_start      (window_start),
    .window_done       (window_done),
    .window_slot       (window_slot),
    .window_half       (window_half),
    .search_full_start (search_full_start),
    .search_span_start (search_span_start),
    .search_span_first (search_span_first),
    .search_span_last  (search_span_last),
    .search_done       (search_done),
    .cand_pop          (cand_pop),
    .cand_pop_valid    (cand_pop_valid),
    .cand_pop_empty    (cand_pop_empty),
    .cand_pop_lag      (cand_pop_lag),
    .cand_pop_root     (cand_pop_root),
    .cand_pop_offset   (cand_pop_offset),
    .cand_pop_metric   (cand_pop_metric),
    .det_start         (det_start),
    .det_lag           (det_lag),
    .det_root          (det_root),
    .det_offset        (det_offset),
    .det_result_valid  (det_result_valid),
    .det_confirmed     (det_confirmed),
    .det_fits          (det_fits),
    .det_second_peak   (det_second_peak),
    .det_id1           (det_id1),
    .det_block_start   (det_block_start),
    .det_timing_fine   (det_timing_fine),
    .det_frequency     (det_frequency),
    .det_power         (det_power),
    .det_recon_done    (det_recon_done),
    .cancel_start      (cancel_start),
    .cancel_block_start(cancel_block_start),
    .cancel_frequency  (cancel_frequency),
    .cancel_done       (cancel_done),
    .track_update      (track_update),
    .track_ssid        (track_ssid),
    .track_timing      (track_timing),
    .track_frequency   (track_frequency),
    .track_power       (track_power),
    .track_update_done (track_update_done),
    .track_index       (track_index),
    .track_new         (track_new),
    .track_full        (track_full),
    .track_age         (track_age),
    .track_age_done    (track_age_done),
    .report_push       (report_push),
    .report_push_data  (report_push_data),
    .report_push_ready (report_push_ready),
    .report_accepted   (report_accepted),
    .window_count      (window_count),
    .last_source_count (last_source_count),
    .window_cycles     (window_cycles),
    .iteration_cycles_max(iteration_cycles_max)
  );

  // track table
  slsd_trk u_trk (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .update         (track_update),
    .ssid           (track_ssid),
    .timing         (track_timing),
    .frequency      (track_frequency),
    .power          (track_power),
    .update_done    (track_update_done),
    .index          (track_index),
    .is_new         (track_new),
    .full           (track_full),
    .age            (track_age),
    .age_done       (track_age_done),
    .age_limit      (track_age_limit),
    .mem_request    (mem_request_track),
    .mem_address    (mem_address),
    .mem_done       (mem_done_track),
    .mem_read_data  (mem_read_data_track)
  );

  // report output
  slsd_rpt u_rpt (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (report_push),
    .push_data  (report_push_data),
    .push_ready (report_push_ready),
    .accepted   (report_accepted),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready)
  );

  // register file
  slsd_csr u_csr (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_write_strobe     (bus_write_strobe),
    .bus_acknowledge      (bus_acknowledge),
    .bus_read_data        (bus_read_data),
    .bus_error            (bus_error),
    .control_enable       (control_enable),
    .capture_step         (capture_step),
    .iteration_limit      (iteration_limit),
    .search_threshold     (search_threshold),
    .detect_threshold     (detect_threshold),
    .track_age_limit      (track_age_limit),
    .core_busy            (core_busy),
    .core_capturing       (core_capturing),
    .track_full           (track_full),
    .window_count         (window_count),
    .last_source_count    (last_source_count),
    .window_cycles        (window_cycles),
    .iteration_cycles_max (iteration_cycles_max),
    .search_issue_cycles  (search_issue_cycles),
    .beats_dropped        (beats_dropped),
    .capture_overruns     (capture_overruns),
    .cancel_saturation    (cancel_saturation),
    .mem_request_template (mem_request_template),
    .mem_request_waveform (mem_request_waveform),
    .mem_request_candidate(mem_request_candidate),
    .mem_request_track    (mem_request_track),
    .mem_write            (mem_write),
    .mem_address          (mem_address),
    .mem_write_data       (mem_write_data),
    .mem_done_template    (mem_done_template),
    .mem_done_waveform    (mem_done_waveform),
    .mem_done_candidate   (mem_done_candidate),
    .mem_done_track       (mem_done_track),
    .mem_read_data_template (mem_read_data_template),
    .mem_read_data_waveform (mem_read_data_waveform),
    .mem_read_data_candidate(mem_read_data_candidate),
    .mem_read_data_track    (mem_read_data_track)
  );

  // AXI4-Lite slave
  slsd_axil u_axil (
    .axil_clk        (axil_clk),
    .rst_n           (bus_rst_n),
    .rst_early_n     (bus_rst_early_n),
    .core_rst_n      (core_rst_n),
    .core_rst_early_n(core_rst_early_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_write_strobe(bus_write_strobe),
    .bus_acknowledge (bus_acknowledge),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error)
  );

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
