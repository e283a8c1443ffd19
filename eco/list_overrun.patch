--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -44,8 +44,10 @@
 
   assign write_access = access_valid & access_write;
 
-  // Flag a trigger that meets a busy engine
-  assign overrun_set = write_access & (access_address == ADDRESS_CONTROL) & access_write_data[0] & (capture_busy | search_busy);
+  // Flag a trigger that the capture ignores
+  // The flag takes the trigger register's output against the busy flags of the same cycle, the cycle in which
+  // the capture decides on it, so that a trigger is either accepted or flagged, never both.
+  assign overrun_set = trigger & (capture_busy | search_busy);
   assign overrun_clear = write_access & (access_address == ADDRESS_STATUS) & access_write_data[3];
 
   // Load a code chunk unless a search reads the store
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -272,8 +272,12 @@
   end
 
   // Register the peak, or the entry coming round the ring
+  // A satellite's start clears the peak register, and through the list's peak_valid input its candidate
+  // register, together with the list: the resolver may still turn the ring for up to ten cycles after the last
+  // satellite's words, or have been stopped in that turn by the group's clock gate, and no entry of that
+  // satellite may come round into the new list.
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst || det_satellite_start)
       peak_valid <= 1'b0;
     else
       peak_valid <= ring_rotate ? tail_valid : kept_valid;
@@ -306,7 +310,7 @@
     .clear           (det_satellite_start),
     .rotate          (ring_rotate),
     .tie_bit         (tie_bit),
-    .peak_valid      (peak_valid),
+    .peak_valid      (peak_valid & ~det_satellite_start),
     .peak_power      (peak_power),
     .peak_minus2     (peak_minus2),
     .peak_plus2      (peak_plus2),
