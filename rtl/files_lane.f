rtl/dfe_pkg.sv
rtl/dfe_tables_pkg.sv
rtl/dfe_sync.sv
rtl/dfe_reset_sync.sv
rtl/dfe_clock_gate.sv
rtl/dfe_clock_mux.sv
rtl/dfe_capture.sv
rtl/dfe_async_fifo.sv
rtl/dfe_halfband_fixed.sv
rtl/dfe_carry_save_sum.sv
rtl/dfe_mask_coef.sv
rtl/dfe_mask_fir.sv
rtl/dfe_hb_engine.sv
rtl/dfe_lane_control.sv
rtl/dfe_lane.sv
