--- a/rtl/drv_lane.sv
+++ b/rtl/drv_lane.sv
@@ -69,6 +69,10 @@
     end
   end
 
+  // Symmetric clip. The vote's register still holds -128, and -128 leaves
+  // the lane as -127, so the change sits between that register and the FIFO.
+  logic [15:0] voted_pixel;
+
   drv_median_vote u_median_vote (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -77,7 +81,10 @@
     .references (resampled),
     .weak_flags (weak_delay[RESAMPLER_LATENCY-1]),
     .out_valid  (rs_out_valid),
-    .out_pixel  (rs_out_pixel)
+    .out_pixel  (voted_pixel)
   );
 
+  assign rs_out_pixel[15:8] = (voted_pixel[15:8] == 8'h80) ? 8'h81 : voted_pixel[15:8];
+  assign rs_out_pixel[7:0] = voted_pixel[7:0];
+
 endmodule
