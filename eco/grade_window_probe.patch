diff -ruN a/tb/drv_tb.sv b/tb/drv_tb.sv
--- a/tb/drv_tb.sv
+++ b/tb/drv_tb.sv
@@ -801,6 +801,16 @@
     wait_outputs("gaps");
   endtask
 
+  // Cycles in which stripe 1's resampler waits for its test window while
+  // every reference window is ready show that the read conflict is met.
+  int window_waits = 0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && dut.u_stripe1.u_xbar.rs_active && dut.u_stripe1.u_xbar.rs_allow
+        && dut.u_stripe1.u_xbar.rs_ref_ready == '1 && dut.u_stripe1.u_xbar.u_rs_test_window.count == 0)
+      window_waits++;
+  end
+
   // Row 1's resampler starts on a read conflict of the test die. The stall
   // holds row 0's resampling until row 2 is loading and correlating, and the
   // pause shifts the writer so that, in stripe 1, the correlation read of the
@@ -819,6 +829,9 @@
     wait_det(4 * LINE_BEATS);
     stall_left = WINDOW_STALL;
     wait_outputs("window");
+    if (window_waits == 0)
+      report_error("stripe 1's resampler never waited for its test window with the references ready");
+    $display("FIGURE window_waits %0d", window_waits);
   endtask
 
   // resets
