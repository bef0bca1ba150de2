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
rtl/dfe_clk_div.sv
rtl/dfe_sram.sv
rtl/dfe_time.sv
rtl/dfe_time_convert.sv
rtl/dfe_lane_map.sv
rtl/dfe_ring_tags.sv
rtl/dfe_ring_writer.sv
rtl/dfe_ring_bank.sv
rtl/dfe_regs.sv
rtl/dfe_prefetch_buffer.sv
rtl/dfe_slot_finder.sv
rtl/dfe_link_start.sv
rtl/dfe_link_reader.sv
rtl/dfe_top.sv
