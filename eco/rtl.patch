diff -ruN a/rtl/drv_lane.sv b/rtl/drv_lane.sv
--- a/rtl/drv_lane.sv
+++ b/rtl/drv_lane.sv
@@ -1,7 +1,7 @@
 // One pixel lane of the partition. It holds the correlation sums for the peak
 // fit and the resample-and-vote path for the output, both without stalls. The
-// test pixel is delayed alongside the resampler so that it meets the resampled
-// references at the vote.
+// test pixel and its row's weak flags are delayed alongside the resampler so
+// that they meet the resampled references at the vote.
 module drv_lane
   import drv_pkg::*;
 (
@@ -17,6 +17,7 @@
   input  logic [7:0]               rs_test,
   input  logic [95:0]              rs_neighbours,
   input  logic [35:0]              rs_fractions,
+  input  logic [2:0]               rs_weak,
   output logic                     rs_out_valid,
   output logic [15:0]              rs_out_pixel
 );
@@ -57,12 +58,24 @@
     end
   end
 
+  // Weak flags travel with each pixel: the previous row's last pixels are
+  // still in the resampler when the next row's flags reach the lane.
+  logic [2:0] weak_delay [RESAMPLER_LATENCY];
+
+  always_ff @(posedge clk) begin
+    weak_delay[0] <= rs_weak;
+    for (int stage = 1; stage < RESAMPLER_LATENCY; stage++) begin
+      weak_delay[stage] <= weak_delay[stage-1];
+    end
+  end
+
   drv_median_vote u_median_vote (
     .clk        (clk),
     .rst_n      (rst_n),
     .valid      (resampled_valid),
     .test       (test_delay[RESAMPLER_LATENCY-1]),
     .references (resampled),
+    .weak_flags (weak_delay[RESAMPLER_LATENCY-1]),
     .out_valid  (rs_out_valid),
     .out_pixel  (rs_out_pixel)
   );
diff -ruN a/rtl/drv_median_vote.sv b/rtl/drv_median_vote.sv
--- a/rtl/drv_median_vote.sv
+++ b/rtl/drv_median_vote.sv
@@ -1,30 +1,58 @@
 // Vote of one lane. It takes the median of the three resampled references and
-// clips the test difference to a signed byte. The median is registered first, then
-// the difference, so the output is {d, m} two edges after the input.
+// clips the test difference to a signed byte. A reference flagged weak for the
+// pixel's row is left out: one weak gives the mean of the other two, two weak
+// give the remaining one, and none or all three give the median. The voted
+// reference is registered first, then the difference, so the output is {d, m}
+// two edges after the input.
 module drv_median_vote (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        valid,
   input  logic [7:0]  test,
   input  logic [23:0] references,
+  input  logic [2:0]  weak_flags,
   output logic        out_valid,
   output logic [15:0] out_pixel
 );
 
-  // median of three
-  logic [7:0] lower;
-  logic [7:0] upper;
-  logic [7:0] median;
+  // Every order is compared at once and the vote is a single AND-OR level
+  // after the compares, to keep the resampler to median_reference path short
+  // with the weak flags added to it.
+  logic [7:0] value [3];
+  logic       below_01;
+  logic       below_02;
+  logic       below_12;
+  logic [2:0] median_pick;
 
   always_comb begin
