// Beat buffer in front of the link port. A beat is written with its data and lane mask
// when it is assembled and gets its TSF time some cycles later from the time conversion,
// in the same order. Only beats with a time move into the output register.
module dfe_prefetch_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         flush,

  // beats in
  input  logic         beat_write,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_mask,
  output logic         beat_space,
  input  logic         time_write,
  input  logic [39:0]  time_value,

  // link port
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [3:0]   out_mask,
  output logic [39:0]  out_time,
  input  logic         out_ready
);

  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0][127:0] entry_data_q;
  logic [ENTRIES-1:0][3:0]   entry_mask_q;
  logic [ENTRIES-1:0][39:0]  entry_time_q;
  logic [1:0]                write_index_q;
  logic [1:0]                time_index_q;
  logic [1:0]                read_index_q;
  logic [1:0]                filled_q;
  logic [1:0]                timed_q;
  logic                      out_valid_q;
  logic                      out_load;
  logic                      time_take;

  // A time with no beat waiting for it belongs to a beat dropped by a flush.
  assign time_take = time_write && (filled_q != timed_q);
  assign out_load = (timed_q != 2'd0) && (!out_valid_q || out_ready);

  // entry writes
  always_ff @(posedge clk) begin
    if (beat_write) begin
      entry_data_q[write_index_q] <= beat_data;
      entry_mask_q[write_index_q] <= beat_mask;
    end
    if (time_take) begin
      entry_time_q[time_index_q] <= time_value;
    end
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
      if (beat_write) begin
        write_index_q <= (write_index_q == 2'(ENTRIES - 1)) ? 2'd0 : write_index_q + 2'd1;
      end
      if (time_take) begin
        time_index_q <= (time_index_q == 2'(ENTRIES - 1)) ? 2'd0 : time_index_q + 2'd1;
      end
      if (out_load) begin
        read_index_q <= (read_index_q == 2'(ENTRIES - 1)) ? 2'd0 : read_index_q + 2'd1;
      end
      filled_q <= filled_q + 2'(beat_write) - 2'(out_load);
      timed_q <= timed_q + 2'(time_take) - 2'(out_load);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= entry_data_q[read_index_q];
      out_mask <= entry_mask_q[read_index_q];
      out_time <= entry_time_q[read_index_q];
    end
  end

  assign beat_space = (filled_q != 2'(ENTRIES));
  assign out_valid = out_valid_q;

endmodule
