// Lane start, flush and silence control, and the registered north-edge outputs
//
// The lane is held while it is disabled or in reset, and every converter beat that shows
// up meanwhile is dropped from the FIFO. On a start the coefficient builder loads the
// active bank first, then the lane waits for a beat and runs. A run with no beat for
// SILENCE_CYCLES goes back to waiting, and the next beat restarts the data path from
// its start state, with out_start on the first sample.
module dfe_lane_control (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          lane_enable,
  input  logic [2:0]                    lane_bandwidth,

  input  logic                          fifo_empty,
  input  logic                          fifo_new_beat,
  input  logic                          fifo_overflow,
  output logic                          fifo_pop,
  output logic                          fifo_drop,

  output logic                          build_start,
  input  logic                          build_done,
  output logic                          datapath_clear,
  output logic [2:0]                    run_bandwidth,

  input  logic                          sample_valid,
  input  logic [2*dfe_pkg::OUT_BITS-1:0] sample_data,

  output logic                          out_valid,
  output logic [2*dfe_pkg::OUT_BITS-1:0] out_data,
  output logic                          out_start,
  output logic                          out_beat,
  output logic                          out_overflow,
  output logic                          out_flush
);

  import dfe_pkg::*;

  typedef enum logic [1:0] {
    HOLD  = 2'd0,
    BUILD = 2'd1,
    WAIT  = 2'd2,
    RUN   = 2'd3
  } lane_state_t;

  lane_state_t state_q;
  lane_state_t state_next;
  logic [2:0]  bandwidth_clipped;
  logic [2:0]  bandwidth_q;
  logic [$clog2(SILENCE_CYCLES+1)-1:0] silence_q;
  logic        silent;
  logic [1:0]  pace_q;
  logic        start_pending_q;

  // codes 5 to 7 run as 20 MHz
  assign bandwidth_clipped = (lane_bandwidth > BW_20) ? BW_20 : lane_bandwidth;
  assign silent = silence_q == SILENCE_CYCLES[$bits(silence_q)-1:0];

  // lane state
  always_comb begin
    state_next = state_q;
    case (state_q)
      HOLD: begin
        if (lane_enable) begin
          state_next = BUILD;
        end
      end
      BUILD: begin
        if (build_done) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (fifo_new_beat) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (silent && !fifo_new_beat) begin
          state_next = WAIT;
        end
      end
      default: begin
        state_next = HOLD;
      end
    endcase
    // A bandwidth change restarts the lane, because the engine's stage count and
    // decimation phase only make sense from a clean start.
    if (!lane_enable || (state_q != HOLD && bandwidth_clipped != bandwidth_q)) begin
      state_next = HOLD;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= HOLD;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bandwidth_q <= BW_320;
    end else if (state_q == HOLD) begin
      bandwidth_q <= bandwidth_clipped;
    end
  end

  assign run_bandwidth = bandwidth_q;
  assign build_start = state_q == HOLD && state_next == BUILD;
  assign fifo_drop = state_q == HOLD || state_q == BUILD;

  // The data path is cleared while the lane is held and for one cycle after a run
  // falls silent. It is left alone while waiting, so the beat that ends the wait can
  // be popped in the cycle it shows up.
  logic clear_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= state_next == HOLD || state_next == BUILD || (state_q == RUN && state_next == WAIT);
    end
  end

  assign datapath_clear = clear_q;

  // silence count
  always_ff @(posedge clk) begin
    if (!reset_n || state_q != RUN || fifo_new_beat) begin
      silence_q <= '0;
    end else if (!silent) begin
      silence_q <= silence_q + 1'b1;
    end
  end

  // One beat gives one masking filter input, so beats leave the FIFO no faster than
  // one per fold of MASK_FOLD cycles. The FIFO is empty while waiting except for a
  // beat that has just shown up.
  assign fifo_pop = (state_q == RUN || state_q == WAIT) && !clear_q && !fifo_empty && pace_q == '0;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_q) begin
      pace_q <= '0;
    end else if (fifo_pop) begin
      pace_q <= 2'(MASK_FOLD - 1);
    end else if (pace_q != '0) begin
      pace_q <= pace_q - 1'b1;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending_q <= 1'b0;
    end else if (state_q != RUN && state_next == RUN) begin
      start_pending_q <= 1'b1;
    end else if (sample_valid) begin
      start_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_beat <= 1'b0;
      out_overflow <= 1'b0;
      out_flush <= 1'b1;
    end else begin
      out_valid <= sample_valid && state_q == RUN;
      out_start <= sample_valid && state_q == RUN && start_pending_q;
      out_beat <= fifo_new_beat && state_next == RUN;
      out_overflow <= fifo_overflow;
      out_flush <= state_next != RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      out_data <= sample_data;
    end
  end

endmodule
