rtl/drv_pkg.sv
rtl/drv_skid_buffer.sv
rtl/drv_out_pack.sv
tests/unit/top/tb_out_pack.sv
