// Converter lane partition
//
// Beats are captured on adc_clk and cross to clk_core through the beat FIFO. Two fixed
// halfbands take the 1280 MS/s stream to 320 MS/s, the masking filter applies the
// coefficient set of the link's puncture bitmap, and the halfband engine decimates further
// for narrower channels. The lane control starts, flushes and restarts the path and
// registers every north-edge output.
module dfe_lane (
  input  logic                              adc_clk,
  input  logic                              adc_rst_n,
  input  logic                              adc_valid,
  input  logic [dfe_pkg::ADC_BEAT_BITS-1:0] adc_data,

  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              lane_enable,
  input  logic [2:0]                        lane_bandwidth,
  input  logic [15:0]                       lane_bitmap,
  input  logic                              lane_boundary,
  output logic                              out_valid,
  output logic [31:0]                       out_data,
  output logic                              out_start,
  output logic                              out_beat,
  output logic                              out_overflow,
  output logic                              out_flush,

  input  logic                              scan_clk,
  input  logic                              test_mode,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                        scan_out
);

  import dfe_pkg::*;

  // clock roots
  logic core_clk;
  logic capture_clk;

  dfe_clock_mux u_core_clock_mux (
    .clk_func(clk_core),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(core_clk)
  );

  dfe_clock_mux u_adc_clock_mux (
    .clk_func(adc_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(capture_clk)
  );

  // The core reset is registered at the edge like every other north input. Either
  // reset clears the converter side. The core side follows the converter side's
  // own reset state, so it is held until the write pointer has restarted from zero.
  // That reset arrives two core edges after the write pointer clears, one edge before
  // the cleared pointer shows through its synchronizer, so no stale beat is popped.
  logic adc_reset_n;
  logic adc_core_reset_n;
  logic write_reset_n;
  logic write_reset_q;
  logic read_reset_n;
  logic lane_reset_n;
  logic core_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= rst_core_n;
  end

  dfe_reset_sync u_adc_reset_sync (
    .clk(capture_clk),
    .reset_n_in(adc_rst_n),
    .test_mode(test_mode),
    .reset_n_out(adc_reset_n)
  );

  dfe_reset_sync u_adc_core_reset_sync (
    .clk(capture_clk),
    .reset_n_in(core_reset_q),
    .test_mode(test_mode),
    .reset_n_out(adc_core_reset_n)
  );

  assign write_reset_n = adc_reset_n && adc_core_reset_n;

  // registered so that the core synchronizer's asynchronous input never sees a glitch
  always_ff @(posedge capture_clk) begin
    write_reset_q <= write_reset_n;
  end

  dfe_reset_sync u_read_reset_sync (
    .clk(core_clk),
    .reset_n_in(write_reset_q),
    .test_mode(test_mode),
    .reset_n_out(read_reset_n)
  );

  assign lane_reset_n = core_reset_q && read_reset_n;

  // capture and FIFO
  logic                     capture_valid;
  logic [ADC_BEAT_BITS-1:0] capture_data;
  logic                     fifo_pop;
  logic                     fifo_drop;
  logic                     fifo_empty;
  logic [ADC_BEAT_BITS-1:0] fifo_data;
  logic                     fifo_new_beat;
  logic                     fifo_overflow;

  dfe_capture u_capture (
    .clk(capture_clk),
    .reset_n(write_reset_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .beat_valid(capture_valid),
    .beat_data(capture_data)
  );

  dfe_async_fifo u_fifo (
    .test_enable(scan_en),
    .write_clk(capture_clk),
    .write_reset_n(write_reset_n),
    .write_valid(capture_valid),
    .write_data(capture_data),
    .read_clk(core_clk),
    .read_reset_n(lane_reset_n),
    .read_pop(fifo_pop),
    .read_drop(fifo_drop),
    .read_empty(fifo_empty),
    .read_data(fifo_data),
    .read_new_beat(fifo_new_beat),
    .read_overflow(fifo_overflow)
  );

  // lane configuration, registered at the edge
  logic        enable_q;
  logic [2:0]  bandwidth_q;
  logic [15:0] bitmap_q;
  logic        boundary_q;

  always_ff @(posedge core_clk) begin
    if (!lane_reset_n) begin
      enable_q <= 1'b0;
      boundary_q <= 1'b0;
    end else begin
      enable_q <= lane_enable;
      boundary_q <= lane_boundary;
    end
  end

  always_ff @(posedge core_clk) begin
    bandwidth_q <= lane_bandwidth;
    bitmap_q <= lane_bitmap;
  end

  // control
  logic                    build_start;
  logic                    build_done;
  logic                    datapath_clear;
  logic [2:0]              run_bandwidth;
  logic                    sample_valid;
  logic [2*OUT_BITS-1:0]   sample_data;

  dfe_lane_control u_control (
    .clk(core_clk),
    .reset_n(lane_reset_n),
    .lane_enable(enable_q),
    .lane_bandwidth(bandwidth_q),
    .fifo_empty(fifo_empty),
    .fifo_new_beat(fifo_new_beat),
    .fifo_overflow(fifo_overflow),
    .fifo_pop(fifo_pop),
    .fifo_drop(fifo_drop),
    .build_start(build_start),
    .build_done(build_done),
    .datapath_clear(datapath_clear),
    .run_bandwidth(run_bandwidth),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_start(out_start),
    .out_beat(out_beat),
    .out_overflow(out_overflow),
    .out_flush(out_flush)
  );

  // popped beat
  logic                       beat_valid_q;
  logic signed [ADC_BITS-1:0] beat_sample_q [ADC_SAMPLES][2];

  always_ff @(posedge core_clk) begin
    if (datapath_clear) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= fifo_pop;
    end
  end

  logic beat_clk;

  dfe_clock_gate u_beat_gate (
    .clk_in(core_clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .clk_out(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int k = 0; k < ADC_SAMPLES; k++) begin
      beat_sample_q[k][0] <= fifo_data[24*k +: ADC_BITS];
      beat_sample_q[k][1] <= fifo_data[24*k+ADC_BITS +: ADC_BITS];
    end
  end

  // fixed halfbands
  logic                          hb1_valid;
  logic signed [FILTER_BITS-1:0] hb1_sample [2][2];
  logic                          hb2_valid;
  logic signed [FILTER_BITS-1:0] hb2_sample [1][2];

  dfe_halfband_fixed #(
    .SELECT(1),
    .INPUTS(ADC_SAMPLES),
    .IN_BITS(ADC_BITS),
    .OUT_BITS(FILTER_BITS),
    .SHIFT(HB1_SHIFT)
  ) u_hb1 (
    .clk(core_clk),
    .test_enable(scan_en),
    .clear(datapath_clear),
    .in_valid(beat_valid_q),
    .in_sample(beat_sample_q),
    .out_valid(hb1_valid),
    .out_sample(hb1_sample)
  );

  dfe_halfband_fixed #(
    .SELECT(2),
    .INPUTS(2),
    .IN_BITS(FILTER_BITS),
    .OUT_BITS(FILTER_BITS),
    .SHIFT(HB2_SHIFT)
  ) u_hb2 (
    .clk(core_clk),
    .test_enable(scan_en),
    .clear(datapath_clear),
    .in_valid(hb1_valid),
    .in_sample(hb1_sample),
    .out_valid(hb2_valid),
    .out_sample(hb2_sample)
  );

  // masking filter and its coefficients
  logic signed [COEF_BITS-1:0] coef_re [MASK_TAPS];
  logic signed [COEF_BITS-1:0] coef_im [MASK_TAPS];
  logic                        swap_allowed;
  logic                        mask_valid;
  logic signed [OUT_BITS-1:0]  mask_sample [2];

  dfe_mask_coef u_mask_coef (
    .clk(core_clk),
    .reset_n(lane_reset_n),
    .test_enable(scan_en),
    .bitmap(bitmap_q),
    .load_start(build_start),
    .boundary(boundary_q),
    .swap_allowed(swap_allowed),
    .load_done(build_done),
    .coef_re(coef_re),
    .coef_im(coef_im)
  );

  dfe_mask_fir u_mask_fir (
    .clk(core_clk),
    .test_enable(scan_en),
    .clear(datapath_clear),
    .in_valid(hb2_valid),
    .in_sample(hb2_sample[0]),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .swap_allowed(swap_allowed),
    .out_valid(mask_valid),
    .out_sample(mask_sample)
  );

  // halfband engine, bypassed at 320 MHz
  logic                       engine_valid;
  logic signed [OUT_BITS-1:0] engine_sample [2];

  dfe_hb_engine u_hb_engine (
    .clk(core_clk),
    .test_enable(scan_en),
    .clear(datapath_clear),
    .stages(run_bandwidth),
    .in_valid(mask_valid && run_bandwidth != BW_320),
    .in_sample(mask_sample),
    .out_valid(engine_valid),
    .out_sample(engine_sample)
  );

  always_comb begin
    if (run_bandwidth == BW_320) begin
      sample_valid = mask_valid;
      sample_data = {mask_sample[0], mask_sample[1]};
    end else begin
      sample_valid = engine_valid;
      sample_data = {engine_sample[0], engine_sample[1]};
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
