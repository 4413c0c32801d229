--- a/tests/unit/top/tb_shift_solver.sv
+++ b/tests/unit/top/tb_shift_solver.sv
@@ -264,7 +264,7 @@
       batch(i, 1, 0, 1'b0);
     end
     $display("tb_shift_solver: zero-weight rows done, latency %0d cycles from peak_valid to shift_valid", latency);
-    check(latency == 16, $sformatf("latency %0d", latency));
+    check(latency == 18, $sformatf("latency %0d", latency));
 
     // saturation and boundaries
     prior_weight = 16'd1;
@@ -305,6 +305,18 @@
     aligned_peaks(44);
     repeat (20) @(negedge clk);
 
+    // Two rows at the shortest spacing the solver's checks allow: the second
+    // row's peaks arrive as the first row finishes, a cycle before its shift.
+    prior_weight = 16'd5;
+    send_centres(60, 1'b0, 1'b0);
+    send_centres(61, 1'b0, 1'b0);
+    aligned_peaks(60);
+    repeat (15) @(negedge clk);
+    aligned_peaks(61);
+    check(shift_valid, "first row's shift a cycle after the second row's peaks");
+    repeat (20) @(negedge clk);
+    check(latency == 18, $sformatf("latency %0d of the second row", latency));
+
     // rst_n in the middle of a solve
     send_centres(7, 1'b0, 1'b0);
     aligned_peaks(7);