-    lower = (references[15:8] < references[7:0]) ? references[15:8] : references[7:0];
-    upper = (references[15:8] < references[7:0]) ? references[7:0] : references[15:8];
-    if (references[23:16] < lower) begin
-      median = lower;
-    end else if (references[23:16] > upper) begin
-      median = upper;
-    end else begin
-      median = references[23:16];
+    value[0] = references[7:0];
+    value[1] = references[15:8];
+    value[2] = references[23:16];
+    below_01 = value[0] < value[1];
+    below_02 = value[0] < value[2];
+    below_12 = value[1] < value[2];
+    median_pick[0] = below_01 ^ below_02;
+    median_pick[1] = !(below_01 ^ below_02) && !(below_01 ^ below_12);
+    median_pick[2] = !(below_01 ^ below_02) && (below_01 ^ below_12);
+  end
+
+  // weak references left out
+  logic [8:0] pair_sum [3];
+  logic       use_median;
+  logic [2:0] take_value;
+  logic [2:0] take_mean;
+  logic [7:0] voted;
+
+  always_comb begin
+    pair_sum[0] = {1'b0, value[1]} + {1'b0, value[2]};
+    pair_sum[1] = {1'b0, value[0]} + {1'b0, value[2]};
+    pair_sum[2] = {1'b0, value[0]} + {1'b0, value[1]};
+    use_median = weak_flags == 3'b000 || weak_flags == 3'b111;
+    voted = '0;
+    for (int k = 0; k < 3; k++) begin
+      take_value[k] = (use_median && median_pick[k]) || weak_flags == ~(3'b001 << k);
+      take_mean[k] = weak_flags == 3'b001 << k;
+      voted = voted | ({8{take_value[k]}} & value[k]) | ({8{take_mean[k]}} & pair_sum[k][8:1]);
     end
   end
 
@@ -34,7 +62,7 @@
 
   always_ff @(posedge clk) begin
     median_test <= test;
-    median_reference <= median;
+    median_reference <= voted;
   end
 
   // clipped difference
diff -ruN a/rtl/drv_patch_ctrl.sv b/rtl/drv_patch_ctrl.sv
--- a/rtl/drv_patch_ctrl.sv
+++ b/rtl/drv_patch_ctrl.sv
@@ -38,12 +38,14 @@
   input  logic                        corr_row_end,
   output logic                        fit_start,
   input  logic                        fit_done,
+  input  logic [2:0]                  fit_weak,
 
   // resampling
   output logic                        rs_start,
   output logic [SHIFT_BITS-1:0]       rs_shift,
   output logic                        rs_first_row,
   output logic                        rs_last_row,
+  output logic [2:0]                  rs_weak,
   output logic                        rs_half,
   output logic [1:0]                  rs_next_lines,
   output logic                        rs_allow,
@@ -201,10 +203,12 @@
   logic                  fitted;
   logic                  fitted_first;
   logic                  fitted_last;
+  logic [2:0]            fitted_weak;
   logic                  pending;
   logic [SHIFT_BITS-1:0] pending_shift;
   logic                  pending_first;
   logic                  pending_last;
+  logic [2:0]            pending_weak;
   logic                  rs_busy;
   logic                  take_pending;
   logic                  take_shift;
@@ -244,20 +248,24 @@
     if (fit_done) begin
       fitted_first <= centre_queue[0][18];
       fitted_last <= centre_queue[0][19];
+      fitted_weak <= fit_weak;
     end
     if (shift_valid && !take_shift) begin
       pending_shift <= shift_data;
       pending_first <= fitted_first;
       pending_last <= fitted_last;
+      pending_weak <= fitted_weak;
     end
     if (take_pending) begin
       rs_shift <= pending_shift;
       rs_first_row <= pending_first;
       rs_last_row <= pending_last;
+      rs_weak <= pending_weak;
     end else if (take_shift) begin
       rs_shift <= shift_data;
       rs_first_row <= fitted_first;
       rs_last_row <= fitted_last;
+      rs_weak <= fitted_weak;
     end
   end
 
diff -ruN a/rtl/drv_stripe.sv b/rtl/drv_stripe.sv
--- a/rtl/drv_stripe.sv
+++ b/rtl/drv_stripe.sv
@@ -206,6 +206,8 @@
   logic [SHIFT_BITS-1:0]   rs_shift;
   logic                    rs_first_row;
   logic                    rs_last_row;
+  logic [2:0]              rs_weak;
+  logic [2:0]              fit_weak;
   logic                    rs_half;
   logic [1:0]              rs_next_lines;
   logic                    rs_allow;
@@ -237,10 +239,12 @@
     .corr_row_end         (corr_row_end),
     .fit_start            (fit_start),
     .fit_done             (fit_done),
+    .fit_weak             (fit_weak),
     .rs_start             (rs_start),
     .rs_shift             (rs_shift),
     .rs_first_row         (rs_first_row),
     .rs_last_row          (rs_last_row),
+    .rs_weak              (rs_weak),
     .rs_half              (rs_half),
     .rs_next_lines        (rs_next_lines),
     .rs_allow             (rs_allow),
@@ -324,6 +328,7 @@
       .rs_test       (rs_test[lane]),
       .rs_neighbours (rs_neighbours[lane]),
       .rs_fractions  (rs_fractions),
+      .rs_weak       (rs_weak),
       .rs_out_valid  (result_valid[lane]),
       .rs_out_pixel  (result_pixel[lane])
     );
@@ -346,6 +351,15 @@
     .heights   (heights)
   );
 
+  // weak flags of the row in the fit's last cycle, against the floor
+  logic [23:0] floor_level;
+
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      fit_weak[k] = heights[HEIGHT_BITS*k +: HEIGHT_BITS] < floor_level;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // result FIFO
 
@@ -402,7 +416,7 @@
     .ring_shift     (ring_shift),
     .ring_update    (ring_update),
     .ring_sdo       (ring_sdo),
-    .floor_level    (),
+    .floor_level    (floor_level),
     .heights        (heights)
   );
 
@@ -441,4 +455,9 @@
   a_shift_round_trip: assert property (@(posedge clk) disable iff (rst_n_clk !== 1'b1 || !reset_seen)
     round_trip_open |-> round_trip_cycles <= 6'(ROUND_TRIP_LIMIT));
 
+  // The lanes take the row's weak flags without a register of their own, so
+  // the flags must never change while a pixel of the previous row enters them.
+  a_weak_flags_between_rows: assert property (@(posedge clk) disable iff (rst_n_clk !== 1'b1 || !reset_seen)
+    rs_start |-> rs_valid == '0);
+
 endmodule
