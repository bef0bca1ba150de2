// Block tags of the ring writer, at module level.
//
// One lane is driven with converter beats at the nominal beat period of 425/128 core
// cycles and with output samples a fixed number of beats after the beat they belong to.
// Every block close is checked against the time of the block's first beat: a tag is the
// first beat's time plus the lane delay, less half a cycle for the stamps' truncation to
// whole cycles, and must lie within 0.75 of a core cycle of it. The scenarios reach each
// way a close gets its tag:
//   full        a block that wrote all 64 words, tagged from its summed window
//   first beat  a block closed early before its window is summed, before its lane has
//               closed two blocks since a restart
//   two tags    the same after two closed blocks, from the last two tags
//   two ahead   a block closed early at 20 MHz after the next block's window is summed
// The run fails unless every kind is checked at least once.

`timescale 1ns/1ps

module ring_tags_tb;
  import dfe_pkg::*;

  localparam int LANE = 0;
  localparam int TOLERANCE_X128 = 96;
  localparam int BASE_CYCLE = 24'hFF_F000 - 20000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [23:0] cycle_count;
  logic [7:0] lane_valid = '0;
  logic [7:0][31:0] lane_data = '0;
  logic [7:0] lane_beat = '0;
  logic [7:0] lane_flush = '1;
  logic [7:0][2:0] lane_bandwidth = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0] lane_blocks_closed;
  logic [7:0] lane_restart;
  logic [7:0] wr_valid;
  logic [7:0] wr_lap;
  logic [7:0][8:0] wr_word;
  logic [7:0][63:0] wr_data;
  logic [23:0] tag_time;
  logic tag_valid;
  logic tag_fresh;
  logic tag_early;
  logic [5:0] tag_words;
  logic tag_lap;
  logic tag_event;
  logic [2:0] tag_event_lane;
  /* verilator lint_on UNUSEDSIGNAL */

  dfe_ring_writer dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .cycle_count(cycle_count),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_beat(lane_beat),
    .lane_flush(lane_flush),
    .lane_bandwidth(lane_bandwidth),
    .lane_blocks_closed(lane_blocks_closed),
    .lane_restart(lane_restart),
    .wr_valid(wr_valid),
    .wr_lap(wr_lap),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .tag_lane(3'd0),
    .tag_block(3'd0),
    .tag_time(tag_time),
    .tag_valid(tag_valid),
    .tag_fresh(tag_fresh),
    .tag_early(tag_early),
    .tag_words(tag_words),
    .tag_lap(tag_lap),
    .tag_event(tag_event),
    .tag_event_lane(tag_event_lane)
  );

  always #0.5 clk = !clk;

  // Core cycles since the start, and the count that the time base gives the writer. The
  // count starts near its wrap, so that tags cross it.
  int cycle = 0;

  assign cycle_count = 24'(BASE_CYCLE + cycle);

  always @(posedge clk) cycle <= cycle + 1;

  // Converter beats run all the time: beat b is seen in cycle floor((phase + 425 b) / 128).
  // The lane counts its beats from the first one after its flush ends.
  int phase_x128 = 37;
  int beat = 0;
  int beat_cycle;

  function automatic int beat_at(int index);
    return (phase_x128 + BEAT_PERIOD_X128 * index) / 128;
  endfunction

  // lane state, as the bench sees it
  int bandwidth = 0;
  int delay_beats = 20;
  int first_beat = -1;
  int next_sample = 0;
  int closes_since_release = 0;
  int checked [string];
  int failures = 0;

  // Drive the inputs after each rising edge for the next one.
  always @(posedge clk) begin
    #0.1;
    lane_beat[LANE] = 1'b0;
    lane_valid[LANE] = 1'b0;
    if (cycle >= beat_at(beat)) begin
      lane_beat[LANE] = 1'b1;
      if (first_beat < 0 && !lane_flush[LANE]) begin
        first_beat = beat;
      end
      if (first_beat >= 0 && !lane_flush[LANE]
          && beat == first_beat + (next_sample << bandwidth) + delay_beats) begin
        lane_valid[LANE] = 1'b1;
        lane_data[LANE] = 32'(next_sample);
        next_sample++;
      end
      beat++;
    end
  end

  // Each close against the first beat of its block.
  function automatic int wrap_difference(logic [23:0] value, longint expected);
    longint difference;
    difference = (longint'(value) - expected) % (64'd1 << 24);
    if (difference < 0) difference += (64'd1 << 24);
    if (difference >= (64'd1 << 23)) difference -= (64'd1 << 24);
    return int'(difference);
  endfunction

  always @(posedge clk) begin
    if (reset_n && dut.close_valid[LANE]) begin
      automatic int block = closes_since_release;
      automatic int block_beat = first_beat + block * (128 << bandwidth);
      automatic longint ideal = (longint'(BASE_CYCLE) * 128 + phase_x128 + longint'(BEAT_PERIOD_X128) * block_beat
                                 + LANE_DELAY_X128[bandwidth] - 64);
      automatic int error = wrap_difference(dut.close_time[LANE], ideal);
      automatic string kind;
      if (!dut.close_early[LANE]) begin
        kind = "full";
      end else if (dut.g_lane[LANE].windows_ahead_q == 2'd2) begin
        kind = "two ahead";
      end else if (dut.g_lane[LANE].windows_ahead_q == 2'd0 && dut.g_lane[LANE].closed_q == 2'd2) begin
        kind = "two tags";
      end else if (dut.g_lane[LANE].windows_ahead_q == 2'd0) begin
        kind = "first beat";
      end else begin
        kind = "early summed";
      end
      $display("close: code %0d block %0d %s words %2d tag error %0d / 128 cycle", bandwidth, block, kind,
               dut.close_words[LANE], error);
      if (error > TOLERANCE_X128 || error < -TOLERANCE_X128 || $isunknown(dut.close_time[LANE])) begin
        $display("FAIL: code %0d block %0d (%s): tag %h is %0d / 128 cycle from its first beat's time",
                 bandwidth, block, kind, dut.close_time[LANE], error);
        failures++;
      end
      checked[kind] = checked.exists(kind) ? checked[kind] + 1 : 1;
      closes_since_release <= closes_since_release + 1;
    end
  end

  task automatic wait_beat(int index);
    wait (first_beat >= 0 && beat > first_beat + index);
  endtask

  // Release the lane's flush at the next cycle, with a new bandwidth and delay.
  task automatic release_lane(int code, int delay);
    @(posedge clk);
    #0.2;
    bandwidth = code;
    lane_bandwidth[LANE] = 3'(code);
    delay_beats = delay;
    first_beat = -1;
    next_sample = 0;
    closes_since_release = 0;
    lane_flush[LANE] = 1'b0;
  endtask

  task automatic flush_lane(int cycles);
    @(posedge clk);
    #0.2;
    lane_flush[LANE] = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.2;
    reset_n = 1'b1;
    repeat (10) @(posedge clk);

    // 320 MHz: three full blocks, then a close 40 beats into the fourth (two tags)
    release_lane(0, 20);
    wait_beat(3 * 128 + 40);
    flush_lane(30);
    // a close in the first block (first beat)
    release_lane(0, 20);
    wait_beat(60);
    flush_lane(30);
    // one full block, then a close in the second (first beat, one block closed)
    release_lane(0, 20);
    wait_beat(128 + 70);
    flush_lane(30);

    // 20 MHz with samples 200 beats late: one full block, then a close after the next
    // window is summed and before the open block is full (two ahead)
    release_lane(4, 200);
    wait_beat(2 * 2048 + 180);
    flush_lane(30);
    // 20 MHz with samples 20 beats late: two full blocks, then a close before the third
    // block's window is summed (two tags)
    release_lane(4, 20);
    wait_beat(2 * 2048 + 100);
    flush_lane(30);

    foreach (checked[kind]) $display("checked %s %0d", kind, checked[kind]);
    if (!checked.exists("full") || !checked.exists("first beat") || !checked.exists("two tags")
        || !checked.exists("two ahead")) begin
      $display("FAIL: a kind of close was never reached");
      failures++;
    end
    if (failures == 0) begin
      $display("ring tags: PASS");
    end else begin
      $display("ring tags: FAIL (%0d faults)", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ring tags: FAIL (watchdog)");
    $finish;
  end
endmodule
