// Ring writer. Each lane packs two samples into a 64-bit word and writes it through its
// own port to its two macros, advancing a 10-bit pointer {lap, word}. Every 64 words
// close a block, and a flush closes an open block early with its word count and moves
// the pointer to the next block. The block tag is the mean stamp of the block's first
// 128 converter beats, less the mean nominal offset 63.5 * 425/128, plus the lane delay.
// A block closed early before those beats are summed takes the last tag plus the span
// measured between the last two, when the lane has closed two blocks since its restart,
// and else the stamp of its own first beat plus the lane delay.
module dfe_ring_writer (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [23:0]          cycle_count,

  // lanes
  input  logic [7:0]           lane_valid,
  input  logic [7:0][31:0]     lane_data,
  input  logic [7:0]           lane_beat,
  input  logic [7:0]           lane_flush,
  input  logic [7:0][2:0]      lane_bandwidth,
  output logic [7:0][1:0]      lane_blocks_closed,
  output logic [7:0]           lane_restart,

  // ring write ports
  output logic [7:0]           wr_valid,
  output logic [7:0]           wr_lap,
  output logic [7:0][8:0]      wr_word,
  output logic [7:0][63:0]     wr_data,

  // tag file
  input  logic [2:0]           tag_lane,
  input  logic [2:0]           tag_block,
  output logic [23:0]          tag_time,
  output logic                 tag_valid,
  output logic                 tag_fresh,
  output logic                 tag_early,
  output logic [5:0]           tag_words,
  output logic                 tag_lap,
  output logic                 tag_event,
  output logic [2:0]           tag_event_lane
);

  import dfe_pkg::*;

  // mean of j * 425 over j = 0 .. 127, in 1/128 cycles
  localparam int WINDOW_MEAN_X128 = (BEAT_PERIOD_X128 * 127 + 1) / 2;

  logic [7:0]       close_valid;
  logic [7:0][2:0]  close_block;
  logic [7:0][23:0] close_time;
  logic [7:0]       close_early;
  logic [7:0][5:0]  close_words;
  logic [7:0]       close_lap;

  // cycle count of the previous cycle, high half, for the second half of every stamp sum
  logic [11:0] cycle_high_q;

  always_ff @(posedge clk) begin
    cycle_high_q <= cycle_count[23:12];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic flush_q;
    logic restart_q;
    logic restart;
    logic flush_rise;
    logic sample_valid;

    assign restart = flush_q && !lane_flush[lane];
    assign flush_rise = !flush_q && lane_flush[lane];
    assign sample_valid = lane_valid[lane] && !lane_flush[lane];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        flush_q <= 1'b1;
        restart_q <= 1'b0;
      end else begin
        flush_q <= lane_flush[lane];
        restart_q <= restart;
      end
    end

    // Sample packing. The earlier sample waits in the low half of the write register,
    // which the bank has taken before the lane's next sample can arrive.
    logic        half_q;
    logic [9:0]  pointer_q;
    logic        word_valid_q;
    logic        word_lap_q;
    logic [8:0]  word_q;
    logic [31:0] word_low_q;
    logic [31:0] word_high_q;
    logic        word_done;
    logic        block_open;

    assign word_done = sample_valid && half_q;
    assign block_open = pointer_q[5:0] != 6'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_q <= 1'b0;
        pointer_q <= '0;
        word_valid_q <= 1'b0;
      end else begin
        word_valid_q <= word_done;
        if (lane_flush[lane]) begin
          half_q <= 1'b0;
        end else if (sample_valid) begin
          half_q <= !half_q;
        end
        if (flush_rise && block_open) begin
          pointer_q <= {pointer_q[9:6] + 4'd1, 6'd0};
        end else if (word_done) begin
          pointer_q <= pointer_q + 10'd1;
        end
      end
    end

    // both halves of the word register on gated clocks
    logic low_clock;
    logic high_clock;

    dfe_clock_gate u_low_gate (
      .clk_in(clk),
      .enable(sample_valid && !half_q),
      .test_enable(scan_en),
      .clk_out(low_clock)
    );

    dfe_clock_gate u_high_gate (
      .clk_in(clk),
      .enable(word_done),
      .test_enable(scan_en),
      .clk_out(high_clock)
    );

    always_ff @(posedge low_clock) begin
      word_low_q <= lane_data[lane];
    end

    always_ff @(posedge high_clock) begin
      word_high_q <= lane_data[lane];
      word_lap_q <= pointer_q[9];
      word_q <= pointer_q[8:0];
    end

    assign wr_valid[lane] = word_valid_q;
    assign wr_lap[lane] = word_lap_q;
    assign wr_word[lane] = word_q;
    assign wr_data[lane] = {word_high_q, word_low_q};

    // beat position inside the block's span of 128 * 2^bandwidth beats
    logic [2:0]  bandwidth;
    logic [10:0] beat_last;
    logic [10:0] beat_index_q;
    logic        beat;

    assign bandwidth = (lane_bandwidth[lane] > BW_20) ? BW_20 : lane_bandwidth[lane];
    assign beat_last = (11'd128 << bandwidth) - 11'd1;
    assign beat = lane_beat[lane] && !lane_flush[lane];

    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        beat_index_q <= '0;
      end else if (beat) begin
        if (beat_index_q == beat_last) begin
          beat_index_q <= '0;
        end else begin
          beat_index_q <= beat_index_q + 11'd1;
        end
      end
    end

    // Stamp sum over the window. Summing the low 24 bits of the cycle count gives 128
    // times the mean stamp modulo 2^24, which is the mean in 1/128 cycles, exactly. The sum
    // starts from the tag offset, so the finished sum is the tag. The high half is added a
    // cycle after the low half, from the shared delayed count, with the carry registered
    // between them to keep the carry chain short. Window beats are at least two cycles apart.
    logic [23:0] tag_offset;
    logic [12:0] low_sum;
    logic [11:0] sum_low_q;
    logic [11:0] sum_high_q;
    logic        carry_q;
    logic        first_q;
    logic        high_due_q;
    logic        sum_done_q;
    logic        sum_ready_q;
    logic        window_beat;
    logic        window_first;
    logic [16:0] first_stamp_q;

    assign tag_offset = 24'(LANE_DELAY_X128[bandwidth] - WINDOW_MEAN_X128);
    assign window_beat = beat && (beat_index_q[10:7] == 4'd0);
    assign window_first = (beat_index_q[6:0] == 7'd0);
    assign low_sum = {1'b0, window_first ? tag_offset[11:0] : sum_low_q} + {1'b0, cycle_count[11:0]};

    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        high_due_q <= 1'b0;
        sum_done_q <= 1'b0;
        sum_ready_q <= 1'b0;
      end else begin
        high_due_q <= window_beat;
        sum_done_q <= window_beat && (beat_index_q[6:0] == 7'd127);
        sum_ready_q <= sum_done_q;
      end
    end

    always_ff @(posedge clk) begin
      if (window_beat) begin
        sum_low_q <= low_sum[11:0];
        carry_q <= low_sum[12];
        first_q <= window_first;
      end
      if (window_beat && window_first) begin
        first_stamp_q <= cycle_count[16:0];
      end
      if (high_due_q) begin
        sum_high_q <= (first_q ? tag_offset[23:12] : sum_high_q) + cycle_high_q + {11'd0, carry_q};
      end
    end

    // Tag by block parity. At 20 MHz a block can close after the next window has begun,
    // so two tags are kept.
    logic [1:0][23:0] pending_q;
    logic             window_parity_q;

    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        window_parity_q <= 1'b0;
      end else if (sum_ready_q) begin
        window_parity_q <= !window_parity_q;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_ready_q) begin
        pending_q[window_parity_q] <= {sum_high_q, sum_low_q};
      end
    end

    // block close
    logic       block_parity_q;
    logic [1:0] closed_q;
    logic [1:0] windows_ahead_q;
    logic       full_close;
    logic       early_close;

    assign full_close = word_done && (pointer_q[5:0] == 6'd63);
    assign early_close = flush_rise && block_open;

    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        block_parity_q <= 1'b0;
        closed_q <= '0;
      end else if (full_close) begin
        block_parity_q <= !block_parity_q;
        if (closed_q != 2'd2) begin
          closed_q <= closed_q + 2'd1;
        end
      end
    end

    // Summed windows that no close has taken yet: none while the open block's window is
    // still being summed, and two at 20 MHz when the next block's window is done before
    // this block has written its last word.
    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        windows_ahead_q <= '0;
      end else if (sum_ready_q && !full_close) begin
        windows_ahead_q <= windows_ahead_q + 2'd1;
      end else if (full_close && !sum_ready_q) begin
        windows_ahead_q <= windows_ahead_q - 2'd1;
      end
    end

    // Tag of a block closed before its window is summed. The last tag sits in the other
    // parity and the one before it in this block's own, and twice the last less the one
    // before is the last plus the span measured between them.
    logic [23:0] last_tag;
    logic [23:0] before_tag;
    logic [23:0] estimated_tag;

    assign last_tag = pending_q[!block_parity_q];
    assign before_tag = pending_q[block_parity_q];
    assign estimated_tag = (closed_q == 2'd2) ? {last_tag[22:0], 1'b0} - before_tag
                                              : {first_stamp_q, 7'd0} + 24'(LANE_DELAY_X128[bandwidth]);

    assign close_valid[lane] = full_close || early_close;
    assign close_block[lane] = pointer_q[8:6];
    assign close_time[lane] = (early_close && (windows_ahead_q == 2'd0)) ? estimated_tag
                                                                        : pending_q[block_parity_q];
    assign close_early[lane] = early_close;
    assign close_words[lane] = pointer_q[5:0];
    assign close_lap[lane] = pointer_q[9];
    assign lane_blocks_closed[lane] = closed_q;
    assign lane_restart[lane] = restart_q;
  end

  dfe_ring_tags u_tags (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .close_valid(close_valid),
    .close_block(close_block),
    .close_time(close_time),
    .close_early(close_early),
    .close_words(close_words),
    .close_lap(close_lap),
    .lane_flush(lane_flush),
    .tag_lane(tag_lane),
    .tag_block(tag_block),
    .tag_time(tag_time),
    .tag_valid(tag_valid),
    .tag_fresh(tag_fresh),
    .tag_early(tag_early),
    .tag_words(tag_words),
    .tag_lap(tag_lap),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane)
  );

endmodule
