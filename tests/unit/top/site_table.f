rtl/drv_sram_256x64.sv
tests/unit/top/fakeram_256x64.sv
rtl/drv_site_table.sv
tests/unit/top/tb_site_table.sv
