rtl/drv_pkg.sv
rtl/drv_skid_buffer.sv
rtl/drv_stream_join.sv
rtl/drv_stripe_split.sv
tests/unit/top/tb_stripe_split.sv
