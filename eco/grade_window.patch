diff -ruN a/tb/drv_tb.sv b/tb/drv_tb.sv
--- a/tb/drv_tb.sv
+++ b/tb/drv_tb.sv
@@ -23,7 +23,9 @@
 
   // window test: detector stall from row 0's line 4 and input pause at row
   // 2's line 12, both in cycles
-  localparam int WINDOW_STALL = 2881;
+  // The speed grade's solver answers two cycles later, which moves the read
+  // conflict of the window test; 2880 cycles meet it again.
+  localparam int WINDOW_STALL = 2880;
   localparam int WINDOW_PAUSE = 4;
 
   // random streams: one per source, then the sink and the test sequence
