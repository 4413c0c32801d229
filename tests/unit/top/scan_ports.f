rtl/drv_pkg.sv
rtl/drv_clock_gate.sv
rtl/drv_apron.sv
rtl/drv_sram_256x64.sv
rtl/drv_bank_array.sv
rtl/drv_bank_writer.sv
rtl/drv_die_port.sv
rtl/drv_window.sv
rtl/drv_bank_xbar.sv
rtl/drv_correlator.sv
rtl/drv_divider.sv
rtl/drv_median_vote.sv
rtl/drv_resampler.sv
rtl/drv_lane.sv
rtl/drv_skid_buffer.sv
rtl/drv_out_pack.sv
rtl/drv_patch_ctrl.sv
rtl/drv_peak_fit.sv
rtl/drv_reset_sync.sv
rtl/drv_result_fifo.sv
rtl/drv_sync.sv
rtl/drv_ring_segment.sv
rtl/drv_ring_stripe.sv
rtl/drv_ring_top.sv
rtl/drv_shift_solver.sv
rtl/drv_site_table.sv
rtl/drv_stream_join.sv
rtl/drv_stripe.sv
rtl/drv_stripe_split.sv
rtl/drv_top.sv
tests/unit/top/fakeram_256x64.sv
tests/unit/stripe/ICGx1_ASAP7_75t_R.sv
tests/unit/top/tb_scan_ports.sv
