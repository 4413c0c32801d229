diff -ruN a/rtl/drv_out_pack.sv b/rtl/drv_out_pack.sv
--- a/rtl/drv_out_pack.sv
+++ b/rtl/drv_out_pack.sv
@@ -2,7 +2,9 @@
 // Every partition's pairs land in a FIFO next to the pins, whose res_ready
 // register drops while it has room for fewer than RES_CREDIT more pairs; this
 // covers the registers on both sides of the boundary. A beat is formed only
-// when all four FIFOs hold a pair and leaves through a two-entry skid buffer.
+// when all four FIFOs hold a pair and leaves through a two-entry buffer whose
+// head is picked by a register, so det_ready reaches only the buffer's flags
+// and pointer, never the enables of its 256 data bits.
 module drv_out_pack
   import drv_pkg::*;
 (
@@ -90,16 +92,75 @@
       else $error("drv_out_pack: result FIFO overflow");
   end
 
-  drv_skid_buffer #(.WIDTH(128)) u_output (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .enable    (1'b1),
-    .in_valid  (&filled),
-    .in_ready  (beat_ready),
-    .in_data   (heads),
-    .out_valid (det_valid),
-    .out_ready (det_ready),
-    .out_data  (det_data)
-  );
+  // Output buffer: two entries taken in turn, head and tail pointers. An
+  // entry's data loads whenever it is the tail and empty, whatever in_valid
+  // says, so that no pin reaches the wide enables. The head is kept in eight
+  // more registers, each selecting 16 data bits, so that the select of the
+  // det_data pins is not one net spread along the whole channel.
+  localparam int SELECT_COPIES = 8;
+  localparam int SELECT_BITS = 128 / SELECT_COPIES;
+
+  logic [1:0]         output_full;
+  logic [1:0]         output_full_next;
+  logic [127:0]       output_data [2];
+  logic               output_head;
+  logic               output_tail;
+  logic [SELECT_COPIES-1:0] output_select;
+  logic               pop;
+
+  assign pop = det_valid && det_ready;
+  assign det_valid = output_full[output_head];
+
+  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
+    assign det_data[SELECT_BITS*copy +: SELECT_BITS] = output_data[output_select[copy]][SELECT_BITS*copy +: SELECT_BITS];
+  end
+
+  always_comb begin
+    output_full_next = output_full;
+    if (pop) begin
+      output_full_next[output_head] = 1'b0;
+    end
+    if (take) begin
+      output_full_next[output_tail] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      output_full <= '0;
+      output_head <= 1'b0;
+      output_select <= '0;
+      output_tail <= 1'b0;
+      beat_ready <= 1'b0;
+    end else begin
+      output_full <= output_full_next;
+      output_head <= output_head ^ pop;
+      output_select <= output_select ^ {SELECT_COPIES{pop}};
+      output_tail <= output_tail ^ take;
+      beat_ready <= output_full_next != 2'b11;
+    end
+  end
+
+  for (genvar entry = 0; entry < 2; entry++) begin : g_output
+    always_ff @(posedge clk) begin
+      if (output_tail == 1'(entry) && !output_full[entry]) begin
+        output_data[entry] <= heads;
+      end
+    end
+  end
+
+  // The state is random until the first reset, so checks wait for one.
+  logic output_reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      output_reset_seen <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !output_reset_seen) output_select == {SELECT_COPIES{output_head}})
+    else $error("drv_out_pack: a copy of the output head differs from it");
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !output_reset_seen) !(take && output_full[output_tail]))
+    else $error("drv_out_pack: push into a full output buffer");
 
 endmodule
diff -ruN a/rtl/drv_shift_solver.sv b/rtl/drv_shift_solver.sv
--- a/rtl/drv_shift_solver.sv
+++ b/rtl/drv_shift_solver.sv
@@ -2,9 +2,10 @@
 // four partitions have sent their peaks. A row's prior is read from the
 // position table when its centres go out and waits in a four-entry queue
 // until the row is solved. The weighted sums take one reference a cycle on
-// shared multipliers, whose operands are registered first, and each of the
-// six axes then has its own restoring divider. The divider's first step only
-// decides whether the quotient saturates, and the next seven retire one
+// shared multipliers, whose operands are registered first, and are added in
+// two stages; the numerator's magnitude then gets a register of its own. Each
+// of the six axes has its own restoring divider. The divider's first step
+// only decides whether the quotient saturates, and the next seven retire one
 // quotient bit a cycle.
 module drv_shift_solver
   import drv_pkg::*;
@@ -171,8 +172,12 @@
   logic [1:0]           operands_reference;
   logic                 products_valid;
   logic [1:0]           products_reference;
+  logic                 parts_valid;
+  logic [1:0]           parts_reference;
   logic                 sums_valid;
   logic [1:0]           sums_reference;
