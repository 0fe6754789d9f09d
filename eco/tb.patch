--- a/tb/slsd_tb.sv
+++ b/tb/slsd_tb.sv
@@ -1821,11 +1821,11 @@
           count = $sscanf(line, "%s %s %s %d", key, kind, file_name, values[0]);
           if (count != 4) begin
             fail($sformatf("case %s: unread file line: %s", name, line));
-          end else if (kind == "reports") begin
+          end else if (kind == "reports_respin") begin
             case_report_count = values[0];
-          end else if (kind == "candidates") begin
+          end else if (kind == "candidates_respin") begin
             have_candidates = values[0] == 64;
-          end else if (kind == "track") begin
+          end else if (kind == "track_respin") begin
             have_track = values[0] == 192;
           end
         end
@@ -1854,14 +1854,14 @@
     $readmemh({directory, "template.hex"}, template_memory);
     $readmemh({directory, "waveform.hex"}, waveform_memory);
     have_expected = case_report_count > 0 && case_report_count <= MAX_ROWS &&
-                    file_exists({directory, "reports.hex"});
+                    file_exists({directory, "reports_respin.hex"});
     if (have_expected) begin
-      $readmemh({directory, "reports.hex"}, expected_reports, 0, case_report_count - 1);
+      $readmemh({directory, "reports_respin.hex"}, expected_reports, 0, case_report_count - 1);
     end
     if (have_candidates) begin
       logic [63:0] image[];
       bit known[];
-      read_image({directory, "candidates.hex"}, 64, image, known, have_candidates);
+      read_image({directory, "candidates_respin.hex"}, 64, image, known, have_candidates);
       foreach (image[i]) begin
         expected_candidates[i] = image[i];
       end
@@ -1869,12 +1869,15 @@
     if (have_track) begin
       logic [63:0] image[];
       bit known[];
-      read_image({directory, "track.hex"}, 192, image, known, have_track);
+      read_image({directory, "track_respin.hex"}, 192, image, known, have_track);
       foreach (image[i]) begin
         expected_track[i] = image[i];
         track_known[i] = known[i];
       end
     end
+    if (!have_expected || !have_candidates || !have_track) begin
+      fail($sformatf("case %s: the respin's reports, candidates or track table are missing", name));
+    end
     $display("slsd_tb: case %s, %0d beats, %0d windows, %0d truth rows, %0d model reports", name, case_beats,
              case_windows.size(), case_truth.size(), have_expected ? case_report_count : 0);
     loaded = 1'b1;
@@ -2336,6 +2339,8 @@
     write_register(REG_TRACK_AGE_LIMIT, case_track_age_limit);
   endtask
 
+  bit window_saturates = 1'b0;
+
   // one case from set-up to read-back
   task automatic run_case(input string name, input bit print_figures);
     bit loaded;
@@ -2344,6 +2349,8 @@
     if (!loaded) begin
       return;
     end
