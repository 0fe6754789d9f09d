// Detector top-level testbench

module slsd_tb;

  // register map
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_CAPABILITY       = 16'h0004;
  localparam logic [15:0] REG_CONTROL          = 16'h0008;
  localparam logic [15:0] REG_STATUS           = 16'h000C;
  localparam logic [15:0] REG_SEARCH_THRESHOLD = 16'h0010;
  localparam logic [15:0] REG_DETECT_THRESHOLD = 16'h0014;
  localparam logic [15:0] REG_ITERATION_LIMIT  = 16'h0018;
  localparam logic [15:0] REG_CAPTURE_STEP     = 16'h001C;
  localparam logic [15:0] REG_TRACK_AGE_LIMIT  = 16'h0020;
  localparam logic [15:0] REG_WINDOW_COUNT     = 16'h0040;
  localparam logic [15:0] REG_SOURCE_COUNT     = 16'h0044;
  localparam logic [15:0] REG_WINDOW_CYCLES    = 16'h0048;
  localparam logic [15:0] REG_SEARCH_CYCLES    = 16'h004C;
  localparam logic [15:0] REG_ITERATION_CYCLES = 16'h0050;
  localparam logic [15:0] REG_BEATS_DROPPED    = 16'h0054;
  localparam logic [15:0] REG_CAPTURE_OVERRUNS = 16'h0058;
  localparam logic [15:0] MEM_TEMPLATE         = 16'h1000;
  localparam logic [15:0] MEM_WAVEFORM         = 16'h1800;
  localparam logic [15:0] MEM_CANDIDATE        = 16'h2000;
  localparam logic [15:0] MEM_TRACK            = 16'h2800;

  localparam logic [31:0] ID_VALUE = 32'h534C_5344;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] STATUS_BUSY = 32'h1;

  // minimum reset lengths and synchronizer latency
  localparam int CORE_RESET_CYCLES = 6;
  localparam int BUS_RESET_CYCLES = 5;
  localparam int BOTH_RESET_CYCLES = 10;
  localparam int RESET_SYNC_EDGES = 4;

  // edges of each domain's own clock from a pin to the ports, the logic following at the next edge
  localparam int CORE_PORT_EDGES = 5;
  localparam int REPORT_PORT_EDGES = 6;
  localparam int BUS_PORT_EDGES = 4;

  // time limits
  localparam int BUS_TIMEOUT = 200;
  localparam longint WATCHDOG_CYCLES = 4_000_000;

  // stream and window geometry
  localparam int SLOT_SAMPLES = 3840;
  localparam int WINDOW_SAMPLES = 4096;
  localparam int SLOT_CYCLES = 614_400;
  localparam int ITERATION_LIMIT_AT_6 = 8000;
  localparam int HYPOTHESIS_POSITIONS = 65_536;
  localparam int MAX_BEATS = 65_536;
  localparam int MAX_ROWS = 256;
  localparam int BLOCK_START_TOLERANCE = 2;
  localparam int CAPTURE_LATENCY_ALLOWANCE = 16;
  localparam int LOOP_OVERHEAD_ALLOWANCE = 4000;
  localparam int REPORT_HOLD_CYCLES = 120_000;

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

  // clocks
  real period_ns = 0.813802;

  // Toggle axil_clk in the same step as the rising edge of clk, so that both rising edges are one event.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint  cycle = 0;
  realtime rise_time = 0.0;
  realtime clock_period = 0.0;

  // count cycles and measure the period as the delays round it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clock_period <= $realtime - rise_time;
    rise_time <= $realtime;
  end

  // errors and the end of a run
  int errors = 0;
  string test_name = "registers";
  int unsigned seed = 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
    end
  endtask

  task automatic finish_bench();
    $display("slsd_tb: %s finished at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop a hung run
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // Drive a quarter period after a rising edge and sample on the falling edge, so that the bench never races the design.
  task automatic wait_cycles(input int count);
    if (count <= 0) begin
      return;
    end
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Sleep through a long wait in one delay rather than waking on every edge, then step to the drive point after
  // the last edge. Call it between edges, as from a drive point.
  task automatic sleep_cycles(input longint count);
    if (count > 1) begin
      #(real'(count - 1) * clock_period);
    end
    wait_cycles(1);
  endtask

  realtime bus_drive_time = -1.0;

  task automatic bus_drive();
    @(posedge axil_clk);
    #(period_ns / 4.0);
    bus_drive_time = $realtime;
  endtask

  // wait for a drive point unless already at one
  task automatic bus_align();
    if ($realtime != bus_drive_time) begin
      bus_drive();
    end
  endtask

  // the last falling edge of clk before a rising edge of axil_clk
  task automatic bus_sample();
    do begin
      @(negedge clk);
    end while (axil_clk);
  endtask

  // reset state at the ports
  // Each pin is kept as sampled at the last edges of its own clock. The sample taken CORE_PORT_EDGES edges ago gives
  // the reset of s_axis_tready now and of the logic at the coming edge. rpt_valid is the report queue's own valid
  // flop, which the core logic clears, so it follows one edge later. In simulation the first synchronizer flop never
  // resolves late.
  logic [REPORT_PORT_EDGES-1:0] core_pin_history = '0;
  logic [BUS_PORT_EDGES-1:0]  bus_pin_history = '0;
  int                         core_pin_edges = 0;

  always @(posedge clk) begin
    core_pin_history <= {core_pin_history[REPORT_PORT_EDGES-2:0], rst_n};
    core_pin_edges <= rst_n != core_pin_history[0] ? 1 : core_pin_edges + 1;
  end

  always @(posedge axil_clk) begin
    bus_pin_history <= {bus_pin_history[BUS_PORT_EDGES-2:0], axil_rst_n};
  end

  // Judge nothing before the first reset has reached the ports, and nothing of the core in test mode, which
  // bypasses the synchronizers.
  wire core_judged = !test_mode && cycle >= CORE_PORT_EDGES;
  wire bus_judged = cycle >= 2 * BUS_PORT_EDGES;
  wire core_in_reset = !core_pin_history[CORE_PORT_EDGES-1];
  wire report_in_reset = !core_pin_history[REPORT_PORT_EDGES-1];
  wire bus_in_reset = !bus_pin_history[BUS_PORT_EDGES-1];

  // stream and report port rules
  logic [63:0] last_rpt_data = '0;
  logic        last_rpt_stalled = 1'b0;

  always @(negedge clk) begin
    if (core_judged && s_axis_tready !== !core_in_reset) begin
      fail($sformatf("s_axis_tready is %b after clk edge %0d since rst_n %s", s_axis_tready, core_pin_edges,
                     rst_n ? "rose" : "fell"));
    end
    if (core_judged && report_in_reset && rpt_valid) begin
      fail($sformatf("rpt_valid is high after clk edge %0d since rst_n %s", core_pin_edges, rst_n ? "rose" : "fell"));
    end
    if (core_judged && !report_in_reset && last_rpt_stalled) begin
      if (!rpt_valid) begin
        fail("rpt_valid fell before the report was taken");
      end else if (rpt_data !== last_rpt_data) begin
        fail("rpt_data changed while the report was stalled");
      end
    end
    last_rpt_stalled <= core_judged && !report_in_reset && rpt_valid && !rpt_ready;
    last_rpt_data <= rpt_data;
  end

  function automatic string transfer_kind(input bit write);
    return write ? "write" : "read";
  endfunction

  // AXI4-Lite slave rules, once a bus cycle
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;

  logic [1:0]  last_bresp = '0;
  logic        last_b_stalled = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;
  logic        last_r_stalled = 1'b0;

  always @(negedge clk) begin
    if (!axil_clk) begin
      if (core_judged && core_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("the AXI4-Lite slave is ready at an axil_clk edge at which the core logic is in reset");
      end
      if (core_judged && !s_axis_tready && ((s_axil_arvalid && s_axil_arready) || (s_axil_awvalid && s_axil_awready) ||
                                            (s_axil_wvalid && s_axil_wready))) begin
        fail($sformatf("the AXI4-Lite slave takes a %s at clk edge %0d since rst_n %s, with s_axis_tready low",
                       transfer_kind(!(s_axil_arvalid && s_axil_arready)), core_pin_edges + 1,
                       rst_n ? "rose" : "fell"));
      end
      if (bus_judged && bus_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail($sformatf("the AXI4-Lite slave is ready after axil_clk edge %0d of axil_rst_n", BUS_PORT_EDGES));
      end
      if (bus_judged && bus_in_reset && (s_axil_bvalid || s_axil_rvalid)) begin
        fail($sformatf("the AXI4-Lite slave has a response after axil_clk edge %0d of axil_rst_n", BUS_PORT_EDGES));
      end
      if (axil_rst_n && s_axil_bvalid && !write_outstanding) begin
        fail("the AXI4-Lite slave answers a write that it never accepted");
      end
      if (axil_rst_n && s_axil_rvalid && !read_outstanding) begin
        fail("the AXI4-Lite slave answers a read that it never accepted");
      end
      if (bus_judged && !bus_in_reset && last_b_stalled) begin
        if (!s_axil_bvalid || s_axil_bresp !== last_bresp) begin
          fail("the write response changed before it was taken");
        end
      end
      if (bus_judged && !bus_in_reset && last_r_stalled) begin
        if (!s_axil_rvalid || s_axil_rdata !== last_rdata || s_axil_rresp !== last_rresp) begin
          fail("the read response changed before it was taken");
        end
      end
      last_b_stalled <= bus_judged && !bus_in_reset && s_axil_bvalid && !s_axil_bready;
      last_bresp <= s_axil_bresp;
      last_r_stalled <= bus_judged && !bus_in_reset && s_axil_rvalid && !s_axil_rready;
      last_rdata <= s_axil_rdata;
      last_rresp <= s_axil_rresp;
    end
  end

  // AXI4-Lite master
  bit bus_aborted = 1'b0;
  int bus_stall_percent = 0;

  task automatic bus_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  function automatic logic bus_take();
    return bus_stall_percent == 0 || $urandom_range(99) >= bus_stall_percent;
  endfunction

  // Drop the transfer when axil_rst_n falls, as a master must, and flag it as aborted.
  task automatic bus_write_once(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int waited = 0;
    response = 2'b11;
    bus_aborted = 1'b0;
    bus_align();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = bus_take();
    forever begin
      bus_sample();
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      response_fire = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      bus_drive();
      if (!axil_rst_n) begin
        bus_idle();
        bus_aborted = 1'b1;
        write_outstanding = 1'b0;
        return;
      end
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      write_outstanding = address_done && data_done && !response_fire;
      if (response_fire) begin
        if (!address_done || !data_done) begin
          fail($sformatf("write 0x%04h got its response before both channels were taken", address));
        end
        bus_idle();
        return;
      end
      s_axil_bready = bus_take();
      waited = waited + 1;
      if (waited > BUS_TIMEOUT) begin
        fail($sformatf("write 0x%04h got no response in %0d bus cycles", address, BUS_TIMEOUT));
        response = 2'b11;
        bus_idle();
        return;
      end
    end
  endtask

  task automatic bus_read_once(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit address_fire;
    bit data_fire;
    int waited = 0;
    data = '0;
    response = 2'b11;
    bus_aborted = 1'b0;
    bus_align();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = bus_take();
    forever begin
      bus_sample();
      address_fire = s_axil_arvalid && s_axil_arready;
      data_fire = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      response = s_axil_rresp;
      bus_drive();
      if (!axil_rst_n) begin
        bus_idle();
        bus_aborted = 1'b1;
        read_outstanding = 1'b0;
        return;
      end
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      read_outstanding = address_done && !data_fire;
      if (data_fire) begin
        if (!address_done) begin
          fail($sformatf("read 0x%04h got data before its address was taken", address));
        end
        bus_idle();
        return;
      end
      s_axil_rready = bus_take();
      waited = waited + 1;
      if (waited > BUS_TIMEOUT) begin
        fail($sformatf("read 0x%04h got no response in %0d bus cycles", address, BUS_TIMEOUT));
        data = '0;
        response = 2'b11;
        bus_idle();
        return;
      end
    end
  endtask

  // Present a write and a read in the same cycle and serve both channels until both are answered.
  task automatic bus_write_and_read_once(input logic [15:0] write_address, input logic [31:0] write_data,
                                         input logic [15:0] read_address, output logic [1:0] write_response,
                                         output logic [31:0] read_data, output logic [1:0] read_response);
    bit write_address_done = 1'b0;
    bit write_data_done = 1'b0;
    bit write_done = 1'b0;
    bit read_address_done = 1'b0;
    bit read_done = 1'b0;
    bit fires[5];
    int waited = 0;
    write_response = 2'b11;
    read_data = '0;
    read_response = 2'b11;
    bus_aborted = 1'b0;
    bus_align();
    s_axil_awaddr = write_address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!(write_done && read_done)) begin
      bus_sample();
      fires = '{s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready, s_axil_bvalid && s_axil_bready,
                s_axil_arvalid && s_axil_arready, s_axil_rvalid && s_axil_rready};
      if (fires[2]) begin
        write_response = s_axil_bresp;
      end
      if (fires[4]) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      bus_drive();
      if (!axil_rst_n) begin
        bus_aborted = 1'b1;
        break;
      end
      write_address_done = write_address_done || fires[0];
      write_data_done = write_data_done || fires[1];
      write_done = write_done || fires[2];
      read_address_done = read_address_done || fires[3];
      read_done = read_done || fires[4];
      s_axil_awvalid = !write_address_done;
      s_axil_wvalid = !write_data_done;
      s_axil_bready = !write_done;
      s_axil_arvalid = !read_address_done;
      s_axil_rready = !read_done;
      write_outstanding = write_address_done && write_data_done && !write_done;
      read_outstanding = read_address_done && !read_done;
      waited = waited + 1;
      if (waited > BUS_TIMEOUT) begin
        fail($sformatf("a write of 0x%04h and a read of 0x%04h together got no answer in %0d bus cycles",
                       write_address, read_address, BUS_TIMEOUT));
        break;
      end
    end
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    bus_idle();
  endtask

  // Run every transfer from one process that takes requests in order. Each caller then holds only a short wait,
  // because the simulator would otherwise copy the whole transfer into every call site.
  typedef struct {
    bit          write;
    bit          both;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [15:0] read_address;
  } bus_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    bit          aborted;
  } bus_result_t;

  bus_request_t bus_requests[$];
  bus_result_t  bus_results[int];
  int           bus_tickets = 0;
  int           bus_started = 0;

  initial begin
    bus_request_t request;
    bus_result_t result;
    forever begin
      wait (bus_tickets > bus_started);
      request = bus_requests.pop_front();
      if (request.both) begin
        bus_write_and_read_once(request.address, request.data, request.read_address, result.write_response,
                                result.data, result.response);
      end else if (request.write) begin
        bus_write_once(request.address, request.data, request.strobe, result.response);
        result.data = '0;
      end else begin
        bus_read_once(request.address, result.data, result.response);
      end
      result.aborted = bus_aborted;
      bus_results[bus_started] = result;
      bus_started = bus_started + 1;
    end
  end

  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output bus_result_t result);
    int ticket;
    ticket = bus_tickets;
    bus_requests.push_back('{write: write, both: 1'b0, address: address, data: data, strobe: strobe,
                             read_address: 16'h0});
    bus_tickets = bus_tickets + 1;
    wait (bus_started > ticket);
    result = bus_results[ticket];
    bus_results.delete(ticket);
  endtask

  bit last_aborted = 1'b0;

  task automatic bus_write_and_read(input logic [15:0] write_address, input logic [31:0] write_data,
                                    input logic [15:0] read_address, output logic [1:0] write_response,
                                    output logic [31:0] read_data, output logic [1:0] read_response);
    int ticket;
    bus_result_t result;
    ticket = bus_tickets;
    bus_requests.push_back('{write: 1'b1, both: 1'b1, address: write_address, data: write_data, strobe: 4'hF,
                             read_address: read_address});
    bus_tickets = bus_tickets + 1;
    wait (bus_started > ticket);
    result = bus_results[ticket];
    bus_results.delete(ticket);
    write_response = result.write_response;
    read_data = result.data;
    read_response = result.response;
  endtask

  // Register access lives in a class, so that every call is a call and not a copy of the whole transfer.
  class register_bus;
    static task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
      bus_result_t result;
      bus_transfer(1'b1, address, data, strobe, result);
      response = result.response;
      last_aborted = result.aborted;
    endtask

    static task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      bus_result_t result;
      bus_transfer(1'b0, address, 32'h0, 4'h0, result);
      data = result.data;
      response = result.response;
      last_aborted = result.aborted;
    endtask

    static task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
      logic [1:0] response;
      write(address, data, 4'hF, response);
      if (response !== RESP_OKAY) begin
        fail($sformatf("write 0x%04h answered 0x%0h, expected OKAY", address, response));
      end
    endtask

    static task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      read(address, data, response);
      if (response !== RESP_OKAY) begin
        fail($sformatf("read 0x%04h answered 0x%0h, expected OKAY", address, response));
      end
    endtask

    static task automatic expect_value(input string name, input logic [15:0] address, input logic [31:0] expected);
      logic [31:0] data;
      read_okay(address, data);
      check_equal(name, data, expected);
    endtask

    static task automatic expect_slverr_read(input logic [15:0] address);
      logic [31:0] data;
      logic [1:0] response;
      read(address, data, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("read 0x%04h answered 0x%0h, expected SLVERR", address, response));
      end
      if (data !== '0) begin
        fail($sformatf("read 0x%04h with SLVERR returned 0x%08h, expected 0", address, data));
      end
    endtask

    static task automatic expect_slverr_write(input logic [15:0] address, input logic [31:0] data);
      logic [1:0] response;
      write(address, data, 4'hF, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("write 0x%04h answered 0x%0h, expected SLVERR", address, response));
      end
    endtask

    static task automatic write_word(input logic [15:0] base, input int index, input logic [63:0] word);
      write_okay(base + 16'(8 * index), word[31:0]);
      write_okay(base + 16'(8 * index + 4), word[63:32]);
    endtask

    static task automatic read_word(input logic [15:0] base, input int index, output logic [63:0] word);
      logic [31:0] low;
      logic [31:0] high;
      read_okay(base + 16'(8 * index), low);
      read_okay(base + 16'(8 * index + 4), high);
      word = {high, low};
    endtask
  endclass

  task automatic bus_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response);
    register_bus::write(address, data, strobe, response);
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    register_bus::read(address, data, response);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    register_bus::write(address, data, 4'hF, response);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    register_bus::write_okay(address, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    register_bus::read_okay(address, data);
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    register_bus::expect_value(name, address, expected);
  endtask

  task automatic expect_slverr_read(input logic [15:0] address);
    register_bus::expect_slverr_read(address);
  endtask

  task automatic expect_slverr_write(input logic [15:0] address, input logic [31:0] data);
    register_bus::expect_slverr_write(address, data);
  endtask

  // 64-bit memory words, low half first
  task automatic write_memory_word(input logic [15:0] base, input int index, input logic [63:0] word);
    register_bus::write_word(base, index, word);
  endtask

  task automatic read_memory_word(input logic [15:0] base, input int index, output logic [63:0] word);
    register_bus::read_word(base, index, word);
  endtask

  // resets
  task automatic apply_resets(input int core_cycles, input int bus_cycles);
    bus_align();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    bus_idle();
    fork
      begin
        wait_cycles(core_cycles);
        rst_n = 1'b1;
      end
      begin
        repeat (bus_cycles) bus_drive();
        axil_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_out_of_reset();
    wait_cycles(2 * RESET_SYNC_EDGES + 2);
  endtask

  // report monitor
  typedef struct {
    logic [63:0] data;
    longint      cycle;
  } report_t;

  report_t reports[$];
  int      closing_reports = 0;
  longint  last_closing_cycle = 0;
  int      ready_percent = 100;

  // A report is taken at the rising edge that follows a falling edge with valid and ready both high. Nothing is
  // judged before the first reset has acted, because a netlist starts from a random state.
  always @(negedge clk) begin
    if (core_judged && !report_in_reset && rpt_valid && rpt_ready) begin
      reports.push_back('{data: rpt_data, cycle: cycle + 1});
      case (rpt_data[63:62])
        2'b01, 2'b11: begin
          $display("slsd_tb: %s report ssid %0d track %0d new %0d block_start %0d fine %0d at cycle %0d",
                   rpt_data[63] ? "untracked" : "source", rpt_data[61:52], rpt_data[51:46], rpt_data[45],
                   rpt_data[44:33], $signed(rpt_data[32:25]), cycle + 1);
        end
        2'b10: begin
          closing_reports = closing_reports + 1;
          last_closing_cycle = cycle + 1;
          $display("slsd_tb: closing report window %0d slot %0d half %0d sources %0d iterations %0d dropped %0d at cycle %0d",
                   rpt_data[61:46], rpt_data[45:37], rpt_data[36], rpt_data[35:29], rpt_data[28:24],
                   rpt_data[23:18], cycle + 1);
          if (rpt_data[17:0] != 0) begin
            fail("closing report has nonzero bits 17:0");
          end
        end
        default: begin
          fail($sformatf("report 0x%016h has type 0", rpt_data));
        end
      endcase
    end
  end

  // Stall the report port at random when asked. A fixed setting is applied once and then waits for a change, so
  // that long runs do not wake the bench on every edge.
  always begin : report_ready
    int setting;
    @(posedge clk);
    #(period_ns / 4.0);
    setting = ready_percent;
    if (setting >= 100 || setting <= 0) begin
      rpt_ready = setting >= 100;
      wait (ready_percent != setting);
    end else begin
      rpt_ready = $urandom_range(99) < ready_percent;
    end
  end

  // stream source
  longint beats_sent = 0;
  longint last_beat_cycle = 0;
  int     gap_percent = 0;

  // Give up on a beat that meets a core reset, as the front end would.
  task automatic send_beat(input logic [127:0] data, input logic user);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    forever begin
      @(negedge clk);
      if (s_axis_tready) begin
        beats_sent = beats_sent + 1;
        last_beat_cycle = cycle + 1;
        break;
      end
      wait_cycles(1);
      if (!rst_n) begin
        break;
      end
    end
    wait_cycles(1);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      wait_cycles(1);
    end
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // registers run

  typedef struct {
    string       name;
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_t;

  register_t settings[$];

  task automatic list_settings();
    settings.delete();
    settings.push_back('{"CONTROL",          REG_CONTROL,          32'h0000_0000, 32'h0000_0001});
    settings.push_back('{"ITERATION_LIMIT",  REG_ITERATION_LIMIT,  32'd24,        32'h0000_001F});
    settings.push_back('{"CAPTURE_STEP",     REG_CAPTURE_STEP,     32'd7,         32'h0000_000F});
    settings.push_back('{"TRACK_AGE_LIMIT",  REG_TRACK_AGE_LIMIT,  32'd16,        32'h0000_00FF});
  endtask

  int engines = 0;

  task automatic check_capability();
    logic [31:0] capability;
    read_register(REG_CAPABILITY, capability);
    engines = int'(capability[3:0]);
    if (engines < 2 || engines > 8) begin
      fail($sformatf("CAPABILITY gives %0d engines, outside 2 to 8", engines));
    end
    check_equal("CAPABILITY antennas", capability[7:4], 4);
    check_equal("CAPABILITY sources", capability[14:8], 64);
    check_equal("CAPABILITY iterations", capability[20:16], 24);
    check_equal("CAPABILITY reserved bits", {capability[31:21], capability[15]}, 0);
  endtask

  localparam logic [31:0] search_threshold_reset = '0;
  localparam logic [31:0] detect_threshold_reset = '0;

  task automatic check_reset_values();
    expect_register("ID", REG_ID, ID_VALUE);
    check_capability();
    foreach (settings[i]) begin
      expect_register(settings[i].name, settings[i].address, settings[i].reset_value);
    end
    expect_register("SEARCH_THRESHOLD", REG_SEARCH_THRESHOLD, 0);
    expect_register("DETECT_THRESHOLD", REG_DETECT_THRESHOLD, 0);
    expect_register("STATUS", REG_STATUS, 0);
    expect_register("WINDOW_COUNT", REG_WINDOW_COUNT, 0);
    expect_register("SOURCE_COUNT", REG_SOURCE_COUNT, 0);
    expect_register("WINDOW_CYCLES", REG_WINDOW_CYCLES, 0);
    expect_register("SEARCH_CYCLES", REG_SEARCH_CYCLES, 0);
    expect_register("ITERATION_CYCLES", REG_ITERATION_CYCLES, 0);
    expect_register("BEATS_DROPPED", REG_BEATS_DROPPED, 0);
    expect_register("CAPTURE_OVERRUNS", REG_CAPTURE_OVERRUNS, 0);
  endtask

  task automatic check_settings_read_write();
    logic [31:0] pattern;
    foreach (settings[i]) begin
      if (settings[i].address == REG_CONTROL) begin
        continue;
      end
      write_register(settings[i].address, 32'hFFFF_FFFF);
      expect_register(settings[i].name, settings[i].address, settings[i].writable);
      pattern = $urandom;
      write_register(settings[i].address, pattern);
      expect_register(settings[i].name, settings[i].address, pattern & settings[i].writable);
      write_register(settings[i].address, settings[i].reset_value);
      expect_register(settings[i].name, settings[i].address, settings[i].reset_value);
    end

    // thresholds
    check_equal("SEARCH_THRESHOLD unused bits", search_threshold_reset[31:23], 0);
    write_register(REG_SEARCH_THRESHOLD, 32'hFFFF_FFFF);
    expect_register("SEARCH_THRESHOLD", REG_SEARCH_THRESHOLD, 32'h007F_FFFF);
    pattern = $urandom;
    write_register(REG_SEARCH_THRESHOLD, pattern);
    expect_register("SEARCH_THRESHOLD", REG_SEARCH_THRESHOLD, pattern & 32'h007F_FFFF);
    write_register(REG_SEARCH_THRESHOLD, search_threshold_reset);
    pattern = $urandom;
    write_register(REG_DETECT_THRESHOLD, pattern);
    expect_register("DETECT_THRESHOLD", REG_DETECT_THRESHOLD, pattern);
    write_register(REG_DETECT_THRESHOLD, detect_threshold_reset);
    expect_register("DETECT_THRESHOLD", REG_DETECT_THRESHOLD, detect_threshold_reset);

    // control
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register("CONTROL", REG_CONTROL, 32'h1);
    write_register(REG_CONTROL, 32'h0);
    expect_register("CONTROL", REG_CONTROL, 32'h0);
  endtask

  task automatic check_read_only();
    logic [1:0] response;

    // status takes a write and keeps its value
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register("STATUS after a write", REG_STATUS, 0);
    write_register(REG_STATUS, 32'h0);
    expect_register("STATUS after a write of zero", REG_STATUS, 0);

    // identity, capability and counters answer OKAY and keep their value
    write_register(REG_ID, 32'h0);
    expect_register("ID after a write", REG_ID, ID_VALUE);
    write_register(REG_CAPABILITY, 32'h0);
    check_capability();
    write_register(REG_WINDOW_COUNT, 32'hFFFF_FFFF);
    expect_register("WINDOW_COUNT after a write", REG_WINDOW_COUNT, 0);
    write_register(REG_SOURCE_COUNT, 32'hFFFF_FFFF);
    expect_register("SOURCE_COUNT after a write", REG_SOURCE_COUNT, 0);
    write_register(REG_WINDOW_CYCLES, 32'hFFFF_FFFF);
    expect_register("WINDOW_CYCLES after a write", REG_WINDOW_CYCLES, 0);
    write_register(REG_SEARCH_CYCLES, 32'hFFFF_FFFF);
    expect_register("SEARCH_CYCLES after a write", REG_SEARCH_CYCLES, 0);
    write_register(REG_ITERATION_CYCLES, 32'hFFFF_FFFF);
    expect_register("ITERATION_CYCLES after a write", REG_ITERATION_CYCLES, 0);
    write_register(REG_BEATS_DROPPED, 32'hFFFF_FFFF);
    expect_register("BEATS_DROPPED after a write", REG_BEATS_DROPPED, 0);
    write_register(REG_CAPTURE_OVERRUNS, 32'hFFFF_FFFF);
    expect_register("CAPTURE_OVERRUNS after a write", REG_CAPTURE_OVERRUNS, 0);

    // address bits 1:0 are ignored
    expect_register("ID at 0x0003", REG_ID + 16'h3, ID_VALUE);
    write_register(REG_CAPTURE_STEP + 16'h2, 32'd9);
    expect_register("CAPTURE_STEP written at 0x001E", REG_CAPTURE_STEP + 16'h1, 32'd9);
    write_register(REG_CAPTURE_STEP, 32'd7);

    // byte strobes
    write_register(REG_DETECT_THRESHOLD, 32'h1122_3344);
    bus_write_strobe(REG_DETECT_THRESHOLD, 32'hAABB_CCDD, 4'b0101, response);
    check_equal("strobed write response", response, RESP_OKAY);
    expect_register("DETECT_THRESHOLD after a strobed write", REG_DETECT_THRESHOLD, 32'h11BB_33DD);
    bus_write_strobe(REG_DETECT_THRESHOLD, 32'hAABB_CCDD, 4'b0000, response);
    expect_register("DETECT_THRESHOLD after a write without strobes", REG_DETECT_THRESHOLD, 32'h11BB_33DD);
    foreach (settings[i]) begin
      bus_write_strobe(settings[i].address, 32'hFFFF_FFFF, 4'b1110, response);
      expect_register($sformatf("%s with byte 0 not strobed", settings[i].name), settings[i].address,
                      settings[i].reset_value);
    end
    write_register(REG_DETECT_THRESHOLD, 32'h0);
  endtask

  task automatic check_unmapped();
    logic [15:0] holes[$];
    holes = '{16'h0024, 16'h0038, 16'h003C, 16'h005C, 16'h0060, 16'h0100, 16'h0FFC,
              16'h2200, 16'h27FC, 16'h2E00, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (holes[i]) begin
      expect_slverr_read(holes[i]);
      expect_slverr_write(holes[i], 32'hA5A5_A5A5);
    end
    expect_register("ID after unmapped writes", REG_ID, ID_VALUE);
  endtask

  // rewrite and read back a whole memory window
  task automatic check_memory_window(input string name, input logic [15:0] base);
    logic [63:0] image[256];
    logic [63:0] word;
    logic [31:0] low;
    logic [1:0] response;
    for (int index = 0; index < 256; index++) begin
      image[index] = {$urandom, $urandom};
      write_memory_word(base, index, image[index]);
    end
    for (int index = 255; index >= 0; index--) begin
      read_memory_word(base, index, word);
      check_equal($sformatf("%s word %0d", name, index), word, image[index]);
    end

    // overwrite every eighth word
    for (int index = 5; index < 256; index += 8) begin
      image[index] = ~image[index];
      write_memory_word(base, index, image[index]);
    end
    for (int index = 0; index < 256; index += 4) begin
      read_memory_word(base, index + 1, word);
      check_equal($sformatf("%s word %0d after overwrite", name, index + 1), word, image[index + 1]);
    end

    // a high-half write takes the last low half written, whatever its address
    write_register(base + 16'(8 * 3), 32'h1111_2222);
    write_register(base + 16'(8 * 9 + 4), 32'h3333_4444);
    read_memory_word(base, 9, word);
    check_equal($sformatf("%s word 9 after a split write", name), word, 64'h3333_4444_1111_2222);
    read_memory_word(base, 3, word);
    check_equal($sformatf("%s word 3 with a low half alone", name), word, image[3]);
    write_register(base + 16'(8 * 9 + 4), 32'h5555_6666);
    read_memory_word(base, 9, word);
    check_equal($sformatf("%s word 9 after a second high half", name), word, 64'h5555_6666_1111_2222);
    read_register(base + 16'(8 * 255), low);
    check_equal($sformatf("%s last low half", name), low, image[255][31:0]);

    // a strobed low half keeps the bytes of the previous low half
    write_register(base + 16'(8 * 4), 32'h1122_3344);
    bus_write_strobe(base + 16'(8 * 4), 32'hAABB_CCDD, 4'b0011, response);
    check_equal($sformatf("%s strobed low half response", name), response, RESP_OKAY);
    write_register(base + 16'(8 * 4 + 4), 32'h5566_7788);
    read_memory_word(base, 4, word);
    check_equal($sformatf("%s word 4 after a strobed low half", name), word, 64'h5566_7788_1122_CCDD);
  endtask

  // one holding register serves both writable windows
  task automatic check_shared_holding();
    logic [63:0] word;
    write_register(MEM_TEMPLATE + 16'(8 * 20), 32'hCAFE_0001);
    write_register(MEM_WAVEFORM + 16'(8 * 21 + 4), 32'hBEEF_0002);
    read_memory_word(MEM_WAVEFORM, 21, word);
    check_equal("waveform word 21 after a template low half", word, 64'hBEEF_0002_CAFE_0001);
  endtask

  // After a core reset the candidate list is empty and no track is valid.
  task automatic check_empty_tables();
    logic [63:0] word;
    for (int index = 0; index < 64; index++) begin
      read_memory_word(MEM_CANDIDATE, index, word);
      check_equal($sformatf("candidate word %0d after reset", index), word, 0);
    end
    for (int index = 0; index < 64; index++) begin
      read_memory_word(MEM_TRACK, index, word);
      check_equal($sformatf("track entry %0d valid bit and unused bits after reset", index),
                  {word[63:19], word[18]}, 0);
      read_memory_word(MEM_TRACK + 16'h0200, index, word);
      check_equal($sformatf("track timing %0d unused bits", index), word[63:29], 0);
      read_memory_word(MEM_TRACK + 16'h0400, index, word);
      check_equal($sformatf("track frequency %0d unused bits", index), word[63:36], 0);
    end
  endtask

  task automatic check_read_only_window(input logic [15:0] base, input int words);
    expect_slverr_write(base, 32'h0);
    expect_slverr_write(base + 16'(8 * words - 4), 32'h0);
  endtask

  // memory windows refuse access while enabled
  task automatic check_memory_guard();
    logic [63:0] word;
    logic [63:0] original;
    read_memory_word(MEM_TEMPLATE, 17, original);
    write_register(REG_CONTROL, 32'h1);
    expect_register("CONTROL enabled", REG_CONTROL, 32'h1);
    expect_slverr_read(MEM_TEMPLATE + 16'(8 * 17));
    expect_slverr_read(MEM_WAVEFORM);
    expect_slverr_read(MEM_CANDIDATE);
    expect_slverr_read(MEM_TRACK);
    expect_slverr_write(MEM_TEMPLATE + 16'(8 * 17), 32'hDEAD_BEEF);
    expect_slverr_write(MEM_TEMPLATE + 16'(8 * 17 + 4), 32'hDEAD_BEEF);
    expect_slverr_write(MEM_WAVEFORM + 16'h0004, 32'hDEAD_BEEF);
    write_register(REG_CONTROL, 32'h0);
    expect_register("CONTROL disabled", REG_CONTROL, 32'h0);
    read_memory_word(MEM_TEMPLATE, 17, word);
    check_equal("template word 17 after refused writes", word, original);
  endtask

  // A write and a read presented together are both answered, the read with the old or the new value.
  task automatic check_write_and_read_together();
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    for (int round = 0; round < 6; round++) begin
      read_register(REG_DETECT_THRESHOLD, original);
      value = $urandom;
      bus_write_and_read(REG_DETECT_THRESHOLD, value, REG_DETECT_THRESHOLD, write_response, data, read_response);
      check_equal("write response with a read beside it", write_response, RESP_OKAY);
      check_equal("read response with a write beside it", read_response, RESP_OKAY);
      if (data !== original && data !== value) begin
        fail($sformatf("a read beside a write returned 0x%08h, neither 0x%08h nor 0x%08h", data, original, value));
      end
      expect_register("DETECT_THRESHOLD after a write beside a read", REG_DETECT_THRESHOLD, value);
    end
    bus_write_and_read(REG_TRACK_AGE_LIMIT, 32'd21, REG_ID, write_response, data, read_response);
    check_equal("ID read beside a write", {read_response, data}, {RESP_OKAY, ID_VALUE});
    expect_register("TRACK_AGE_LIMIT written beside a read", REG_TRACK_AGE_LIMIT, 32'd21);
    bus_write_and_read(16'h0024, 32'd1, 16'h0028, write_response, data, read_response);
    check_equal("unmapped write and read together", {write_response, read_response, data},
                {RESP_SLVERR, RESP_SLVERR, 32'h0});
    write_register(REG_TRACK_AGE_LIMIT, 32'd16);
    write_register(REG_DETECT_THRESHOLD, 32'h0);
  endtask

  task automatic test_registers();
    $display("slsd_tb: reset values");
    check_reset_values();
    $display("slsd_tb: setting registers");
    check_settings_read_write();
    $display("slsd_tb: read-only registers");
    check_read_only();
    $display("slsd_tb: unmapped addresses");
    check_unmapped();
    $display("slsd_tb: a write and a read in the same cycle");
    check_write_and_read_together();
    $display("slsd_tb: template memory");
    check_memory_window("template", MEM_TEMPLATE);
    $display("slsd_tb: waveform memory");
    check_memory_window("waveform", MEM_WAVEFORM);
    check_shared_holding();
    $display("slsd_tb: candidate and track windows");
    check_read_only_window(MEM_CANDIDATE, 64);
    check_read_only_window(MEM_TRACK, 192);
    check_empty_tables();
    $display("slsd_tb: memory access while enabled");
    check_memory_guard();
    $display("slsd_tb: register access under response back-pressure");
    bus_stall_percent = 60;
    check_reset_values();
    bus_stall_percent = 0;
  endtask

  // resets run

  bit traffic_on = 1'b0;

  // random beats while traffic_on, with tuser every slot
  task automatic run_stream_traffic();
    int beat = 0;
    while (traffic_on) begin
      send_beat(random_beat(), (beat % SLOT_SAMPLES) == 0);
      beat = beat + 1;
    end
  endtask

  // Write a setting and read it back in a loop, so that a reset always finds a transfer in flight.
  task automatic run_bus_traffic();
    logic [31:0] data;
    logic [1:0] response;
    while (traffic_on) begin
      if (!axil_rst_n) begin
        bus_drive();
        continue;
      end
      bus_write(REG_SEARCH_THRESHOLD, {9'h0, 23'($urandom)}, response);
      if (last_aborted || !traffic_on) begin
        continue;
      end
      bus_read(REG_DETECT_THRESHOLD, data, response);
    end
  endtask

  // The first access starts in the very cycle in which the reset is released.
  task automatic access_right_after_bus_reset();
    logic [31:0] data;
    logic [1:0] response;
    bus_align();
    axil_rst_n = 1'b0;
    bus_idle();
    repeat (BUS_RESET_CYCLES) bus_drive();
    axil_rst_n = 1'b1;
    bus_read(REG_ID, data, response);
    check_equal("ID read in the first cycle after axil_rst_n", {response, data}, {RESP_OKAY, ID_VALUE});
    bus_align();
    axil_rst_n = 1'b0;
    repeat (BUS_RESET_CYCLES) bus_drive();
    axil_rst_n = 1'b1;
    write_register(REG_TRACK_AGE_LIMIT, 32'd5);
    expect_register("TRACK_AGE_LIMIT written in the first cycle after axil_rst_n", REG_TRACK_AGE_LIMIT, 32'd5);
  endtask

  task automatic access_right_after_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bus_align();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES / 2) bus_drive();
    rst_n = 1'b1;
    bus_read(REG_TRACK_AGE_LIMIT, data, response);
    check_equal("TRACK_AGE_LIMIT read in the first cycle after rst_n", {response, data}, {RESP_OKAY, 32'd16});
    bus_align();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES / 2) bus_drive();
    rst_n = 1'b1;
    write_register(REG_CAPTURE_STEP, 32'd13);
    expect_register("CAPTURE_STEP written in the first cycle after rst_n", REG_CAPTURE_STEP, 32'd13);
    write_register(REG_CAPTURE_STEP, 32'd7);
  endtask

  task automatic access_right_after_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    bus_align();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (BOTH_RESET_CYCLES / 2) bus_drive();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    bus_read(REG_CAPTURE_STEP, data, response);
    check_equal("CAPTURE_STEP read in the first cycle after both resets", {response, data}, {RESP_OKAY, 32'd7});
  endtask

  // In test mode the pin reset bypasses its synchronizer, so the stream port follows rst_n within the cycle.
  task automatic check_test_mode_reset();
    write_register(REG_CAPTURE_STEP, 32'd9);
    test_mode = 1'b1;
    wait_cycles(2);
    rst_n = 1'b0;
    @(negedge clk);
    check_equal("s_axis_tready in the cycle that rst_n falls in test mode", s_axis_tready, 0);
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    @(negedge clk);
    check_equal("s_axis_tready in the cycle that rst_n rises in test mode", s_axis_tready, 1);

    // Leave test mode only once the synchronizer holds the released reset again.
    wait_cycles(2 * RESET_SYNC_EDGES);
    test_mode = 1'b0;
    wait_out_of_reset();
    expect_register("CAPTURE_STEP after rst_n in test mode", REG_CAPTURE_STEP, 32'd7);
  endtask

  // A reset lands in each clk cycle of one register write, and the bus must work afterwards.
  task automatic reset_in_transfer(input string which, input int delay);
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit core_hit;
    bit bus_hit;
    read_register(REG_SEARCH_THRESHOLD, original);
    value = original ^ 32'h0055_AA55;
    core_hit = which != "axil_rst_n";
    bus_hit = which != "rst_n";
    fork
      bus_write(REG_SEARCH_THRESHOLD, value, response);
      begin
        wait_cycles(delay);
        if (core_hit) begin
          rst_n = 1'b0;
        end
        if (bus_hit) begin
          axil_rst_n = 1'b0;
        end
        fork
          begin
            wait_cycles(bus_hit ? BOTH_RESET_CYCLES : CORE_RESET_CYCLES);
            rst_n = 1'b1;
          end
          begin
            repeat (BUS_RESET_CYCLES) bus_drive();
            axil_rst_n = 1'b1;
          end
        join
      end
    join
    wait_out_of_reset();

    // a core reset leaves the reset value or the write that followed it
    read_register(REG_SEARCH_THRESHOLD, data);
    if (core_hit && data !== search_threshold_reset && data !== value) begin
      fail($sformatf("%s at cycle %0d of a write left SEARCH_THRESHOLD 0x%0h", which, delay, data));
    end
    if (!core_hit && data !== original && data !== value) begin
      fail($sformatf("%s at cycle %0d of a write left SEARCH_THRESHOLD 0x%0h", which, delay, data));
    end
    write_register(REG_SEARCH_THRESHOLD, search_threshold_reset);
    expect_register($sformatf("ID after %s at cycle %0d", which, delay), REG_ID, ID_VALUE);
  endtask

  // A read that a core reset meets is answered normally or with SLVERR and zero data.
  task automatic read_in_core_reset(input int delay);
    logic [31:0] data;
    logic [1:0] response;
    fork
      bus_read(REG_ID, data, response);
      begin
        wait_cycles(delay);
        rst_n = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    if (!(response === RESP_OKAY && data === ID_VALUE) && !(response === RESP_SLVERR && data === '0)) begin
      fail($sformatf("rst_n at cycle %0d of a read of ID gave response %0b and data 0x%08h", delay, response, data));
    end
    wait_out_of_reset();
  endtask

  // A bus reset drops a read in flight without a response, and the next read must be answered.
  task automatic read_in_bus_reset(input int delay);
    logic [31:0] data;
    logic [1:0] response;
    fork
      bus_read(REG_ITERATION_LIMIT, data, response);
      begin
        wait_cycles(delay);
        axil_rst_n = 1'b0;
        wait_cycles(2 * BUS_RESET_CYCLES);
        axil_rst_n = 1'b1;
      end
    join
    if (!last_aborted && {response, data} !== {RESP_OKAY, 32'd24}) begin
      fail($sformatf("axil_rst_n at cycle %0d of a read gave response %0b and data 0x%08h", delay, response, data));
    end
    expect_register($sformatf("ITERATION_LIMIT after axil_rst_n at cycle %0d of a read", delay), REG_ITERATION_LIMIT,
                    32'd24);
  endtask

  // A master on the ports that keeps its request up until it is taken, whatever the resets do, so that the slave's
  // readies are tried at every edge. It gives up an accepted request once the slave is in its own reset, because
  // the bus reset drops it without a response.
  longint      port_accept_edge;
  bit          port_answered;
  bit          port_dropped;
  logic [1:0]  port_response;
  logic [31:0] port_data;

  task automatic port_transfer(input bit write, input logic [31:0] value);
    string kind = transfer_kind(write);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit slave_reset;
    longint edge_number;
    int waited = 0;
    port_accept_edge = -1;
    port_answered = 1'b0;
    port_dropped = 1'b0;
    port_response = 2'b11;
    port_data = '0;
    if (write) begin
      s_axil_awaddr = REG_TRACK_AGE_LIMIT;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
    end else begin
      s_axil_araddr = REG_ID;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
    end
    forever begin
      bus_sample();
      address_fire = write ? s_axil_awvalid && s_axil_awready : s_axil_arvalid && s_axil_arready;
      data_fire = write ? s_axil_wvalid && s_axil_wready : address_fire;
      response_fire = write ? s_axil_bvalid && s_axil_bready : s_axil_rvalid && s_axil_rready;
      port_response = write ? s_axil_bresp : s_axil_rresp;
      port_data = s_axil_rdata;
      slave_reset = bus_judged && bus_in_reset;
      edge_number = cycle + 1;
      bus_drive();
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if ((address_fire || data_fire) && address_done && data_done) begin
        port_accept_edge = edge_number;
      end
      if (response_fire) begin
        port_answered = 1'b1;
        break;
      end
      if (address_done && data_done && slave_reset) begin
        port_dropped = 1'b1;
        break;
      end
      write_outstanding = write && address_done && data_done;
      read_outstanding = !write && address_done;
      waited = waited + 1;
      if (waited > BUS_TIMEOUT) begin
        fail($sformatf("a %s on the ports got no response in %0d bus cycles", kind, BUS_TIMEOUT));
        break;
      end
    end
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    bus_idle();
  endtask

  // Let a reset pin fall offset clk cycles before a request is presented on the ports (after it, when negative).
  // The pin falls just before an axil_clk edge or just before the clk edge between two of them.
  longint transfer_fall_edge;
  longint transfer_rise_edge;

  task automatic transfer_in_reset(input string which, input bit write, input bit fall_at_bus_edge, input int offset,
                                   input logic [31:0] value);
    int lead;
    lead = offset < 0 ? -offset : 0;
    bus_align();
    if (((lead % 2) == 1) != fall_at_bus_edge) begin
      wait_cycles(1);
    end
    fork
      begin
        wait_cycles(lead);
        transfer_fall_edge = cycle;
        if (which == "rst_n") begin
          rst_n = 1'b0;
          wait_cycles(CORE_RESET_CYCLES);
        end else begin
          axil_rst_n = 1'b0;
          wait_cycles(2 * BUS_RESET_CYCLES);
        end
        transfer_rise_edge = cycle;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
      end
      begin
        wait_cycles(lead + offset);
        port_transfer(write, value);
      end
    join
    wait_out_of_reset();
  endtask

  // A request taken before the core logic enters reset may be answered with SLVERR, and its write may be undone by
  // the reset. One taken after the reset must complete normally. The monitors hold the readies to the reset edges.
  task automatic sweep_core_reset(input bit write, input bit fall_at_bus_edge);
    string kind = transfer_kind(write);
    logic [31:0] value;
    logic [31:0] data;
    longint first_reset_edge;
    longint last_reset_edge;
    string outcome;
    int taken_before = 0;
    int taken_after = 0;
    for (int offset = -8; offset <= 16; offset++) begin
      value = 32'(64 + offset + 32 * fall_at_bus_edge);
      transfer_in_reset("rst_n", write, fall_at_bus_edge, offset, value);
      first_reset_edge = transfer_fall_edge + CORE_PORT_EDGES + 1;
      last_reset_edge = transfer_rise_edge + CORE_PORT_EDGES;
      read_register(REG_TRACK_AGE_LIMIT, data);
      outcome = $sformatf("a %s presented %0d cycles after rst_n fell, taken at clk edge %0d: %0b, 0x%08h, limit %0d", kind,
                          offset, port_accept_edge - transfer_fall_edge, port_response, port_data, data);
      if (!port_answered) begin
        fail($sformatf("a %s presented %0d cycles after rst_n fell got no response", kind, offset));
      end else if (port_accept_edge > last_reset_edge) begin
        taken_after = taken_after + 1;
        if (port_response !== RESP_OKAY || (!write && port_data !== ID_VALUE) || (write && data !== value)) begin
          fail(outcome);
        end
      end else if (port_accept_edge < first_reset_edge) begin
        taken_before = taken_before + 1;
        if (!(port_response === RESP_OKAY && (write || port_data === ID_VALUE)) &&
            !(port_response === RESP_SLVERR && (write || port_data === '0))) begin
          fail(outcome);
        end
        if (write && data !== 16 && data !== value) begin
          fail(outcome);
        end
      end else begin
        fail($sformatf("%s, taken in the core reset", outcome));
      end
    end
    $display("slsd_tb: %0d %ss taken before the core reset and %0d after it", taken_before, kind, taken_after);
    if (taken_before == 0 || taken_after == 0) begin
      fail($sformatf("the %ss do not reach both sides of the core reset", kind));
    end
    write_register(REG_TRACK_AGE_LIMIT, 32'd16);
  endtask

  // The bus reset leaves the core's registers alone. A response is the normal one, and a request that the reset
  // dropped must go through when presented again.
  task automatic sweep_bus_reset(input bit write, input bit fall_at_bus_edge);
    string kind = transfer_kind(write);
    logic [31:0] value;
    int answered = 0;
    int dropped = 0;
    for (int offset = -8; offset <= 16; offset++) begin
      value = 32'(64 + offset + 32 * fall_at_bus_edge);
      transfer_in_reset("axil_rst_n", write, fall_at_bus_edge, offset, value);
      if (port_answered) begin
        answered = answered + 1;
        if (port_response !== RESP_OKAY || (!write && port_data !== ID_VALUE)) begin
          fail($sformatf("a %s presented %0d cycles after axil_rst_n fell got response %0b, data 0x%08h",
                         kind, offset, port_response, port_data));
        end
      end else if (port_dropped) begin
        dropped = dropped + 1;
        if (write) begin
          write_register(REG_TRACK_AGE_LIMIT, value);
        end else begin
          expect_register($sformatf("ID read again after a read presented %0d cycles after axil_rst_n fell", offset),
                          REG_ID, ID_VALUE);
        end
      end else begin
        fail($sformatf("a %s presented %0d cycles after axil_rst_n fell got no response", kind, offset));
      end
      if (write) begin
        expect_register($sformatf("TRACK_AGE_LIMIT after a write presented %0d cycles after axil_rst_n fell",
                                  offset), REG_TRACK_AGE_LIMIT, value);
      end
    end
    $display("slsd_tb: %0d %ss answered across the bus reset and %0d dropped by it", answered, kind, dropped);
    write_register(REG_TRACK_AGE_LIMIT, 32'd16);
  endtask

  // Hold a response by its ready while a reset pin falls. The core reset leaves it standing, and the bus reset
  // withdraws it at the edge that the monitors expect.
  task automatic response_held_in_reset(input string which, input bit write, input bit fall_at_bus_edge);
    string kind = transfer_kind(write);
    bit held = 1'b0;
    bit address_fire;
    bit data_fire;
    int waited = 0;
    bus_align();
    if (write) begin
      s_axil_awaddr = REG_TRACK_AGE_LIMIT;
      s_axil_wdata = 32'd16;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = REG_ID;
      s_axil_arvalid = 1'b1;
    end
    while (!held && waited < BUS_TIMEOUT) begin
      bus_sample();
      address_fire = (s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready);
      data_fire = s_axil_wvalid && s_axil_wready;
      held = write ? s_axil_bvalid : s_axil_rvalid;
      bus_drive();
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
      end
      write_outstanding = write && !s_axil_awvalid && !s_axil_wvalid;
      read_outstanding = !write && !s_axil_arvalid;
      waited = waited + 1;
    end
    if (waited >= BUS_TIMEOUT) begin
      fail($sformatf("a %s on the ports got no response to hold", kind));
    end
    if (fall_at_bus_edge) begin
      wait_cycles(1);
    end
    if (which == "rst_n") begin
      rst_n = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      wait_out_of_reset();
      bus_align();
      s_axil_bready = write;
      s_axil_rready = !write;
      bus_sample();
      if (write ? {s_axil_bvalid, s_axil_bresp} !== {1'b1, RESP_OKAY} :
                  {s_axil_rvalid, s_axil_rresp, s_axil_rdata} !== {1'b1, RESP_OKAY, ID_VALUE}) begin
        fail($sformatf("a %s response held over rst_n is lost or changed", kind));
      end
      bus_drive();
    end else begin
      axil_rst_n = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      wait_cycles(2 * BUS_RESET_CYCLES);
      axil_rst_n = 1'b1;
      wait_out_of_reset();
    end
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    bus_idle();
  endtask

  task automatic test_resets();
    // both resets at their minimum length from the random start
    $display("slsd_tb: reset values after both resets from the start state");
    check_reset_values();

    // core reset alone in traffic
    $display("slsd_tb: rst_n alone during stream and bus traffic");
    write_register(REG_CAPTURE_STEP, 32'd9);
    write_register(REG_CONTROL, 32'h1);
    traffic_on = 1'b1;
    fork
      run_stream_traffic();
      run_bus_traffic();
      begin
        wait_cycles(200 + $urandom_range(50));
        rst_n = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        wait_cycles(200);
        traffic_on = 1'b0;
      end
    join
    wait_out_of_reset();
    expect_register("CONTROL after rst_n", REG_CONTROL, 0);
    expect_register("CAPTURE_STEP after rst_n", REG_CAPTURE_STEP, 7);

    // bus reset alone in traffic keeps the core's settings
    $display("slsd_tb: axil_rst_n alone during stream and bus traffic");
    write_register(REG_CAPTURE_STEP, 32'd11);
    write_register(REG_CONTROL, 32'h1);
    traffic_on = 1'b1;
    fork
      run_stream_traffic();
      run_bus_traffic();
      begin
        wait_cycles(200 + $urandom_range(50));
        bus_align();
        axil_rst_n = 1'b0;
        repeat (BUS_RESET_CYCLES) bus_drive();
        axil_rst_n = 1'b1;
        wait_cycles(200);
        traffic_on = 1'b0;
      end
    join
    wait_out_of_reset();
    expect_register("CONTROL after axil_rst_n", REG_CONTROL, 1);
    expect_register("CAPTURE_STEP after axil_rst_n", REG_CAPTURE_STEP, 11);
    write_register(REG_CONTROL, 32'h0);
    write_register(REG_CAPTURE_STEP, 32'd7);

    // first access after each reset
    $display("slsd_tb: access in the first cycle after each reset");
    access_right_after_bus_reset();
    access_right_after_core_reset();
    access_right_after_both_resets();

    // test mode
    $display("slsd_tb: rst_n in test mode");
    check_test_mode_reset();

    // a reset in each cycle of a transfer between the clocks
    $display("slsd_tb: reset in each cycle of a register transfer");
    for (int delay = 0; delay < 24; delay++) begin
      reset_in_transfer("axil_rst_n", delay);
      reset_in_transfer("rst_n", delay);
      reset_in_transfer("both", delay);
      read_in_core_reset(delay);
      read_in_bus_reset(delay);
    end

    // readies and responses around each reset pin
    $display("slsd_tb: a reset pin falling from 8 cycles after to 16 cycles before a request on the ports");
    for (int phase = 0; phase < 2; phase++) begin
      string place = phase ? "an axil_clk edge" : "a clk edge between axil_clk edges";
      $display("slsd_tb: pins falling before %s", place);
      sweep_core_reset(1'b0, phase);
      sweep_core_reset(1'b1, phase);
      sweep_bus_reset(1'b0, phase);
      sweep_bus_reset(1'b1, phase);
      response_held_in_reset("rst_n", 1'b0, phase);
      response_held_in_reset("rst_n", 1'b1, phase);
      response_held_in_reset("axil_rst_n", 1'b0, phase);
      response_held_in_reset("axil_rst_n", 1'b1, phase);
    end

    // both at minimum length once more, from the state that traffic left
    $display("slsd_tb: both resets together after traffic");
    write_register(REG_TRACK_AGE_LIMIT, 32'd3);
    write_register(REG_CONTROL, 32'h1);
    traffic_on = 1'b1;
    fork
      run_stream_traffic();
      run_bus_traffic();
      begin
        wait_cycles(300 + $urandom_range(100));
        traffic_on = 1'b0;
        apply_resets(BOTH_RESET_CYCLES, BOTH_RESET_CYCLES / 2);
      end
    join
    wait_out_of_reset();
    check_reset_values();
  endtask

  // test cases from the model

  typedef struct {
    int start_beat;
    int slot;
    int half;
  } window_t;

  typedef struct {
    int window;
    int source;
    int ssid;
    int block_start;
    int fine;
    int fits;
    int frequency;
    bit matched;
  } truth_t;

  string       cases_directory = "tests/cases";
  int          case_beats = 0;
  int          case_step = 7;
  int          case_search_threshold = -1;
  int          case_detect_threshold = -1;
  int          case_iteration_limit = 24;
  int          case_track_age_limit = 16;
  int          case_report_count = 0;
  window_t     case_windows[$];
  truth_t      case_truth[$];
  logic [127:0] stream_memory[MAX_BEATS];
  logic         tuser_memory[MAX_BEATS];
  logic [63:0]  template_memory[256];
  logic [63:0]  waveform_memory[256];
  logic [63:0]  expected_reports[MAX_ROWS];
  bit           have_expected = 1'b0;
  bit           have_candidates = 1'b0;
  bit           have_track = 1'b0;
  logic [63:0]  expected_candidates[64];
  logic [63:0]  expected_track[192];
  bit           track_known[192];

  // Read an image whose unwritten words are given as x, which matches anything.
  task automatic read_image(input string path, input int words, output logic [63:0] image[], output bit known[],
                            output bit loaded);
    int handle;
    string line;
    int index = 0;
    image = new[words];
    known = new[words];
    loaded = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("no image file %s", path));
      return;
    end
    while ($fgets(line, handle) > 0 && index < words) begin
      if (line.len() < 2) begin
        continue;
      end
      known[index] = line.substr(0, 0) != "x";
      image[index] = '0;
      if (known[index]) begin
        void'($sscanf(line, "%h", image[index]));
      end
      index = index + 1;
    end
    $fclose(handle);
    if (index != words) begin
      fail($sformatf("image %s has %0d words, expected %0d", path, index, words));
      return;
    end
    loaded = 1'b1;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Read the manifest's key lines, and fail on a line that the bench does not know.
  task automatic load_case(input string name, output bit loaded);
    string directory;
    string path;
    string line;
    string key;
    string kind;
    string file_name;
    int handle;
    int count;
    int values[8];
    loaded = 1'b0;
    directory = {cases_directory, "/", name, "/"};
    path = {directory, "manifest.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no manifest at %s", name, path));
      return;
    end
    case_windows.delete();
    case_truth.delete();
    while ($fgets(line, handle) > 0) begin
      key = "";
      count = $sscanf(line, "%s", key);
      if (count < 1 || key.substr(0, 0) == "#") begin
        continue;
      end
      case (key)
        "beats": count = $sscanf(line, "%s %d", key, case_beats);
        "capture_step": count = $sscanf(line, "%s %d", key, case_step);
        "search_threshold": count = $sscanf(line, "%s %d", key, case_search_threshold);
        "detect_threshold": count = $sscanf(line, "%s %d", key, case_detect_threshold);
        "iteration_limit": count = $sscanf(line, "%s %d", key, case_iteration_limit);
        "track_age_limit": count = $sscanf(line, "%s %d", key, case_track_age_limit);
        "window": begin
          count = $sscanf(line, "%s %d %d %d %d", key, values[0], values[1], values[2], values[3]);
          if (count == 5) begin
            case_windows.push_back('{start_beat: values[1], slot: values[2], half: values[3]});
          end else begin
            fail($sformatf("case %s: unread window line: %s", name, line));
          end
        end
        "truth": begin
          count = $sscanf(line, "%s %d %d %d %d %d %d %d", key, values[0], values[1], values[2], values[3],
                          values[4], values[5], values[6]);
          if (count == 8) begin
            case_truth.push_back('{window: values[0], source: values[1], ssid: values[2], block_start: values[3],
                                   fine: values[4], fits: values[5], frequency: values[6], matched: 1'b0});
          end else begin
            fail($sformatf("case %s: unread truth line: %s", name, line));
          end
        end
        "file": begin
          count = $sscanf(line, "%s %s %s %d", key, kind, file_name, values[0]);
          if (count != 4) begin
            fail($sformatf("case %s: unread file line: %s", name, line));
          end else if (kind == "reports") begin
            case_report_count = values[0];
          end else if (kind == "candidates") begin
            have_candidates = values[0] == 64;
          end else if (kind == "track") begin
            have_track = values[0] == 192;
          end
        end
        "case", "seed", "lead_in_beats", "noise_db", "clipped_components", "burst": begin
        end
        default: fail($sformatf("case %s: unknown manifest key %s", name, key));
      endcase
    end
    $fclose(handle);

    if (case_beats <= 0 || case_beats > MAX_BEATS) begin
      fail($sformatf("case %s: %0d beats, outside 1 to %0d", name, case_beats, MAX_BEATS));
      return;
    end
    if (case_windows.size() == 0) begin
      fail($sformatf("case %s: the manifest lists no window", name));
      return;
    end
    if (!file_exists({directory, "stream.hex"}) || !file_exists({directory, "tuser.hex"}) ||
        !file_exists({directory, "template.hex"}) || !file_exists({directory, "waveform.hex"})) begin
      fail($sformatf("case %s: a stream, tuser, template or waveform file is missing", name));
      return;
    end
    $readmemh({directory, "stream.hex"}, stream_memory, 0, case_beats - 1);
    $readmemh({directory, "tuser.hex"}, tuser_memory, 0, case_beats - 1);
    $readmemh({directory, "template.hex"}, template_memory);
    $readmemh({directory, "waveform.hex"}, waveform_memory);
    have_expected = case_report_count > 0 && case_report_count <= MAX_ROWS &&
                    file_exists({directory, "reports.hex"});
    if (have_expected) begin
      $readmemh({directory, "reports.hex"}, expected_reports, 0, case_report_count - 1);
    end
    if (have_candidates) begin
      logic [63:0] image[];
      bit known[];
      read_image({directory, "candidates.hex"}, 64, image, known, have_candidates);
      foreach (image[i]) begin
        expected_candidates[i] = image[i];
      end
    end
    if (have_track) begin
      logic [63:0] image[];
      bit known[];
      read_image({directory, "track.hex"}, 192, image, known, have_track);
      foreach (image[i]) begin
        expected_track[i] = image[i];
        track_known[i] = known[i];
      end
    end
    $display("slsd_tb: case %s, %0d beats, %0d windows, %0d truth rows, %0d model reports", name, case_beats,
             case_windows.size(), case_truth.size(), have_expected ? case_report_count : 0);
    loaded = 1'b1;
  endtask

  // load the template and waveform images and check a few words
  task automatic load_images();
    logic [63:0] word;
    for (int index = 0; index < 256; index++) begin
      write_memory_word(MEM_TEMPLATE, index, template_memory[index]);
      write_memory_word(MEM_WAVEFORM, index, waveform_memory[index]);
    end
    for (int index = 0; index < 256; index += 51) begin
      read_memory_word(MEM_TEMPLATE, index, word);
      check_equal($sformatf("template word %0d", index), word, template_memory[index]);
      read_memory_word(MEM_WAVEFORM, index, word);
      check_equal($sformatf("waveform word %0d", index), word, waveform_memory[index]);
    end
  endtask

  longint window_end_cycle[$];

  int closing_target = 0;

  // Wait up to a slot for a count of closing reports, then step to the next drive point. The forked wait reads a
  // module variable, because the simulator fails on a task argument inside a fork that the task leaves.
  task automatic await_closing(input int count);
    closing_target = count;
    fork
      wait (closing_reports >= closing_target);
      sleep_cycles(SLOT_CYCLES);
    join_any
    disable fork;
    wait_cycles(1);
  endtask

  // Send the case's beats, and hold the stream after each window until its closing report, as a slow stream would.
  task automatic stream_case();
    int window = 0;
    for (int beat = 0; beat < case_beats; beat++) begin
      send_beat(stream_memory[beat], tuser_memory[beat]);
      if (window < case_windows.size() && beat == case_windows[window].start_beat + WINDOW_SAMPLES - 1) begin
        window_end_cycle.push_back(last_beat_cycle);
        await_closing(window + 1);
        if (closing_reports <= window) begin
          fail($sformatf("window %0d has no closing report %0d cycles after its last beat", window, SLOT_CYCLES));
          return;
        end
        $display("slsd_tb: window %0d closed %0d cycles after its last beat", window,
                 last_closing_cycle - last_beat_cycle);
        window = window + 1;
      end
    end
    if (window < case_windows.size()) begin
      fail($sformatf("the stream ended after %0d of %0d windows", window, case_windows.size()));
    end
  endtask

  localparam longint PERIOD_SAMPLES = 1_228_800;
  localparam longint PERIOD_FINE = 314_572_800;

  // the bench's own track table, from the specification's association, loop and ageing rules
  localparam longint TIMING_TOLERANCE = 32 * 256;

  bit          track_valid[64];
  bit          track_hit[64];
  int          track_ssid[64];
  int          track_age[64];
  longint      track_timing[64];
  int          track_frequency[64];
  int          track_updates[64];
  logic [4:0]  track_power_code[64];
  int          untracked_reports = 0;

  function automatic int lowest_free_track();
    for (int index = 0; index < 64; index++) begin
      if (!track_valid[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic longint wrapped_error(input longint measured, input longint estimate);
    longint error;
    error = measured - estimate;
    if (error >= PERIOD_FINE / 2) begin
      error = error - PERIOD_FINE;
    end else if (error < -(PERIOD_FINE / 2)) begin
      error = error + PERIOD_FINE;
    end
    return error;
  endfunction

  function automatic int associated_track(input int ssid, input longint timing);
    for (int index = 0; index < 64; index++) begin
      if (track_valid[index] && track_ssid[index] == ssid) begin
        if (wrapped_error(timing, track_timing[index]) <= TIMING_TOLERANCE &&
            wrapped_error(timing, track_timing[index]) >= -TIMING_TOLERANCE) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  // Check one source report's track fields against the table, then update the table as the block must.
  task automatic track_source(input int window, input logic [63:0] report);
    int ssid;
    int index;
    int expected_index;
    longint sample;
    longint timing;
    longint error;
    int frequency;
    ssid = int'(report[61:52]);
    index = int'(report[51:46]);
    sample = (longint'(case_windows[window].slot) * SLOT_SAMPLES + longint'(case_windows[window].half) * 1920 +
              longint'(report[44:33])) % PERIOD_SAMPLES;
    timing = (sample * 256 + longint'($signed(report[32:25])) + PERIOD_FINE) % PERIOD_FINE;
    frequency = int'($signed(report[24:5]));
    expected_index = associated_track(ssid, timing);

    // an existing track
    if (expected_index >= 0) begin
      if (report[63:62] != 2'b01 || report[45] || index != expected_index) begin
        fail($sformatf("window %0d: ssid %0d should update track %0d, the report gives type %0b track %0d new %0d",
                       window, ssid, expected_index, report[63:62], index, report[45]));
      end
      error = wrapped_error(timing, track_timing[expected_index]);
      track_timing[expected_index] = (track_timing[expected_index] + (error >>> 2) + PERIOD_FINE) % PERIOD_FINE;
      track_frequency[expected_index] = track_frequency[expected_index] +
                                        ((frequency - track_frequency[expected_index]) >>> 2);
      track_age[expected_index] = 0;
      track_hit[expected_index] = 1'b1;
      track_updates[expected_index] = track_updates[expected_index] + 1;
      return;
    end

    // a full table
    expected_index = lowest_free_track();
    if (expected_index < 0) begin
      untracked_reports = untracked_reports + 1;
      if (report[63:62] != 2'b11 || report[45] || index != 0) begin
        fail($sformatf("window %0d: ssid %0d found the table full, the report gives type %0b track %0d new %0d",
                       window, ssid, report[63:62], index, report[45]));
      end
      return;
    end

    // a new track in the lowest free entry
    if (report[63:62] != 2'b01 || !report[45] || index != expected_index) begin
      fail($sformatf("window %0d: ssid %0d should take new track %0d, the report gives type %0b track %0d new %0d",
                     window, ssid, expected_index, report[63:62], index, report[45]));
    end
    track_valid[expected_index] = 1'b1;
    track_hit[expected_index] = 1'b1;
    track_ssid[expected_index] = ssid;
    track_age[expected_index] = 0;
    track_timing[expected_index] = timing;
    track_frequency[expected_index] = frequency;
    track_updates[expected_index] = 1;
    track_power_code[expected_index] = report[4:0];
  endtask

  // Age every entry that the window did not update, and free those at the limit.
  task automatic age_tracks();
    int limit;
    limit = case_track_age_limit == 0 ? 1 : case_track_age_limit;
    for (int index = 0; index < 64; index++) begin
      if (track_valid[index] && !track_hit[index]) begin
        track_age[index] = track_age[index] < 255 ? track_age[index] + 1 : 255;
        if (track_age[index] >= limit) begin
          track_valid[index] = 1'b0;
        end
      end
      track_hit[index] = 1'b0;
    end
  endtask

  // Match every report of a window against the ground truth, and the closing report against the schedule.
  task automatic check_window_reports(input int window, input report_t window_reports[$], input report_t closing);
    bit found;
    int ssid;
    int index;
    int block_start;
    int confirmed = 0;
    int expected_count = 0;
    foreach (window_reports[r]) begin
      ssid = int'(window_reports[r].data[61:52]);
      index = int'(window_reports[r].data[51:46]);
      block_start = int'(window_reports[r].data[44:33]);
      confirmed = confirmed + 1;
      found = 1'b0;
      foreach (case_truth[t]) begin
        if (case_truth[t].window == window && case_truth[t].fits == 1 && case_truth[t].ssid == ssid &&
            !case_truth[t].matched && block_start >= case_truth[t].block_start - BLOCK_START_TOLERANCE &&
            block_start <= case_truth[t].block_start + BLOCK_START_TOLERANCE) begin
          case_truth[t].matched = 1'b1;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("window %0d: report of ssid %0d at block_start %0d matches no fitting source", window, ssid,
                       block_start));
      end

      track_source(window, window_reports[r].data);
    end
    foreach (case_truth[t]) begin
      if (case_truth[t].window == window && case_truth[t].fits == 1) begin
        expected_count = expected_count + 1;
        if (!case_truth[t].matched) begin
          fail($sformatf("window %0d: source %0d (ssid %0d, block_start %0d) was not reported", window,
                         case_truth[t].source, case_truth[t].ssid, case_truth[t].block_start));
        end
      end
    end
    check_equal($sformatf("window %0d closing report number", window), closing.data[61:46], window);
    check_equal($sformatf("window %0d closing report slot", window), closing.data[45:37], case_windows[window].slot);
    check_equal($sformatf("window %0d closing report half", window), closing.data[36], case_windows[window].half);
    check_equal($sformatf("window %0d closing report sources", window), closing.data[35:29], confirmed);
    if (closing.data[28:24] > case_iteration_limit || closing.data[28:24] != confirmed + closing.data[23:18]) begin
      fail($sformatf("window %0d: closing report gives %0d iterations for %0d sources and %0d dropped", window,
                     closing.data[28:24], confirmed, closing.data[23:18]));
    end
    age_tracks();
    $display("slsd_tb: window %0d: %0d of %0d fitting sources reported", window, confirmed, expected_count);
  endtask

  // The reference model is bit-exact, so every report must equal its report in the same place.
  task automatic compare_with_model();
    int differences = 0;
    if (reports.size() != case_report_count) begin
      fail($sformatf("%0d reports, the model gives %0d", reports.size(), case_report_count));
    end
    for (int index = 0; index < reports.size() && index < case_report_count; index++) begin
      if (reports[index].data !== expected_reports[index]) begin
        differences = differences + 1;
        if (differences <= 8) begin
          fail($sformatf("report %0d is 0x%016h, the model gives 0x%016h", index, reports[index].data,
                         expected_reports[index]));
        end
      end
    end
    if (differences > 8) begin
      fail($sformatf("%0d reports differ from the model in all", differences));
    end
    $display("slsd_tb: %0d of %0d reports equal the model's", reports.size() - differences, case_report_count);
  endtask

  task automatic check_case_reports();
    report_t window_reports[$];
    int window = 0;
    int model_index = 0;
    foreach (reports[r]) begin
      if (reports[r].data[63:62] == 2'b10) begin
        if (window < case_windows.size()) begin
          check_window_reports(window, window_reports, reports[r]);
        end else begin
          fail($sformatf("closing report %0d is more than the case's %0d windows", window, case_windows.size()));
        end
        window = window + 1;
        window_reports.delete();
      end else begin
        window_reports.push_back(reports[r]);
      end
    end
    if (window_reports.size() != 0) begin
      fail($sformatf("%0d source reports follow the last closing report", window_reports.size()));
    end
    if (window != case_windows.size()) begin
      fail($sformatf("%0d closing reports for %0d windows", window, case_windows.size()));
    end

    // every report against the model's, in order
    if (have_expected) begin
      compare_with_model();
    end
  endtask

  task automatic compare_track_word(input int memory, input int index, input logic [63:0] word);
    if (track_known[64 * memory + index] && word !== expected_track[64 * memory + index]) begin
      fail($sformatf("track memory %0d word %0d is 0x%016h, the model gives 0x%016h", memory, index, word,
                     expected_track[64 * memory + index]));
    end
  endtask

  // The block's table must equal the bench's own after the last window.
  task automatic check_track_table();
    logic [63:0] identity;
    logic [63:0] timing;
    logic [63:0] loop;
    logic [19:0] frequency;
    int valid_entries = 0;
    for (int index = 0; index < 64; index++) begin
      read_memory_word(MEM_TRACK, index, identity);
      read_memory_word(MEM_TRACK + 16'h0200, index, timing);
      read_memory_word(MEM_TRACK + 16'h0400, index, loop);
      if (have_track) begin
        compare_track_word(0, index, identity);
        compare_track_word(1, index, timing);
        compare_track_word(2, index, loop);
      end
      if (identity[63:19] != 0 || timing[63:29] != 0 || loop[63:36] != 0) begin
        fail($sformatf("track entry %0d has unused bits set", index));
      end
      valid_entries = valid_entries + int'(identity[18]);
      check_equal($sformatf("track entry %0d valid", index), identity[18], track_valid[index]);
      if (!track_valid[index]) begin
        continue;
      end
      check_equal($sformatf("track entry %0d SL-SSID", index), identity[9:0], track_ssid[index]);
      check_equal($sformatf("track entry %0d age", index), identity[17:10], track_age[index]);
      check_equal($sformatf("track entry %0d timing", index), timing[28:0], track_timing[index]);
      frequency = 20'(track_frequency[index]);
      check_equal($sformatf("track entry %0d frequency", index), loop[19:0], frequency);
      if (track_updates[index] == 1) begin
        check_equal($sformatf("track entry %0d power code", index), power_code(loop[35:20]), track_power_code[index]);
      end
    end
    $display("slsd_tb: %0d valid track entries", valid_entries);
  endtask

  function automatic logic [4:0] power_code(input logic [15:0] power);
    int top = -1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (power[bit_index]) begin
        top = bit_index;
      end
    end
    if (top < 0) begin
      return 0;
    end
    return 5'(2 * top + ((top > 0) ? power[top - 1] : 0));
  endfunction

  // Turn the block off, wait for it to go idle, and read the candidate and track windows.
  task automatic read_back_after_run();
    logic [31:0] status;
    logic [63:0] word;
    int polls = 0;
    $display("slsd_tb: reading the candidate and track windows back at cycle %0d", cycle);
    write_register(REG_CONTROL, 32'h0);
    do begin
      read_register(REG_STATUS, status);
      polls = polls + 1;
    end while ((status & STATUS_BUSY) != 0 && polls < 1000);
    if ((status & STATUS_BUSY) != 0) begin
      fail("STATUS.BUSY stays high after CONTROL.ENABLE is cleared");
    end
    for (int index = 0; index < 64; index++) begin
      read_memory_word(MEM_CANDIDATE, index, word);
      if (word != 0 && (word[63:46] != 0 || word[45:35] > 1920 || word[34] != (index >= 32) || word[6:0] != 0)) begin
        fail($sformatf("candidate word %0d is 0x%016h", index, word));
      end
      if (have_candidates && word !== expected_candidates[index]) begin
        fail($sformatf("candidate word %0d is 0x%016h, the model gives 0x%016h", index, word,
                       expected_candidates[index]));
      end
    end
    check_track_table();
  endtask

  longint figure_window_cycles = 0;
  longint figure_search_cycles = 0;
  longint figure_iteration_cycles = 0;

  // Read the block's cycle counts and hold them against the bench's own count of the last window.
  task automatic check_cycle_counts(input bit print_figures);
    logic [31:0] value;
    longint bench_window;
    longint iterations;
    int minimum_issue;
    read_register(REG_WINDOW_CYCLES, value);
    figure_window_cycles = value;
    read_register(REG_SEARCH_CYCLES, value);
    figure_search_cycles = value;
    read_register(REG_ITERATION_CYCLES, value);
    figure_iteration_cycles = value;
    iterations = 0;
    foreach (reports[r]) begin
      if (reports[r].data[63:62] == 2'b10) begin
        iterations = reports[r].data[28:24];
      end
    end
    if (closing_reports == 0 || window_end_cycle.size() == 0) begin
      fail("no window closed, so there are no cycle counts to check");
      return;
    end
    bench_window = last_closing_cycle - window_end_cycle[window_end_cycle.size() - 1];
    minimum_issue = (HYPOTHESIS_POSITIONS + engines - 1) / engines;
    $display("slsd_tb: last window: WINDOW_CYCLES %0d, bench count %0d, SEARCH_CYCLES %0d, ITERATION_CYCLES %0d, %0d iterations",
             figure_window_cycles, bench_window, figure_search_cycles, figure_iteration_cycles, iterations);
    if (figure_window_cycles > bench_window + 2 || figure_window_cycles + CAPTURE_LATENCY_ALLOWANCE < bench_window) begin
      fail($sformatf("WINDOW_CYCLES %0d is not within 2 cycles above or %0d below the bench's count %0d",
                     figure_window_cycles, CAPTURE_LATENCY_ALLOWANCE, bench_window));
    end
    if (figure_search_cycles < minimum_issue || figure_search_cycles >= figure_window_cycles) begin
      fail($sformatf("SEARCH_CYCLES %0d is below ceil(65536 / %0d) = %0d or above the window", figure_search_cycles,
                     engines, minimum_issue));
    end
    if (iterations > 0 && (figure_iteration_cycles == 0 || figure_iteration_cycles > figure_window_cycles)) begin
      fail($sformatf("ITERATION_CYCLES %0d does not fit the window of %0d cycles", figure_iteration_cycles,
                     figure_window_cycles));
    end
    if (figure_search_cycles + iterations * figure_iteration_cycles + LOOP_OVERHEAD_ALLOWANCE < figure_window_cycles) begin
      fail($sformatf("the search and %0d iterations of at most %0d cycles do not account for the window of %0d",
                     iterations, figure_iteration_cycles, figure_window_cycles));
    end
    if (figure_window_cycles > SLOT_CYCLES) begin
      fail($sformatf("the window took %0d cycles, more than a slot", figure_window_cycles));
    end
    if (engines == 6 && figure_iteration_cycles > ITERATION_LIMIT_AT_6) begin
      fail($sformatf("an iteration took %0d cycles at 6 engines, more than %0d", figure_iteration_cycles,
                     ITERATION_LIMIT_AT_6));
    end
    if (print_figures) begin
      $display("FIGURE window_cycles %0d", figure_window_cycles);
      $display("FIGURE search_issue_cycles %0d", figure_search_cycles);
      $display("FIGURE engines %0d", engines);
      $display("FIGURE iteration_cycles %0d", figure_iteration_cycles);
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_register(REG_WINDOW_COUNT, value);
    check_equal("WINDOW_COUNT", value, case_windows.size());
    read_register(REG_SOURCE_COUNT, value);
    check_equal("SOURCE_COUNT", value, reports.size() > 0 ? reports[reports.size() - 1].data[35:29] : 0);
    read_register(REG_BEATS_DROPPED, value);
    check_equal("BEATS_DROPPED", value, beats_sent - WINDOW_SAMPLES * case_windows.size());
    read_register(REG_CAPTURE_OVERRUNS, value);
    check_equal("CAPTURE_OVERRUNS", value, 0);
  endtask

  bit iteration_limit_over_24 = 1'b0;

  // load a case and set the block up for it
  task automatic prepare_case(input string name, output bit loaded);
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    check_capability();
    $display("slsd_tb: loading the template and waveform memories at cycle %0d", cycle);
    load_images();
    if (case_search_threshold >= 0) begin
      write_register(REG_SEARCH_THRESHOLD, case_search_threshold);
    end
    if (case_detect_threshold >= 0) begin
      write_register(REG_DETECT_THRESHOLD, case_detect_threshold);
    end
    write_register(REG_ITERATION_LIMIT, iteration_limit_over_24 && case_iteration_limit == 24 ? 31 :
                                        case_iteration_limit);
    write_register(REG_CAPTURE_STEP, case_step);
    write_register(REG_TRACK_AGE_LIMIT, case_track_age_limit);
  endtask

  // one case from set-up to read-back
  task automatic run_case(input string name, input bit print_figures);
    bit loaded;
    logic [31:0] status;
    prepare_case(name, loaded);
    if (!loaded) begin
      return;
    end
    write_register(REG_CONTROL, 32'h1);
    $display("slsd_tb: streaming %0d beats from cycle %0d", case_beats, cycle);
    stream_case();
    wait_cycles(100);
    $display("slsd_tb: checking %0d reports at cycle %0d", reports.size(), cycle);
    check_case_reports();
    check_cycle_counts(print_figures);
    check_counters();
    read_register(REG_STATUS, status);
    check_equal("STATUS bit 8 of the base revision", status[8], 0);
    read_back_after_run();
  endtask

  // Change the settings and clear ENABLE while the window runs. The window must keep the values it started with.
  task automatic change_settings_in_window();
    logic [31:0] status;
    while (case_windows.size() == 0 || beats_sent < case_windows[0].start_beat + 200) begin
      wait_cycles(10);
    end
    read_register(REG_STATUS, status);
    check_equal("STATUS.BUSY and CAPTURING during capture", status[1:0], 2'b11);
    write_register(REG_SEARCH_THRESHOLD, 32'h007F_FFFF);
    write_register(REG_DETECT_THRESHOLD, 32'hFFFF_FFFF);
    write_register(REG_ITERATION_LIMIT, 32'd1);
    write_register(REG_CONTROL, 32'h0);
    expect_register("SEARCH_THRESHOLD written during the window", REG_SEARCH_THRESHOLD, 32'h007F_FFFF);
    expect_register("DETECT_THRESHOLD written during the window", REG_DETECT_THRESHOLD, 32'hFFFF_FFFF);
    expect_register("ITERATION_LIMIT written during the window", REG_ITERATION_LIMIT, 32'd1);
    expect_register("CONTROL cleared during the window", REG_CONTROL, 32'h0);
    $display("slsd_tb: settings changed and ENABLE cleared during the window");
  endtask

  // Hold rpt_ready low long enough for the report queue to fill and processing to wait, then stall at random.
  task automatic hold_reports();
    ready_percent = 0;
    while (case_windows.size() == 0 || beats_sent < case_windows[0].start_beat + WINDOW_SAMPLES) begin
      wait_cycles(10);
    end
    sleep_cycles(REPORT_HOLD_CYCLES);
    if (!rpt_valid) begin
      fail("no report is waiting after the report port was held");
    end
    $display("slsd_tb: %0d reports taken while held, releasing the report port", reports.size());
    ready_percent = 30;
  endtask

  task automatic test_backpressure();
    gap_percent = 40;
    bus_stall_percent = 30;
    fork
      run_case("workload", 1'b0);
      change_settings_in_window();
      hold_reports();
    join
  endtask

  function automatic logic slot_start(input int beat);
    return beat >= case_windows[0].start_beat && (beat - case_windows[0].start_beat) % SLOT_SAMPLES == 0;
  endfunction

  // Beats past the end of the case's stream are zero, with tuser every slot as before.
  task automatic stream_to(inout int beat, input int last);
    for (; beat <= last; beat++) begin
      send_beat(beat < case_beats ? stream_memory[beat] : '0, slot_start(beat));
    end
  endtask

  task automatic wait_for_closing(input int count);
    await_closing(count);
    if (closing_reports < count) begin
      fail($sformatf("closing report %0d did not come within %0d cycles", count, SLOT_CYCLES));
    end
  endtask

  // Hold the closing report of the first window over two window starts, which must count as overruns, and check
  // that the third start takes the next window.
  task automatic test_overruns();
    bit loaded;
    logic [31:0] status;
    int beat = 0;
    int first_start;
    int step_beats;
    int second_start;
    prepare_case("noise_only", loaded);
    if (!loaded) begin
      return;
    end
    first_start = case_windows[0].start_beat;
    step_beats = (case_step < 5 ? 5 : case_step) * 1920;
    second_start = first_start + 3 * step_beats;
    ready_percent = 0;
    write_register(REG_CONTROL, 32'h1);

    $display("slsd_tb: streaming the first window and two starts with its closing report held");
    stream_to(beat, first_start + 1000);
    read_register(REG_STATUS, status);
    check_equal("STATUS.BUSY and CAPTURING during capture", status[1:0], 2'b11);
    stream_to(beat, first_start + 2 * step_beats + 8);
    read_register(REG_STATUS, status);
    check_equal("STATUS.BUSY and CAPTURING with the closing report held", status[1:0], 2'b01);
    check_equal("closing reports taken while rpt_ready is low", closing_reports, 0);
    ready_percent = 100;
    wait_for_closing(1);

    // Let every segment into the candidate lists and drop the one candidate that the limit allows.
    write_register(REG_SEARCH_THRESHOLD, 32'h0);
    write_register(REG_DETECT_THRESHOLD, 32'hFFFF_FFFF);
    write_register(REG_ITERATION_LIMIT, 32'd1);

    $display("slsd_tb: streaming the second window with full candidate lists at cycle %0d", cycle);
    stream_to(beat, second_start + WINDOW_SAMPLES + 8);
    wait_for_closing(2);
    wait_cycles(100);
    if (reports.size() == 2) begin
      check_equal("second closing report number", reports[1].data[61:46], 1);
      check_equal("second closing report slot", reports[1].data[45:37], (3 * step_beats) / SLOT_SAMPLES);
      check_equal("second closing report half", reports[1].data[36], ((3 * step_beats) % SLOT_SAMPLES) != 0);
      check_equal("second closing report sources", reports[1].data[35:29], 0);
      check_equal("second closing report iterations", reports[1].data[28:24], 1);
      check_equal("second closing report dropped", reports[1].data[23:18], 1);
    end else begin
      fail($sformatf("%0d reports, expected two closing reports", reports.size()));
    end
    expect_register("CAPTURE_OVERRUNS", REG_CAPTURE_OVERRUNS, 2);
    expect_register("WINDOW_COUNT", REG_WINDOW_COUNT, 2);
    expect_register("BEATS_DROPPED", REG_BEATS_DROPPED, beats_sent - 2 * WINDOW_SAMPLES);
    write_register(REG_CONTROL, 32'h0);
    check_full_lists();

    test_arming_without_tuser();
  endtask

  // zero beats up to a given beat, with tuser on beat 0 alone
  task automatic stream_without_tuser(inout int beat, input int last);
    for (; beat <= last; beat++) begin
      send_beat('0, beat == 0);
    end
  endtask

  task automatic expect_capture(input string when, input logic [1:0] expected);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    check_equal($sformatf("STATUS.CAPTURING and BUSY %s", when), status[1:0], expected);
  endtask

  // After the first beat every slot starts by the 3,840-beat count alone. Setting ENABLE at sample 1,160 of slot 1
  // must start a window at slot 2 (beat 7,680). Re-arming while that window is processed must count an overrun at
  // slots 4 and 5 and start the next window at slot 6, and not at the half-slot boundary of slot 5.
  task automatic test_arming_without_tuser();
    logic [31:0] value;
    int beat = 0;
    int closed;
    int started;

    $display("slsd_tb: rst_n, then a stream with tuser on its first beat only, at cycle %0d", cycle);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_out_of_reset();
    write_register(REG_SEARCH_THRESHOLD, 32'h007F_FFFF);
    ready_percent = 0;
    closed = closing_reports;
    started = reports.size();

    // ENABLE set between beats 4,999 and 5,000
    stream_without_tuser(beat, 4999);
    write_register(REG_CONTROL, 32'h1);
    stream_without_tuser(beat, 2 * SLOT_SAMPLES - 1);
    expect_capture("before slot 2", 2'b00);
    stream_without_tuser(beat, 2 * SLOT_SAMPLES + 15);
    expect_capture("at the start of slot 2", 2'b11);
    stream_without_tuser(beat, 2 * SLOT_SAMPLES + WINDOW_SAMPLES - 1);
    expect_capture("after the window's last beat", 2'b01);

    // re-arm while the window is processed and its closing report is held
    $display("slsd_tb: ENABLE cleared and set again while the window is processed, at cycle %0d", cycle);
    write_register(REG_CONTROL, 32'h0);
    write_register(REG_CONTROL, 32'h1);
    stream_without_tuser(beat, 4 * SLOT_SAMPLES + 7);
    expect_register("CAPTURE_OVERRUNS after slot 4 starts", REG_CAPTURE_OVERRUNS, 1);
    stream_without_tuser(beat, 5 * SLOT_SAMPLES + 7);
    expect_register("CAPTURE_OVERRUNS after slot 5 starts", REG_CAPTURE_OVERRUNS, 2);
    expect_capture("with the closing report held", 2'b01);

    // The closing report can only come if the window started.
    read_register(REG_STATUS, value);
    ready_percent = 100;
    if (value[0]) begin
      wait_for_closing(closed + 1);
    end else begin
      fail("no window started in slot 2");
    end
    if (reports.size() == started + 1) begin
      check_equal("closing report number", reports[started].data[61:46], 0);
      check_equal("closing report slot", reports[started].data[45:37], 2);
      check_equal("closing report half", reports[started].data[36], 0);
      check_equal("closing report sources, iterations and dropped", reports[started].data[35:18], 0);
    end else begin
      fail($sformatf("%0d reports, expected one closing report", reports.size() - started));
    end
    expect_register("WINDOW_COUNT", REG_WINDOW_COUNT, 1);
    expect_register("BEATS_DROPPED", REG_BEATS_DROPPED, beat - WINDOW_SAMPLES);

    $display("slsd_tb: streaming to slot 6 with the buffer free at cycle %0d", cycle);
    stream_without_tuser(beat, 6 * SLOT_SAMPLES - 1);
    expect_capture("before slot 6", 2'b00);
    stream_without_tuser(beat, 6 * SLOT_SAMPLES + 15);
    expect_capture("at the start of slot 6", 2'b11);
    expect_register("CAPTURE_OVERRUNS at the start of slot 6", REG_CAPTURE_OVERRUNS, 2);
    write_register(REG_CONTROL, 32'h0);
  endtask

  // Check that both lists filled to 32 entries and that the single pop took one of them.
  task automatic check_full_lists();
    logic [63:0] word;
    int entries[2] = '{0, 0};
    for (int index = 0; index < 64; index++) begin
      read_memory_word(MEM_CANDIDATE, index, word);
      if (word != 0) begin
        entries[index / 32] = entries[index / 32] + 1;
        if (word[63:46] != 0 || word[45:35] > 1920 || word[34] != (index >= 32) || word[6:0] != 0) begin
          fail($sformatf("candidate word %0d is 0x%016h", index, word));
        end
      end
    end
    $display("slsd_tb: %0d and %0d candidates left in the lists of root 0 and 1", entries[0], entries[1]);
    if (entries[0] + entries[1] != 63 || entries[0] < 31 || entries[1] < 31) begin
      fail($sformatf("the lists hold %0d and %0d candidates, expected 32 and 31 in either order", entries[0],
                     entries[1]));
    end
  endtask

  // A limit of 31 must act as 24, so the windows that reach 24 iterations still equal the model's.
  task automatic test_full_track();
    logic [31:0] status;
    iteration_limit_over_24 = 1'b1;
    run_case("full_track", 1'b0);
    read_register(REG_STATUS, status);
    check_equal("STATUS.TRACK_FULL", status[2], lowest_free_track() < 0);
    if (untracked_reports == 0) begin
      fail("no source found the track table full");
    end
  endtask

  // power-up
  // The design starts in any state and is out of reset until the pin reset has
  // passed the synchronizer and its delay line, so its own assertions are
  // judged only from the edge at which the core logic is in reset.
  initial begin
    $assertoff;
    repeat (CORE_PORT_EDGES + 1) @(posedge clk);
    $asserton;
  end

  // main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_directory));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("slsd_tb: test %s, clk period %0.6f ns", test_name, period_ns);
    list_settings();
    bus_idle();
    apply_resets(BOTH_RESET_CYCLES, BOTH_RESET_CYCLES / 2);
    wait_out_of_reset();

    case (test_name)
      "registers": test_registers();
      "resets": test_resets();
      "workload": run_case("workload", 1'b1);
      "backpressure": test_backpressure();
      "full_track": test_full_track();
      "overruns": test_overruns();
      "second_peak", "edges", "saturation", "noise_only", "weak_unmask", "same_lag": run_case(test_name, 1'b0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
