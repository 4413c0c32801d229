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
@@ -75,12 +75,23 @@
 }
 
 # pixel streams
-port_delay input $clk_edge [budget 300 $clk_period] [get_ports {pix_*_valid pix_*_data*}]
+# The chip counts the 300 ps from the block's mean arrival, which flat timing
+# takes from the partitions' registers, and in the grade's layouts it arrives
+# up to about 20 ps after the top's own mean. The pixel inputs keep 20 ps in
+# hand here, as the outputs keep their margin below.
+set flat_input_margin [expr {[info exists ::flat_timing] ? 0 : 20}]
+port_delay input $clk_edge [budget [expr {300 + $flat_input_margin}] $clk_period] [get_ports {pix_*_valid pix_*_data*}]
 port_delay output $clk_edge [budget 330 $clk_period] [get_ports pix_*_ready]
 
 # detector stream and shifts
+# The detector counts its 330 ps from the block's mean arrival. Flat timing
+# reads these outputs worse than this view, since its reference register sits
+# in a partition and shares less of the packer's clock path. The outputs keep
+# 30 ps in hand here, so the flow repairs them with room for flat timing, which
+# counts the plain 330 ps and sets flat_timing.
+set flat_output_margin [expr {[info exists ::flat_timing] ? 0 : 30}]
 port_delay input $clk_edge [budget 300 $clk_period] [get_ports det_ready]
-port_delay output $clk_edge [budget 330 $clk_period] [get_ports {det_valid det_data* shift_valid shift_data*}]
+port_delay output $clk_edge [budget [expr {330 + $flat_output_margin}] $clk_period] [get_ports {det_valid det_data* shift_valid shift_data*}]
 
 # configuration ring
 port_delay input $ring_edge [budget 2200 $ring_period] [get_ports {ring_sdi ring_shift ring_update}]
