--- a/tb/slsd_tb.sv
+++ b/tb/slsd_tb.sv
@@ -1529,11 +1529,11 @@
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
@@ -1562,14 +1562,14 @@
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
@@ -1577,12 +1577,15 @@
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
@@ -2044,6 +2047,8 @@
     write_register(REG_TRACK_AGE_LIMIT, case_track_age_limit);
   endtask
 
+  bit window_saturates = 1'b0;
+
   // one case from set-up to read-back
   task automatic run_case(input string name, input bit print_figures);
     bit loaded;
@@ -2052,6 +2057,8 @@
     if (!loaded) begin
       return;
     end
+    read_register(REG_STATUS, status);
+    check_equal("STATUS.SATURATION before the window", status[8], 0);
     write_register(REG_CONTROL, 32'h1);
     $display("slsd_tb: streaming %0d beats from cycle %0d", case_beats, cycle);
     stream_case();
@@ -2061,7 +2068,13 @@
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
 
@@ -2214,6 +2227,45 @@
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
@@ -2235,7 +2287,8 @@
       "backpressure": test_backpressure();
       "full_track": test_full_track();
       "overruns": test_overruns();
-      "second_peak", "edges", "saturation", "noise_only", "weak_unmask", "same_lag": run_case(test_name, 1'b0);
+      "saturation": test_saturation();
+      "second_peak", "edges", "noise_only", "weak_unmask", "same_lag": run_case(test_name, 1'b0);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
