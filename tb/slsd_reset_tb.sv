// Reset check testbench

`timescale 1ns/1ps

module slsd_reset_tb;

  // minimum reset lengths in clk cycles
  localparam int CORE_RESET_CYCLES = 6;
  localparam int BUS_RESET_CYCLES = 10;
  localparam int BOTH_RESET_CYCLES = 10;
  localparam int RESET_SYNC_EDGES = 4;

  localparam int SETTLE_CYCLES = 48;
  localparam int BUS_TIMEOUT = 200;
  localparam logic [31:0] ID_VALUE = 32'h534C_5344;

  logic         clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;

  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;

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

  logic         scan_enable = 1'b0;
  logic         test_mode = 1'b0;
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

  // clocks, rising edges aligned
  initial begin
    forever begin
      #0.406901;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.406901;
      clk = 1'b0;
    end
  end

  int checks = 0;
  int failures = 0;
  int both_cycles = BOTH_RESET_CYCLES;
  int core_cycles = CORE_RESET_CYCLES;
  int bus_cycles = BUS_RESET_CYCLES;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0t ns: %s", $realtime, what);
    end
  endtask

  // Sample in the middle of the low phase, away from both edges.
  task automatic check_known(input string phase);
    checks++;
    if ($isunknown({s_axis_tready, rpt_valid})) begin
      fail($sformatf("%s: stream or report control unknown (tready %b, rpt_valid %b)", phase,
                     s_axis_tready, rpt_valid));
    end
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
      fail($sformatf("%s: bus handshake unknown (aw %b w %b ar %b b %b r %b)", phase, s_axil_awready,
                     s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    if ($isunknown({s_axil_bresp, s_axil_rresp})) begin
      fail($sformatf("%s: response code unknown (bresp %b, rresp %b)", phase, s_axil_bresp, s_axil_rresp));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("%s: scan_out unknown (%b)", phase, scan_out));
    end
  endtask

  task automatic expect_low(input string phase, input string name, input logic value);
    checks++;
    if (value !== 1'b0) begin
      fail($sformatf("%s: %s is %b, not 0", phase, name, value));
    end
  endtask

  task automatic cycles(input int count, input string phase);
    repeat (count) begin
      @(negedge clk);
      check_known(phase);
    end
  endtask

  // ports held in core reset
  task automatic check_core_held(input string phase);
    expect_low(phase, "s_axis_tready", s_axis_tready);
    expect_low(phase, "s_axil_awready", s_axil_awready);
    expect_low(phase, "s_axil_wready", s_axil_wready);
    expect_low(phase, "s_axil_arready", s_axil_arready);
  endtask

  // ports held in bus reset
  task automatic check_bus_held(input string phase);
    expect_low(phase, "s_axil_awready", s_axil_awready);
    expect_low(phase, "s_axil_wready", s_axil_wready);
    expect_low(phase, "s_axil_arready", s_axil_arready);
    expect_low(phase, "s_axil_bvalid", s_axil_bvalid);
    expect_low(phase, "s_axil_rvalid", s_axil_rvalid);
  endtask

  // Drive the pins at a falling edge of clk and release them at one, so that
  // a length counts whole clk cycles.
  task automatic reset_pins(input logic core, input logic bus, input int length, input string phase);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (bus) axil_rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    check_known({phase, " held"});
    $asserton(0, dut);
    if (core) check_core_held({phase, " held"});
    if (bus) check_bus_held({phase, " held"});
    @(negedge clk);

    // The core logic clears rpt_valid one edge after s_axis_tready falls, which is the last edge of the shortest
    // core reset.
    if (core) expect_low({phase, " held"}, "rpt_valid", rpt_valid);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    cycles(SETTLE_CYCLES, {phase, " released"});
    checks++;
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("%s: s_axis_tready is %b after release", phase, s_axis_tready));
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input string phase);
    int waited;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    while (waited < BUS_TIMEOUT) begin
      @(posedge axil_clk);
      #0.1;
      if (s_axil_arready === 1'b1) break;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    while (waited < BUS_TIMEOUT && s_axil_rvalid !== 1'b1) begin
      @(posedge axil_clk);
      #0.1;
      waited++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge axil_clk);
    #0.1;
    s_axil_rready = 1'b0;
    checks++;
    if (waited >= BUS_TIMEOUT) begin
      fail($sformatf("%s: read of 0x%04h timed out", phase, address));
    end
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input string phase);
    int waited;
    logic address_taken;
    logic data_taken;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (waited < BUS_TIMEOUT && !(address_taken && data_taken)) begin
      @(posedge axil_clk);
      if (s_axil_awready === 1'b1) address_taken = 1'b1;
      if (s_axil_wready === 1'b1) data_taken = 1'b1;
      #0.1;
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      waited++;
    end
    while (waited < BUS_TIMEOUT && s_axil_bvalid !== 1'b1) begin
      @(posedge axil_clk);
      #0.1;
      waited++;
    end
    response = s_axil_bresp;
    @(posedge axil_clk);
    #0.1;
    s_axil_bready = 1'b0;
    checks++;
    if (waited >= BUS_TIMEOUT) begin
      fail($sformatf("%s: write of 0x%04h timed out", phase, address));
    end
  endtask

  // one read and one write after a reset
  task automatic bus_access(input string phase);
    logic [31:0] data;
    logic [1:0] response;
    bus_read(16'h0000, data, response, {phase, " ID read"});
    checks++;
    if (data !== ID_VALUE || response !== 2'b00) begin
      fail($sformatf("%s: ID read gave 0x%08h response %b", phase, data, response));
    end
    bus_write(16'h0008, 32'h0, response, {phase, " CONTROL write"});
    checks++;
    if (response !== 2'b00) begin
      fail($sformatf("%s: CONTROL write gave response %b", phase, response));
    end
    cycles(8, {phase, " after access"});
  endtask

  initial begin
    void'($value$plusargs("both_cycles=%d", both_cycles));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("bus_cycles=%d", bus_cycles));

    // The design's assertions hold only once reset has acted, so they are off
    // until the first reset is about to be released.
    $assertoff(0, dut);

    // both resets together, from the start state
    $display("reset check: both pins low for %0d clk cycles", both_cycles);
    reset_pins(1'b1, 1'b1, both_cycles, "both resets");
    bus_access("both resets");

    // core reset alone
    $display("reset check: rst_n low for %0d clk cycles", core_cycles);
    reset_pins(1'b1, 1'b0, core_cycles, "core reset");
    bus_access("core reset");

    // bus reset alone
    $display("reset check: axil_rst_n low for %0d clk cycles", bus_cycles);
    reset_pins(1'b0, 1'b1, bus_cycles, "bus reset");
    bus_access("bus reset");

    if (failures > 20) begin
      $display("... %0d more failures", failures - 20);
    end
    $display("reset check: %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $error("reset check FAILED");
    end else begin
      $display("reset check PASSED");
    end
    $finish;
  end

endmodule