+  logic                 magnitudes_valid;
+  logic [1:0]           magnitudes_reference;
   logic                 finish;
 
   assign weight_zero = prior_weight == '0 ? 17'd1 : {1'b0, prior_weight};
@@ -186,12 +191,16 @@
       issued <= '0;
       operands_valid <= 1'b0;
       products_valid <= 1'b0;
+      parts_valid <= 1'b0;
       sums_valid <= 1'b0;
+      magnitudes_valid <= 1'b0;
     end else begin
       issued <= {issued[0], start};
       operands_valid <= issuing;
       products_valid <= operands_valid;
-      sums_valid <= products_valid;
+      parts_valid <= products_valid;
+      sums_valid <= parts_valid;
+      magnitudes_valid <= sums_valid;
     end
   end
 
@@ -206,7 +215,13 @@
       products_reference <= operands_reference;
     end
     if (products_valid) begin
-      sums_reference <= products_reference;
+      parts_reference <= products_reference;
+    end
+    if (parts_valid) begin
+      sums_reference <= parts_reference;
+    end
+    if (sums_valid) begin
+      magnitudes_reference <= sums_reference;
     end
   end
 
@@ -225,14 +240,18 @@
     logic [MEASURE_BITS-1:0]             operand_measure [STRIPES];
     logic [7:0]                          operand_prior;
     logic [WEIGHT_BITS:0]                operand_weight_zero;
-    logic [DENOMINATOR_BITS-1:0]         weight_sum;
-    logic [DENOMINATOR_BITS-1:0]         weight_sum_held;
+    logic [DENOMINATOR_BITS-1:0]         weight_part_total [2];
+    logic [DENOMINATOR_BITS-1:0]         weight_part [2];
     logic [LOW_PRODUCT_BITS-1:0]         low_product [STRIPES + 1];
     logic signed [HIGH_PRODUCT_BITS-1:0] high_product [STRIPES + 1];
-    logic [LOW_SUM_BITS-1:0]             low_total;
-    logic signed [HIGH_SUM_BITS-1:0]     high_total;
+    logic [DENOMINATOR_BITS-1:0]         weight_sum_parts;
+    logic [LOW_SUM_BITS-1:0]             low_part_total [2];
+    logic signed [HIGH_SUM_BITS-1:0]     high_part_total [2];
+    logic [LOW_SUM_BITS-1:0]             low_part [2];
+    logic signed [HIGH_SUM_BITS-1:0]     high_part [2];
     logic [LOW_SUM_BITS-1:0]             low_sum;
     logic signed [HIGH_SUM_BITS-1:0]     high_sum;
+    logic [DENOMINATOR_BITS-1:0]         weight_sum_sums;
     logic [NUMERATOR_BITS-1:0]           low_term;
     logic [NUMERATOR_BITS-1:0]           high_term;
     logic signed [NUMERATOR_BITS-1:0]    numerator;
@@ -258,10 +277,13 @@
       end
     end
 
+    // the weights are summed in two parts as well, W0 and stripes 0 and 1,
+    // then stripes 2 and 3
     always_comb begin
-      weight_sum = DENOMINATOR_BITS'(operand_weight_zero);
+      weight_part_total[0] = DENOMINATOR_BITS'(operand_weight_zero);
+      weight_part_total[1] = '0;
       for (int s = 0; s < STRIPES; s++) begin
-        weight_sum = weight_sum + DENOMINATOR_BITS'(operand_weight[s]);
+        weight_part_total[s / 2] = weight_part_total[s / 2] + DENOMINATOR_BITS'(operand_weight[s]);
       end
     end
 
@@ -276,30 +298,42 @@
         end
         low_product[STRIPES] <= operand_weight_zero * operand_prior[LOW_BITS-1:0];
         high_product[STRIPES] <= $signed(operand_weight_zero) * $signed(operand_prior[7:LOW_BITS]);
-        weight_sum_held <= weight_sum;
+        weight_part <= weight_part_total;
       end
     end
 
-    // the low and high halves are summed apart
+    // The low and high halves are summed apart, stripes 0 to 2 and the rest
+    // in the first stage, so that each stage fits the 1.5 GHz cycle.
     always_comb begin
-      low_total = '0;
-      high_total = '0;
+      for (int part = 0; part < 2; part++) begin
+        low_part_total[part] = '0;
+        high_part_total[part] = '0;
+      end
       for (int s = 0; s <= STRIPES; s++) begin
-        low_total = low_total + LOW_SUM_BITS'(low_product[s]);
-        high_total = high_total + HIGH_SUM_BITS'(high_product[s]);
+        low_part_total[s / 3] = low_part_total[s / 3] + LOW_SUM_BITS'(low_product[s]);
+        high_part_total[s / 3] = high_part_total[s / 3] + HIGH_SUM_BITS'(high_product[s]);
       end
     end
 
     always_ff @(posedge clk) begin
       if (products_valid) begin
-        low_sum <= low_total;
-        high_sum <= high_total;
-        denominators[DENOMINATOR_BITS*axis +: DENOMINATOR_BITS] <= weight_sum_held;
+        low_part <= low_part_total;
+        high_part <= high_part_total;
+        weight_sum_parts <= weight_part[0] + weight_part[1];
       end
     end
 
-    // The halves are joined in the dividers' load cycle. The numerator and
-    // its negation, ~a + ~b + 2, are added side by side so that no negation
+    always_ff @(posedge clk) begin
+      if (parts_valid) begin
+        low_sum <= low_part[0] + low_part[1];
+        high_sum <= high_part[0] + high_part[1];
+        weight_sum_sums <= weight_sum_parts;
+      end
+    end
+
+    // The halves are joined into the numerator, whose magnitude is
+    // registered before the dividers load it. The numerator and its
+    // negation, ~a + ~b + 2, are added side by side so that no negation
     // follows the sum. Arithmetic is modulo 2^28, which is exact because the
     // numerator fits in 27 bits signed.
     always_comb begin
@@ -307,8 +341,14 @@
       high_term = NUMERATOR_BITS'(high_sum) << LOW_BITS;
       numerator = $signed(low_term + high_term);
       negated = ~low_term + ~high_term + NUMERATOR_BITS'(2);
-      magnitudes[NUMERATOR_BITS*axis +: NUMERATOR_BITS] = numerator[NUMERATOR_BITS-1] ? negated : numerator;
-      negatives[axis] = numerator[NUMERATOR_BITS-1];
+    end
+
+    always_ff @(posedge clk) begin
+      if (sums_valid) begin
+        magnitudes[NUMERATOR_BITS*axis +: NUMERATOR_BITS] <= numerator[NUMERATOR_BITS-1] ? negated : numerator;
+        negatives[axis] <= numerator[NUMERATOR_BITS-1];
+        denominators[DENOMINATOR_BITS*axis +: DENOMINATOR_BITS] <= weight_sum_sums;
+      end
     end
   end
 
@@ -347,7 +387,7 @@
 
     assign denominator = denominators[DENOMINATOR_BITS*AXIS +: DENOMINATOR_BITS];
     assign magnitude = magnitudes[NUMERATOR_BITS*AXIS +: NUMERATOR_BITS];
-    assign load = sums_valid && sums_reference == 2'(REFERENCE);
+    assign load = magnitudes_valid && magnitudes_reference == 2'(REFERENCE);
 
     // one restoring step a cycle; after an unsaturated first step the
     // remainder stays below the divisor
@@ -392,7 +432,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         divide_count[COUNT_BITS*k +: COUNT_BITS] <= '0;
-      end else if (sums_valid && sums_reference == 2'(k)) begin
+      end else if (magnitudes_valid && magnitudes_reference == 2'(k)) begin
         divide_count[COUNT_BITS*k +: COUNT_BITS] <= COUNT_BITS'(QUOTIENT_BITS);
       end else if (divide_count[COUNT_BITS*k +: COUNT_BITS] != '0) begin
         divide_count[COUNT_BITS*k +: COUNT_BITS] <= divide_count[COUNT_BITS*k +: COUNT_BITS] - 1'b1;
@@ -432,8 +472,8 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) table_read_valid |-> queue_count != 3'(QUEUE_DEPTH))
     else $error("drv_shift_solver: prior queue overflow");
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
-                   start |-> !(issued != '0 || operands_valid || products_valid || sums_valid
-                               || divide_count != '0 || finish))
+                   start |-> !(issued != '0 || operands_valid || products_valid || parts_valid || sums_valid
+                               || magnitudes_valid || divide_count != '0 || finish))
     else $error("drv_shift_solver: peaks of a row while the previous one is solved");
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(advance && peak_valid != '0))
     else $error("drv_shift_solver: peaks of the next row while this one is issued");
diff -ruN a/rtl/drv_top.sv b/rtl/drv_top.sv
--- a/rtl/drv_top.sv
+++ b/rtl/drv_top.sv
@@ -200,6 +200,8 @@
   logic [STRIPES-1:0][CENTER_DATA_BITS-1:0] solve_center_data;
   logic [STRIPES-1:0]                       solve_shift_valid;
   logic [STRIPES-1:0][SHIFT_BITS-1:0]       solve_shift_data;
+  logic                                     solved_valid;
+  logic [SHIFT_BITS-1:0]                    solved_data;
 
   drv_shift_solver u_solver (
     .clk                (clk),
@@ -221,10 +223,27 @@
     .solve_center_data  (solve_center_data),
     .solve_shift_valid  (solve_shift_valid),
     .solve_shift_data   (solve_shift_data),
-    .shift_valid        (shift_valid),
-    .shift_data         (shift_data)
+    .shift_valid        (solved_valid),
+    .shift_data         (solved_data)
   );
 
+  // Shift outputs, a cycle after the solver. Kept at the east pins, they
+  // crowded the channel mouth that the detector outputs need, so the placer
+  // leaves them beside the solver.
+  always_ff @(posedge clk) begin
+    if (!rst_n_clk) begin
+      shift_valid <= 1'b0;
+    end else begin
+      shift_valid <= solved_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (solved_valid) begin
+      shift_data <= solved_data;
+    end
+  end
+
   // output packer
   logic [STRIPES-1:0]       res_valid;
   logic [STRIPES-1:0]       res_ready;
