// Beat buffer in front of the link port, three beats and the output register. A beat is
// written with its data, lane mask and the tag of its time, and takes its TSF time from the
// time conversion when a result with that tag comes out. The conversion runs ahead on the time of the next beat,
// so a beat usually has its time in the cycle it is written. Beats are timed in order, and
// only timed beats move into the output register. A timed beat that finds the buffer empty
// and the output register free goes straight into the output register.
module dfe_prefetch_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         flush,

  // beats in
  input  logic         beat_write,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_mask,
  input  logic [3:0]   beat_tag,
  output logic         beat_space,

  // time conversion results
  input  logic         fast_valid,
  input  logic [3:0]   fast_tag,
  input  logic [39:0]  fast_time,
  input  logic         slow_valid,
  input  logic [3:0]   slow_tag,
  input  logic [39:0]  slow_time,

  // link port
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [3:0]   out_mask,
  output logic [39:0]  out_time,
  input  logic         out_ready
);

  localparam logic [1:0] LAST = 2'd2;

  logic [2:0][127:0] entry_data;
  logic [2:0][3:0]   entry_mask;
  logic [2:0][3:0]   entry_tag;
  logic [2:0][39:0]  entry_time;
  logic [1:0]        write_index_q;
  logic [1:0]        time_index_q;
  logic [1:0]        read_index_q;
  logic [1:0]        filled_q;
  logic [1:0]        timed_q;
  logic              out_valid_q;
  logic              out_free;
  logic              out_load;
  logic              direct;
  logic              beat_enter;
  logic              time_enter;

  // oldest beat without a time, which may be the one written now
  logic        waiting;
  logic [3:0]  waiting_tag;
  logic        fast_match;
  logic        slow_match;
  logic        time_take;
  logic [39:0] time_value;

  assign waiting = (filled_q != timed_q) || beat_write;
  assign waiting_tag = (filled_q != timed_q) ? entry_tag[time_index_q] : beat_tag;
  assign fast_match = fast_valid && (fast_tag == waiting_tag);
  assign slow_match = slow_valid && (slow_tag == waiting_tag);
  assign time_take = waiting && (fast_match || slow_match);
  assign time_value = fast_match ? fast_time : slow_time;
  assign out_free = !out_valid_q || out_ready;
  assign out_load = (timed_q != 2'd0) && out_free;
  assign direct = beat_write && (filled_q == 2'd0) && time_take && out_free;
  assign beat_enter = beat_write && !direct;
  assign time_enter = time_take && !direct;

  // Entry writes, each entry on its own gated clocks so that its 176 bits need no hold
  // multiplexers.
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic beat_clock;
    logic time_clock;

    dfe_clock_gate u_beat_gate (
      .clk_in(clk),
      .enable(beat_enter && (write_index_q == 2'(entry))),
      .test_enable(scan_en),
      .clk_out(beat_clock)
    );

    dfe_clock_gate u_time_gate (
      .clk_in(clk),
      .enable(time_enter && (time_index_q == 2'(entry))),
      .test_enable(scan_en),
      .clk_out(time_clock)
    );

    logic [127:0] data_q;
    logic [3:0]   mask_q;
    logic [3:0]   tag_q;
    logic [39:0]  time_q;

    always_ff @(posedge beat_clock) begin
      data_q <= beat_data;
      mask_q <= beat_mask;
      tag_q <= beat_tag;
    end

    always_ff @(posedge time_clock) begin
      time_q <= time_value;
    end

    assign entry_data[entry] = data_q;
    assign entry_mask[entry] = mask_q;
    assign entry_tag[entry] = tag_q;
    assign entry_time[entry] = time_q;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_index_q <= 2'd0;
      time_index_q <= 2'd0;
      read_index_q <= 2'd0;
      filled_q <= 2'd0;
      timed_q <= 2'd0;
    end else begin
      if (beat_enter) begin
        write_index_q <= (write_index_q == LAST) ? 2'd0 : write_index_q + 2'd1;
      end
      if (time_enter) begin
        time_index_q <= (time_index_q == LAST) ? 2'd0 : time_index_q + 2'd1;
      end
      if (out_load) begin
        read_index_q <= (read_index_q == LAST) ? 2'd0 : read_index_q + 2'd1;
      end
      filled_q <= filled_q + 2'(beat_enter) - 2'(out_load);
      timed_q <= timed_q + 2'(time_enter) - 2'(out_load);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      out_valid_q <= 1'b0;
    end else if (out_load || direct) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      out_data <= beat_data;
      out_time <= time_value;
    end else if (out_load) begin
      out_data <= entry_data[read_index_q];
      out_time <= entry_time[read_index_q];
    end
  end

  // the mask is a control output, so it is cleared by the reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_mask <= 4'd0;
    end else if (direct) begin
      out_mask <= beat_mask;
    end else if (out_load) begin
      out_mask <= entry_mask[read_index_q];
    end
  end

  assign beat_space = (filled_q != 2'd3);
  assign out_valid = out_valid_q;

endmodule
