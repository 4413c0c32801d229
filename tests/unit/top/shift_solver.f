rtl/drv_pkg.sv
rtl/drv_shift_solver.sv
tests/unit/top/tb_shift_solver.sv
