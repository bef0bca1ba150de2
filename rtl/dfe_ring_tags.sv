// Block tag file, 8 lanes by 8 blocks, read by the slot finder. The address is registered
// before the 64:1 read, so data follows an address by two cycles. An entry keeps its tag
// modulo 2^17 cycles, and the finder works with distances of that width. An entry is fresh
// from its write until its lane is next flushed, so the finder can tell the blocks of the
// lane's current run from older ones. A closed block is announced on the tag event, one
// lane per cycle, after its tag is readable.
module dfe_ring_tags (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // block closes from the lanes
  input  logic [7:0]           close_valid,
  input  logic [7:0][2:0]      close_block,
  input  logic [7:0][23:0]     close_time,
  input  logic [7:0]           close_early,
  input  logic [7:0][5:0]      close_words,
  input  logic [7:0]           close_lap,
  input  logic [7:0]           lane_flush,

  // read port of the slot finder
  input  logic [2:0]           tag_lane,
  input  logic [2:0]           tag_block,
  output logic [23:0]          tag_time,
  output logic                 tag_valid,
  output logic                 tag_fresh,
  output logic                 tag_early,
  output logic [5:0]           tag_words,
  output logic                 tag_lap,

  // close events
  output logic                 tag_event,
  output logic [2:0]           tag_event_lane
);

  // Entry flags. The early close that a flush makes is written while the flush is high,
  // so that entry is never fresh, but it stays valid for the finder's hole test.
  logic [63:0] entry_write;
  logic [63:0] entry_held;
  logic [63:0] entry_valid_q;
  logic [63:0] entry_fresh_q;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_write[entry] = close_valid[entry / 8] && (close_block[entry / 8] == 3'(entry % 8));
      entry_held[entry] = lane_flush[entry / 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
      entry_fresh_q <= '0;
    end else begin
      entry_valid_q <= entry_valid_q | entry_write;
      entry_fresh_q <= (entry_fresh_q | entry_write) & ~entry_held;
    end
  end

  // Entries, each on its own gated clock so that the 64 x 32 storage bits need no
  // hold multiplexers.
  logic [63:0][23:0] entry_time;
  logic [63:0]       entry_early;
  logic [63:0][5:0]  entry_words;
  logic [63:0]       entry_lap;

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic        entry_clock;
    logic [23:0] time_q;
    logic        early_q;
    logic [5:0]  words_q;
    logic        lap_q;

    dfe_clock_gate u_entry_gate (
      .clk_in(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .clk_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      time_q <= close_time[entry / 8];
      early_q <= close_early[entry / 8];
      words_q <= close_words[entry / 8];
      lap_q <= close_lap[entry / 8];
    end

    assign entry_time[entry] = time_q;
    assign entry_early[entry] = early_q;
    assign entry_words[entry] = words_q;
    assign entry_lap[entry] = lap_q;
  end

  // address register
  logic [5:0] read_entry_q;

  always_ff @(posedge clk) begin
    read_entry_q <= {tag_lane, tag_block};
  end

  // read register
  logic [23:0] read_time_q;
  logic        read_valid_q;
  logic        read_fresh_q;
  logic        read_early_q;
  logic [5:0]  read_words_q;
  logic        read_lap_q;

  always_ff @(posedge clk) begin
    read_time_q <= entry_time[read_entry_q];
    read_valid_q <= entry_valid_q[read_entry_q];
    read_fresh_q <= entry_fresh_q[read_entry_q];
    read_early_q <= entry_early[read_entry_q];
    read_words_q <= entry_words[read_entry_q];
    read_lap_q <= entry_lap[read_entry_q];
  end

  assign tag_time = read_time_q;
  assign tag_valid = read_valid_q;
  assign tag_fresh = read_fresh_q;
  assign tag_early = read_early_q;
  assign tag_words = read_words_q;
  assign tag_lap = read_lap_q;

  // Close events, lowest lane first. A lane closes a block at most every 64 words, so
  // with eight lanes none waits more than seven cycles.
  logic [7:0]      close_q;
  logic [7:0]      event_pending_q;
  logic            event_found;
  logic [2:0]      event_lane;
  logic            event_q;
  logic [2:0]      event_lane_q;

  always_comb begin
    event_found = 1'b0;
    event_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (event_pending_q[lane]) begin
        event_found = 1'b1;
        event_lane = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_q <= '0;
      event_pending_q <= '0;
      event_q <= 1'b0;
    end else begin
      close_q <= close_valid;
      for (int lane = 0; lane < 8; lane++) begin
        if (close_q[lane]) begin
          event_pending_q[lane] <= 1'b1;
        end else if (event_found && (event_lane == 3'(lane))) begin
          event_pending_q[lane] <= 1'b0;
        end
      end
      event_q <= event_found;
    end
  end

  always_ff @(posedge clk) begin
    if (event_found) begin
      event_lane_q <= event_lane;
    end
  end

  assign tag_event = event_q;
  assign tag_event_lane = event_lane_q;

endmodule
