rtl/drv_pkg.sv
rtl/drv_sync.sv
rtl/drv_reset_sync.sv
rtl/drv_ring_segment.sv
rtl/drv_ring_top.sv
rtl/drv_ring_stripe.sv
tests/unit/top/tb_ring.sv
