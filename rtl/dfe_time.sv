// Time base. We count core cycles linearly for stamps and tags, and keep the TSF time
// {microseconds, cycle within the microsecond} locked to the MAC's tsf_tick. A tick
// restarts the cycle count and advances the microsecond unless it comes early, and
// without ticks the microsecond runs free at 1062 and 1063 cycles alternately. The
// linear cycle at each of the last 8 microsecond starts is kept for time conversion.
module dfe_time (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             tsf_tick,
  output logic [31:0]      cycle_count,
  output logic [28:0]      tsf_us,
  output logic [10:0]      tsf_cycle,
  output logic [7:0][31:0] us_start_cycle,
  output logic [28:0]      us_start_tsf
);

  // a tick earlier than this many cycles into the microsecond leaves tsf_us alone
  localparam logic [10:0] TICK_LATE_CYCLES = 11'd531;
  localparam logic [10:0] SHORT_LAST_CYCLE = 11'd1061;
  localparam logic [10:0] LONG_LAST_CYCLE = 11'd1062;

  logic        tick_sync;
  logic        tick_sync_q;
  logic        tick_pulse;
  logic [31:0] cycle_count_q;
  logic [28:0] tsf_us_q;
  logic [28:0] tsf_us_next_q;
  logic [10:0] tsf_cycle_q;
  logic        long_us_q;
  logic        us_end_q;
  logic        us_advance;
  logic        us_restart;
  logic [7:0][31:0] us_start_cycle_q;

  // tick synchronizer and edge detect
  dfe_sync #(
    .WIDTH(1),
    .STAGES(3)
  ) u_tick_sync (
    .clk(clk),
    .data_in(tsf_tick),
    .data_out(tick_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_sync_q <= 1'b0;
    end else begin
      tick_sync_q <= tick_sync;
    end
  end

  assign tick_pulse = tick_sync && !tick_sync_q;

  // linear count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count_q <= '0;
    end else begin
      cycle_count_q <= cycle_count_q + 32'd1;
    end
  end

  // TSF time. The end of a microsecond is decoded one cycle ahead.
  assign us_advance = tick_pulse ? (tsf_cycle_q >= TICK_LATE_CYCLES) : us_end_q;
  assign us_restart = tick_pulse || us_end_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tsf_us_q <= '0;
      tsf_cycle_q <= '0;
      long_us_q <= 1'b0;
      us_end_q <= 1'b0;
    end else begin
      if (long_us_q) begin
        us_end_q <= !us_restart && (tsf_cycle_q == LONG_LAST_CYCLE - 11'd1);
      end else begin
        us_end_q <= !us_restart && (tsf_cycle_q == SHORT_LAST_CYCLE - 11'd1);
      end
      if (us_advance) begin
        tsf_us_q <= tsf_us_next_q;
      end
      if (us_restart) begin
        tsf_cycle_q <= '0;
      end else begin
        tsf_cycle_q <= tsf_cycle_q + 11'd1;
      end
      if (tick_pulse) begin
        long_us_q <= 1'b0;
      end else if (us_end_q) begin
        long_us_q <= !long_us_q;
      end
    end
  end

  // The increment is registered apart, because advances are at least 531 cycles apart.
  always_ff @(posedge clk) begin
    tsf_us_next_q <= tsf_us_q + 29'd1;
  end

  // Microsecond start history. An early tick moves the start of the current microsecond,
  // so it replaces the newest entry instead of pushing a new one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      us_start_cycle_q <= '0;
    end else if (us_advance) begin
      us_start_cycle_q <= {us_start_cycle_q[6:0], cycle_count_q + 32'd1};
    end else if (us_restart) begin
      us_start_cycle_q[0] <= cycle_count_q + 32'd1;
    end
  end

  assign cycle_count = cycle_count_q;
  assign tsf_us = tsf_us_q;
  assign tsf_cycle = tsf_cycle_q;
  assign us_start_cycle = us_start_cycle_q;
  assign us_start_tsf = tsf_us_q;

endmodule
