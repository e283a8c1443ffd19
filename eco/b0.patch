--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/reset_sync.sv",
     "rtl/clock_gate.sv",
     "rtl/tie_high.sv",
+    "rtl/tie_low.sv",
     "rtl/sram_capture.sv",
     "rtl/sram_code.sv",
     "rtl/sram_bank.sv",
@@ -73,18 +74,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=registers",
-      "+test=forward",
-      "+test=backpressure",
-      "+test=seams",
-      "+test=sidepeak",
-      "+test=ties",
-      "+test=noise",
-      "+test=trigger_busy +case=secondary",
-      "+test=core_reset_handshake",
-      "+test=reset_results +case=halves",
-      "+test=code_write_busy +case=lanes"
+      "+test=workload +revision=b0",
+      "+test=registers +revision=b0",
+      "+test=forward +revision=b0",
+      "+test=backpressure +revision=b0",
+      "+test=seams +revision=b0",
+      "+test=sidepeak +revision=b0",
+      "+test=ties +revision=b0",
+      "+test=noise +revision=b0",
+      "+test=trigger_busy +case=secondary +revision=b0",
+      "+test=core_reset_handshake +revision=b0",
+      "+test=reset_results +case=halves +revision=b0",
+      "+test=code_write_busy +case=lanes +revision=b0"
     ],
     "timescale": "1ns/1ps"
   },
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -37,10 +37,17 @@
   localparam logic [31:0] IDENTIFIER = 32'h4E41_4351;
 
   logic        write_access;
+  logic        overrun;
+  logic        overrun_set;
+  logic        overrun_clear;
   logic [31:0] read_value;
 
   assign write_access = access_valid & access_write;
 
+  // Flag a trigger that meets a busy engine
+  assign overrun_set = write_access & (access_address == ADDRESS_CONTROL) & access_write_data[0] & (capture_busy | search_busy);
+  assign overrun_clear = write_access & (access_address == ADDRESS_STATUS) & access_write_data[3];
+
   // Load a code chunk unless a search reads the store
   assign code_write = write_access & (access_address == ADDRESS_CODE_DATA) & ~search_busy;
   assign code_data = access_write_data;
@@ -75,11 +82,21 @@
     end
   end
 
+  // Hold the overrun flag until written off
+  always_ff @(posedge clk) begin
+    if (rst)
+      overrun <= 1'b0;
+    else if (overrun_set)
+      overrun <= 1'b1;
+    else if (overrun_clear)
+      overrun <= 1'b0;
+  end
+
   // Select the read value
   always_comb begin
     case (access_address)
       ADDRESS_ID:         read_value = IDENTIFIER;
