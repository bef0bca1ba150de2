// Ring writer. Each lane packs two samples into a 64-bit word and writes it through its
// own port to its two macros, advancing a 10-bit pointer {lap, word}. Every 64 words
// close a block, and a flush closes an open block early with its word count and moves
// the pointer to the next block. The block tag is the mean stamp of the block's first
// 128 converter beats, less the mean nominal offset 63.5 * 425/128, plus the lane delay.
module dfe_ring_writer (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [31:0]          cycle_count,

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
  input  logic [2:0]           tag_request,
  output logic [2:0]           tag_grant,
  input  logic [2:0][2:0]      tag_lane,
  input  logic [2:0][2:0]      tag_block,
  output logic [39:0]          tag_time,
  output logic                 tag_valid,
  output logic                 tag_early,
  output logic [6:0]           tag_words,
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
    logic [63:0] word_data_q;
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

    always_ff @(posedge clk) begin
      if (sample_valid && !half_q) begin
        word_data_q[31:0] <= lane_data[lane];
      end
      if (word_done) begin
        word_data_q[63:32] <= lane_data[lane];
        word_lap_q <= pointer_q[9];
        word_q <= pointer_q[8:0];
      end
    end

    assign wr_valid[lane] = word_valid_q;
    assign wr_lap[lane] = word_lap_q;
    assign wr_word[lane] = word_q;
    assign wr_data[lane] = word_data_q;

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
    // times the mean stamp modulo 2^24, which is the mean in 1/128 cycles, exactly.
    logic [23:0] sum_q;
    logic        sum_done_q;
    logic        window_beat;

    assign window_beat = beat && (beat_index_q[10:7] == 4'd0);

    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        sum_done_q <= 1'b0;
      end else begin
        sum_done_q <= window_beat && (beat_index_q[6:0] == 7'd127);
      end
    end

    always_ff @(posedge clk) begin
      if (window_beat) begin
        if (beat_index_q[6:0] == 7'd0) begin
          sum_q <= cycle_count[23:0];
        end else begin
          sum_q <= sum_q + cycle_count[23:0];
        end
      end
    end

    // Tag by block parity. The offset is added as the sum is stored, which is safe
    // because no window beat can follow in the next cycle. At 20 MHz a block can close
    // after the next window has begun, so two tags are kept.
    logic [23:0]      tag_offset;
    logic [1:0][23:0] pending_q;
    logic             window_parity_q;

    assign tag_offset = 24'(LANE_DELAY_X128[bandwidth] - WINDOW_MEAN_X128);

    always_ff @(posedge clk) begin
      if (!reset_n || lane_flush[lane]) begin
        window_parity_q <= 1'b0;
      end else if (sum_done_q) begin
        window_parity_q <= !window_parity_q;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_done_q) begin
        pending_q[window_parity_q] <= sum_q + tag_offset;
      end
    end

    // block close
    logic       block_parity_q;
    logic [1:0] closed_q;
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

    assign close_valid[lane] = full_close || early_close;
    assign close_block[lane] = pointer_q[8:6];
    assign close_time[lane] = pending_q[block_parity_q];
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
    .cycle_count(cycle_count),
    .close_valid(close_valid),
    .close_block(close_block),
    .close_time(close_time),
    .close_early(close_early),
    .close_words(close_words),
    .close_lap(close_lap),
    .tag_request(tag_request),
    .tag_grant(tag_grant),
    .tag_lane(tag_lane),
    .tag_block(tag_block),
    .tag_time(tag_time),
    .tag_valid(tag_valid),
    .tag_early(tag_early),
    .tag_words(tag_words),
    .tag_lap(tag_lap),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane)
  );

endmodule
