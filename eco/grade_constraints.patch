diff -ruN a/flow/drv_stripe.func.sdc b/flow/drv_stripe.func.sdc
--- a/flow/drv_stripe.func.sdc
+++ b/flow/drv_stripe.func.sdc
@@ -13,7 +13,7 @@
   set clk_period 10000.0
   set ring_period 10000.0
 } else {
-  set clk_period 740.7
+  set clk_period 666.6
   set ring_period 5000.0
 }
 create_clock -name clk -period $clk_period [get_ports clk]
@@ -29,7 +29,7 @@
 
 # Crossings and asynchronous inputs are bounded to one functional clk period, the
 # shorter of the two, without clock latency.
-set crossing_bound 740.7
+set crossing_bound 666.6
 
 # clk and ring_clk have no phase relation. Their crossings stay timed (-allow_paths)
 # so that the bounds below apply.
diff -ruN a/flow/drv_top.func.sdc b/flow/drv_top.func.sdc
--- a/flow/drv_top.func.sdc
+++ b/flow/drv_top.func.sdc
@@ -13,7 +13,7 @@
   set clk_period 10000.0
   set ring_period 10000.0
 } else {
-  set clk_period 740.7
+  set clk_period 666.6
   set ring_period 5000.0
 }
 create_clock -name clk -period $clk_period [get_ports clk]
@@ -29,7 +29,7 @@
 
 # Crossings and asynchronous inputs are bounded to one functional clk period, the
 # shorter of the two, without clock latency.
-set crossing_bound 740.7
+set crossing_bound 666.6
 
 # clk and ring_clk have no phase relation. Their crossings stay timed (-allow_paths)
 # so that the bounds below apply.