-      ADDRESS_STATUS:     read_value = {29'd0, search_busy, capture_busy, table_ready};
+      ADDRESS_STATUS:     read_value = {28'd0, overrun, search_busy, capture_busy, table_ready};
       ADDRESS_SAT_ENABLE: read_value = {16'd0, sat_enable};
       ADDRESS_BIN_RANGE:  read_value = {16'd0, bin_count, bin_first};
       ADDRESS_THRESHOLD:  read_value = {28'd0, threshold};
--- a/rtl/nannygai_acq.sv
+++ b/rtl/nannygai_acq.sv
@@ -519,8 +519,9 @@
   end
 
   // Detector group
-  tie_high u_tie_bit (
-    .high (tie_bit)
+  // With the tie bit at 0 a new candidate of equal key passes a listed entry only with a lower code phase.
+  tie_low u_tie_bit (
+    .low (tie_bit)
   );
 
   detector u_detector (
--- /dev/null
+++ b/rtl/tie_low.sv
@@ -0,0 +1,9 @@
+// Tie-low cell
+
+module tie_low (
+  output logic low
+);
+
+  assign low = 1'b0;
+
+endmodule
--- a/tb/nannygai_acq_tb.sv
+++ b/tb/nannygai_acq_tb.sv
@@ -449,6 +449,18 @@
       fail(check, $sformatf("STATUS read %08h, expected CAPTURE_BUSY %0b and SEARCH_BUSY %0b", value, expected[0], expected[1]));
   endtask
 
+  // Check the OVERRUN flag of revision B0
+  task automatic check_overrun(input bit expected, input string moment);
+    logic [31:0] value;
+    if (revision != "b0")
+      return;
+    reg_read(ADDR_STATUS, value);
+    if (value[31:3] !== {28'h0, expected})
+      fail("OVERRUN", $sformatf("STATUS read %08h %s, expected OVERRUN %0b", value, moment, expected));
+    else
+      $display("OVERRUN %0b %s", expected, moment);
+  endtask
+
   // Register fields
   function automatic logic [31:0] field_mask(input logic [7:0] address);
     case (address)
@@ -622,6 +634,12 @@
     end
   endtask
 
+  // Expected words of the revision under test
+  // The tie bit changes the list order, so B0 compares against its own file.
+  function automatic string expected_name();
+    return (revision == "b0") ? "expected_b0.hex" : "expected.hex";
+  endfunction
+
   task automatic load_case(input string name, input string expected_file);
     string directory;
     directory = {"tests/cases/", name, "/"};
@@ -878,7 +896,7 @@
   // Sustained workload and throughput figure
   task automatic test_workload();
     power_on_reset();
-    load_case("workload", "expected.hex");
+    load_case("workload", expected_name());
     search_case(2, 2, 1'b1);
     report_bin_cycles();
   endtask
@@ -1191,7 +1209,7 @@
     int          second;
 
     power_on_reset();
-    load_case("multi", "expected.hex");
+    load_case("multi", expected_name());
     wait_table_ready();
     write_codes();
     configure_case();
@@ -1254,26 +1272,32 @@
 
   // One case from reset to results
   task automatic test_case(input string name, input int gap_low, input int gap_high);
-    string expected_file;
-    expected_file = "expected.hex";
-    if (name == "ties" && revision == "b0")
-      expected_file = "expected_b0.hex";
     power_on_reset();
-    load_case(name, expected_file);
+    load_case(name, expected_name());
     search_case(gap_low, gap_high, 1'b1);
   endtask
 
   // Triggers during a capture and during a search
+  // In revision B0 each trigger that meets a busy engine also sets OVERRUN,
+  // which only a STATUS write with bit 3 or a core reset clears. A set and a
+  // clear cannot meet in one access from the port, because each access
+  // writes one address.
   task automatic test_trigger_busy(input string name);
     logic [31:0] status;
 
     power_on_reset();
-    load_case(name, "expected.hex");
+    load_case(name, expected_name());
     wait_table_ready();
+    check_overrun(1'b0, "after the reset");
     write_codes();
     configure_case();
     expect_results();
     start_capture(2, 3);
+    check_overrun(1'b0, "after a trigger while idle");
+    if (revision == "b0") begin
+      reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFE);
+      check_overrun(1'b0, "after a CONTROL write without TRIGGER while CAPTURE_BUSY");
+    end
 
     // Trigger during the capture
     while (stream_index < 600)
@@ -1281,6 +1305,15 @@
     reg_write_value(ADDR_CONTROL, 32'h1);
     check_register(ADDR_TAG_LOW, previous_tag[31:0], "TAG_LOW during a capture");
     $display("trigger during the capture at word %0d", stream_index);
+    check_overrun(1'b1, "after a trigger while CAPTURE_BUSY");
+
+    // Write STATUS without and with bit 3
+    if (revision == "b0") begin
+      reg_write_value(ADDR_STATUS, 32'hFFFF_FFF7);
+      check_overrun(1'b1, "after a STATUS write without bit 3");
+      reg_write_value(ADDR_STATUS, 32'h0000_0008);
+      check_overrun(1'b0, "after a STATUS write with bit 3");
+    end
     finish_capture();
 
     // Trigger during the search, with strobes running
@@ -1297,6 +1330,11 @@
         fail("trigger during a search", $sformatf("STATUS %08h after the trigger, expected SEARCH_BUSY alone", status));
       check_register(ADDR_TAG_LOW, expected_tag[31:0], "TAG_LOW after a trigger during the search");
       check_register(ADDR_TAG_HIGH, {16'h0, expected_tag[47:32]}, "TAG_HIGH after a trigger during the search");
+      check_overrun(1'b1, "after a trigger while SEARCH_BUSY");
+      if (revision == "b0") begin
+        reg_write_value(ADDR_STATUS, 32'h0000_0008);
+        check_overrun(1'b0, "after a STATUS write with bit 3 during the search");
+      end
     end
     $display("triggers during the search done at %0.3f ns", $realtime);
 
@@ -1306,6 +1344,33 @@
     // Trigger once idle again
     reg_write_value(ADDR_SAT_ENABLE, 32'h0);
     empty_search();
+    check_overrun(1'b0, "after the capture of an idle trigger");
+    if (revision == "b0")
+      overrun_core_reset();
+  endtask
+
+  // Set OVERRUN on an armed capture, then reset the core alone
+  // No strobes run, so the first trigger leaves CAPTURE_BUSY high.
+  task automatic overrun_core_reset();
+    set_deadline("OVERRUN and a core reset", 20000);
+    reg_write_value(ADDR_CONTROL, 32'h1);
+    check_busy_overrun(2'b01, 1'b0, "after a trigger while idle");
+    reg_write_value(ADDR_CONTROL, 32'h1);
+    check_busy_overrun(2'b01, 1'b1, "after a trigger while the capture is armed");
+    core_reset_pulse(5);
+    wait_core_out_of_reset();
+    check_busy_overrun(2'b00, 1'b0, "after a core reset");
+  endtask
+
+  // Check the busy bits and OVERRUN together
+  task automatic check_busy_overrun(input logic [1:0] busy, input bit expected, input string moment);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (value[31:1] !== {28'h0, expected, busy})
+      fail("OVERRUN", $sformatf("STATUS read %08h %s, expected OVERRUN %0b, CAPTURE_BUSY %0b and SEARCH_BUSY %0b",
+                                value, moment, expected, busy[0], busy[1]));
+    else
+      $display("OVERRUN %0b %s", expected, moment);
   endtask
 
   // Core reset at offsets across register handshakes
@@ -1427,7 +1492,7 @@
     int          pending_at;
 
     power_on_reset();
-    load_case(name, "expected.hex");
+    load_case(name, expected_name());
 
     // Trigger before the table is ready
     write_codes();
@@ -1694,7 +1759,7 @@
     longint      plus_end_edge;
 
     power_on_reset();
-    load_case(name, "expected.hex");
+    load_case(name, expected_name());
     wait_table_ready();
     write_codes();
     configure_case();