+    read_register(REG_STATUS, status);
+    check_equal("STATUS.SATURATION before the window", status[8], 0);
     write_register(REG_CONTROL, 32'h1);
     $display("slsd_tb: streaming %0d beats from cycle %0d", case_beats, cycle);
     stream_case();
@@ -2353,7 +2360,13 @@
     check_cycle_counts(print_figures);
     check_counters();
     read_register(REG_STATUS, status);
-    check_equal("STATUS bit 8 of the base revision", status[8], 0);
+    if (window_saturates) begin
+      check_equal("STATUS.SATURATION after a saturating window", status[8], 1);
+      read_register(REG_STATUS, status);
+      check_equal("STATUS.SATURATION on a second read", status[8], 1);
+    end else begin
+      check_equal("STATUS.SATURATION after a window without saturation", status[8], 0);
+    end
     read_back_after_run();
   endtask
 
@@ -2588,6 +2601,45 @@
     end
   endtask
 
+  // The first cancel of the saturation case saturates. A write of 0 must clear the sticky bit, and so must a core
+  // reset after a second pass of the same window, which stops after that cancel to save time.
+  task automatic test_saturation();
+    bit loaded;
+    logic [31:0] status;
+    int closed;
+    window_saturates = 1'b1;
+    run_case("saturation", 1'b0);
+    write_register(REG_STATUS, 32'h0);
+    read_register(REG_STATUS, status);
+    check_equal("STATUS.SATURATION after a write of 0", status[8], 0);
+
+    $display("slsd_tb: rst_n and a second pass of the saturating window at cycle %0d", cycle);
+    rst_n = 1'b0;
+    wait_cycles(CORE_RESET_CYCLES);
+    rst_n = 1'b1;
+    wait_out_of_reset();
+    prepare_case("saturation", loaded);
+    if (!loaded) begin
+      return;
+    end
+    write_register(REG_ITERATION_LIMIT, 32'd1);
+    closed = closing_reports;
+    write_register(REG_CONTROL, 32'h1);
+    for (int beat = 0; beat < case_beats; beat++) begin
+      send_beat(stream_memory[beat], tuser_memory[beat]);
+    end
+    wait_for_closing(closed + 1);
+    read_register(REG_STATUS, status);
+    check_equal("STATUS.SATURATION after the second pass", status[8], 1);
+
+    rst_n = 1'b0;
+    wait_cycles(CORE_RESET_CYCLES);
+    rst_n = 1'b1;
+    wait_out_of_reset();
+    read_register(REG_STATUS, status);
+    check_equal("STATUS.SATURATION after rst_n", status[8], 0);
+  endtask
+
   // main sequence
 
   initial begin
@@ -2609,7 +2661,8 @@
       "backpressure": test_backpressure();
       "full_track": test_full_track();
       "overruns": test_overruns();
-      "second_peak", "edges", "saturation", "noise_only", "weak_unmask", "same_lag": run_case(test_name, 1'b0);
+      "saturation": test_saturation();
+      "second_peak", "edges", "noise_only", "weak_unmask", "same_lag": run_case(test_name, 1'b0);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/slsd_sticky_tb.sv
@@ -0,0 +1,233 @@
+// Sticky saturation bit testbench
+
+`timescale 1ns/1ps
+
+module slsd_sticky_tb;
+
+  import slsd_pkg::*;
+
+  localparam logic [15:2] STATUS_ADDRESS = 14'h0003;
+  localparam int STATUS_SATURATION_BIT = 8;
+  localparam int BUS_TIMEOUT = 50;
+  localparam int LAST_DELAY = 9;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+
+  logic        bus_request = 1'b0;
+  logic        bus_write = 1'b0;
+  logic [15:2] bus_address = '0;
+  logic [31:0] bus_write_data = '0;
+  logic [3:0]  bus_write_strobe = '0;
+  logic        bus_acknowledge;
+  logic [31:0] bus_read_data;
+  logic        bus_error;
+  logic [7:0]  cancel_saturation = '0;
+
+  int          errors = 0;
+  int          collisions = 0;
+  longint      cycle = 0;
+
+  always #0.407 clk = ~clk;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  slsd_csr dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .bus_request(bus_request),
+    .bus_write(bus_write),
+    .bus_address(bus_address),
+    .bus_write_data(bus_write_data),
+    .bus_write_strobe(bus_write_strobe),
+    .bus_acknowledge(bus_acknowledge),
+    .bus_read_data(bus_read_data),
+    .bus_error(bus_error),
+    .control_enable(),
+    .capture_step(),
+    .iteration_limit(),
+    .search_threshold(),
+    .detect_threshold(),
+    .track_age_limit(),
+    .core_busy(1'b0),
+    .core_capturing(1'b0),
+    .track_full(1'b0),
+    .window_count(16'd0),
+    .last_source_count(7'd0),
+    .window_cycles(20'd0),
+    .iteration_cycles_max(16'd0),
+    .search_issue_cycles(16'd0),
+    .beats_dropped(32'd0),
+    .capture_overruns(16'd0),
+    .cancel_saturation(cancel_saturation),
+    .mem_request_template(),
+    .mem_request_waveform(),
+    .mem_request_candidate(),
+    .mem_request_track(),
+    .mem_write(),
+    .mem_address(),
+    .mem_write_data(),
+    .mem_done_template(1'b0),
+    .mem_done_waveform(1'b0),
+    .mem_done_candidate(1'b0),
+    .mem_done_track(1'b0),
+    .mem_read_data_template(64'd0),
+    .mem_read_data_waveform(64'd0),
+    .mem_read_data_candidate(64'd0),
+    .mem_read_data_track(64'd0)
+  );
+
+  // The cycles of the clearing write and of the registered flag are taken
+  // from the register file itself, because neither shows at its ports.
+  longint write_cycle;
+  longint flag_cycle;
+
+  always @(posedge clk) begin
+    if (dut.status_write) begin
+      write_cycle = cycle;
+    end
+    if (dut.cancel_saturation_seen) begin
+      flag_cycle = cycle;
+    end
+  end
+
+  // one bus transaction, request held until the acknowledge
+  task automatic access(input logic write, input logic [31:0] data, input logic [3:0] strobe,
+                        output logic [31:0] read_data);
+    int waited;
+    @(negedge clk);
+    bus_request = 1'b1;
+    bus_write = write;
+    bus_address = STATUS_ADDRESS;
+    bus_write_data = data;
+    bus_write_strobe = strobe;
+    waited = 0;
+    while (!bus_acknowledge) begin
+      @(negedge clk);
+      waited++;
+      if (waited > BUS_TIMEOUT) begin
+        $display("ERROR cycle %0d: no acknowledge", cycle);
+        $display("STICKY FAIL");
+        $finish;
+      end
+    end
+    read_data = bus_read_data;
+    if (bus_error) begin
+      $display("ERROR cycle %0d: STATUS access answered with an error", cycle);
+      errors++;
+    end
+    bus_request = 1'b0;
+    while (bus_acknowledge) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic read_bit(output logic value);
+    logic [31:0] data;
+    access(1'b0, 32'd0, 4'd0, data);
+    value = data[STATUS_SATURATION_BIT];
+  endtask
+
+  task automatic expect_bit(input logic expected, input string what);
+    logic value;
+    read_bit(value);
+    if (value !== expected) begin
+      $display("ERROR cycle %0d: %s: STATUS bit %0d reads %b, expected %b", cycle, what,
+               STATUS_SATURATION_BIT, value, expected);
+      errors++;
+    end
+  endtask
+
+  // one cycle of saturation in one lane
+  task automatic saturate(input int lane);
+    @(negedge clk);
+    cancel_saturation[lane] = 1'b1;
+    @(negedge clk);
+    cancel_saturation = '0;
+  endtask
+
+  logic [31:0] unused;
+
+  initial begin
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    $display("sticky: reset value");
+    expect_bit(1'b0, "after reset");
+
+    $display("sticky: set by every lane, cleared by a write with no strobes");
+    for (int lane = 0; lane < 8; lane++) begin
+      saturate(lane);
+      repeat (2) @(negedge clk);
+      expect_bit(1'b1, $sformatf("after a saturation in lane %0d", lane));
+      expect_bit(1'b1, $sformatf("second read after lane %0d", lane));
+      access(1'b1, 32'd0, 4'd0, unused);
+      expect_bit(1'b0, $sformatf("after the write that follows lane %0d", lane));
+    end
+
+    // Each delay places one saturation cycle after the bus request of a
+    // clearing write. The bit must stay set when the registered flag comes in
+    // the cycle of the write or later.
+    $display("sticky: saturation 0 to %0d cycles after a clearing write's request", LAST_DELAY);
+    for (int delay = 0; delay <= LAST_DELAY; delay++) begin
+      logic expected;
+      logic value;
+      access(1'b1, 32'hFFFF_FFFF, 4'hF, unused);
+      expect_bit(1'b0, "before the delay case");
+      write_cycle = -1;
+      flag_cycle = -1;
+      fork
+        access(1'b1, 32'd0, 4'hF, unused);
+        begin
+          repeat (delay) @(negedge clk);
+          cancel_saturation[delay & 7] = 1'b1;
+          @(negedge clk);
+          cancel_saturation = '0;
+        end
+      join
+      repeat (4) @(negedge clk);
+      if (write_cycle < 0 || flag_cycle < 0) begin
+        $display("ERROR delay %0d: the write or the flag was not seen", delay);
+        errors++;
+      end
+      if (flag_cycle == write_cycle) begin
+        collisions++;
+      end
+      expected = flag_cycle >= write_cycle;
+      read_bit(value);
+      $display("sticky: delay %0d, flag %0d cycles after the write, bit %b", delay,
+               flag_cycle - write_cycle, value);
+      if (value !== expected) begin
+        $display("ERROR delay %0d: STATUS bit %0d reads %b, expected %b", delay, STATUS_SATURATION_BIT,
+                 value, expected);
+        errors++;
+      end
+    end
+    if (collisions == 0) begin
+      $display("ERROR no delay put the flag in the cycle of the write");
+      errors++;
+    end
+
+    $display("sticky: cleared by the core reset");
+    saturate(3);
+    repeat (2) @(negedge clk);
+    expect_bit(1'b1, "before the reset");
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    expect_bit(1'b0, "after the reset");
+
+    $display("sticky: %0d errors, %0d delays with the flag in the cycle of the write", errors, collisions);
+    if (errors == 0) begin
+      $display("STICKY PASS");
+    end else begin
+      $display("STICKY FAIL");
+    end
+    $finish;
+  end
+
+endmodule
