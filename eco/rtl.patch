--- a/rtl/slsd_cncl_lane.sv
+++ b/rtl/slsd_cncl_lane.sv
@@ -12,10 +12,10 @@
   output logic               saturated
 );
 
-  // rounding enable, low in the base revision
+  // rounding enable
   logic round_enable;
 
-  slsd_tie_low u_round_tie (
+  slsd_tie_high u_round_tie (
     .value(round_enable)
   );
 
--- a/rtl/slsd_csr.sv
+++ b/rtl/slsd_csr.sv
@@ -119,21 +119,25 @@
   logic [63:0] memory_word;
   logic        memory_done;
 
-  logic        status_reserved;
-
-  // status bit kept for the sticky saturation flag of the next revision
-  slsd_tie_low u_status_tie (
-    .value(status_reserved)
-  );
-
-  // The OR of the lane flags has no load in this revision. It is kept so that
-  // the next revision can set its sticky status bit from this register.
+  // OR of the lane flags
   (* keep *) logic cancel_saturation_seen;
 
   always_ff @(posedge clk) begin
     cancel_saturation_seen <= rst_n & (|cancel_saturation);
   end
 
+  // sticky saturation flag
+  // Any write of STATUS clears it, whatever the data and strobes. A flag in the
+  // cycle of the write sets it again, so that no saturation is lost.
+  logic status_write;
+  logic cancel_saturation_sticky;
+
+  assign status_write = state == EXECUTE && hit_register && access_write && register_index == REG_STATUS;
+
+  always_ff @(posedge clk) begin
+    cancel_saturation_sticky <= rst_n & (cancel_saturation_seen | (cancel_saturation_sticky & ~status_write));
+  end
+
   // merge the strobed bytes
   function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                               input logic [3:0] strobe);
@@ -154,7 +158,7 @@
       REG_ID: read_value = ID_VALUE;
       REG_CAPABILITY: read_value = CAPABILITY_VALUE;
       REG_CONTROL: read_value = {31'd0, enable_q};
-      REG_STATUS: read_value = {23'd0, status_reserved, 5'd0, track_full, core_capturing, core_busy};
+      REG_STATUS: read_value = {23'd0, cancel_saturation_sticky, 5'd0, track_full, core_capturing, core_busy};
       REG_SEARCH_THRESHOLD: read_value = 32'(search_threshold_q);
       REG_DETECT_THRESHOLD: read_value = detect_threshold_q;
       REG_ITERATION_LIMIT: read_value = {27'd0, iteration_limit_q};
--- /dev/null
+++ b/rtl/slsd_tie_high.sv
@@ -0,0 +1,11 @@
+// Tie-high wrapper
+
+module slsd_tie_high (
+  output logic value
+);
+
+  TIEHIx1_ASAP7_75t_R u_cell (
+    .H(value)
+  );
+
+endmodule
