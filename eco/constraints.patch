diff -ruN a/flow/drv_stripe.func.sdc b/flow/drv_stripe.func.sdc
--- a/flow/drv_stripe.func.sdc
+++ b/flow/drv_stripe.func.sdc
@@ -110,8 +110,7 @@
 set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
 
 # Ring segment handshake. The request toggle lands on a clk-domain synchronizer and
-# the acknowledge toggle on a ring-domain one. The segment's held configuration is
-# the reserved floor field, which nothing reads, so no register of it is left.
+# the acknowledge toggle on a ring-domain one.
 set request_stage [get_pins *u_request_sync.first_stage*/D]
 set acknowledge_stage [get_pins *u_acknowledge_sync.first_stage*/D]
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_stage
@@ -119,8 +118,12 @@
 # The held status stays still until the next transfer, and the ring side loads it
 # only after the synchronized acknowledge.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_segment.status_held*] -to [get_clocks ring_clk]
+# The held floor stays still while a transfer is pending, and the clk side takes
+# it only after the synchronized request.
+set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_segment.config_held*] -to [get_clocks clk]
 # Hold is not checked across the handshake: each receiving register is a first
 # synchronizer stage or waits for one.
 set_false_path -hold -from [get_clocks ring_clk] -to $request_stage
 set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage
 set_false_path -hold -from [get_cells *u_segment.status_held*] -to [get_clocks ring_clk]
+set_false_path -hold -from [get_cells *u_segment.config_held*] -to [get_clocks clk]
