// Scan shift testbench

`timescale 1ns/1ps

module slsd_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN_BITS = 64;
  localparam int RANDOM_BITS = 256;
  localparam int STREAM_BITS = MAX_LENGTH + 2 * PATTERN_BITS + RANDOM_BITS;

  logic         clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axil_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_enable = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  slsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks, 100 MHz, in phase
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      axil_clk = 1'b1;
      #5;
      clk = 1'b0;
      axil_clk = 1'b0;
    end
  end

  int length [CHAINS];
  logic stream [CHAINS][STREAM_BITS];
  logic seen [CHAINS][STREAM_BITS];
  int cycles;
  int failures = 0;

  // Each chain gets 0011 repeated, then its complement, then a pseudo-random
  // tail seeded by the chain number, so that a chain that is too short or too
  // long by a multiple of four, or joined to another chain, cannot match.
  function automatic logic stream_bit(input int index, inout logic [15:0] lfsr);
    if (index < PATTERN_BITS) begin
      return index % 4 >= 2;
    end
    if (index < 2 * PATTERN_BITS) begin
      return index % 4 < 2;
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // A flop has only QN, so a bit leaves a chain of odd length inverted.
  function automatic int mismatches(input int chain, input int delay, input logic invert, input int limit);
    int count = 0;
    for (int t = delay - 1; t < cycles && count <= limit; t++) begin
      if (seen[chain][t] !== (stream[chain][t - delay + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string chain_file;
    automatic int longest = 0;
    logic [15:0] lfsr [CHAINS];

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE with the chain lengths");
    end
    $readmemh(chain_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has no usable length in %s", chain, chain_file);
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    end
    cycles = longest + 2 * PATTERN_BITS + RANDOM_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) begin
        stream[chain][t] = stream_bit(t, lfsr[chain]);
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // shift, driving at the falling edge and sampling before the next rise
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][t];
      end
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      if (t % 1000 == 999) begin
        $display("scan shift: %0d cycles shifted", t + 1);
      end
    end

    // compare each chain at its own length, and diagnose a miss
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, length[chain], 1'(length[chain] % 2), STREAM_BITS);
      if (errors == 0) begin
        $display("scan shift: chain %0d passes, %0d flops, %0d bits compared", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        automatic int found = 0;
        failures++;
        for (int delay = 1; delay <= cycles - 2 * PATTERN_BITS && found == 0; delay++) begin
          for (int invert = 0; invert < 2 && found == 0; invert++) begin
            if (mismatches(chain, delay, 1'(invert), 0) == 0) begin
              found = delay;
              $display("FAIL chain %0d: expected %0d flops, the pattern emerges after %0d%s", chain,
                       length[chain], delay, invert == delay % 2 ? "" : " with the wrong polarity");
            end
          end
        end
        if (found == 0) begin
          $display("FAIL chain %0d: %0d of %0d bits differ and the pattern never emerges (broken chain)",
                   chain, errors, cycles - length[chain] + 1);
        end
      end
    end

    $display("scan shift: %0d chains, %0d failures", CHAINS, failures);
    if (failures != 0) begin
      $error("scan shift FAILED");
    end else begin
      $display("scan shift PASSED");
    end
    $finish;
  end

endmodule
