// Dual-clock beat FIFO with Gray-coded pointers
//
// The write side stores each valid converter beat and advances a Gray pointer, and the
// read side compares its own pointer with a 3-flop synchronized copy. Apart from the
// stored entries, only the two pointers and the sticky overflow flag cross the boundary.
// The read side reports the cycle in which the synchronized write pointer shows a new
// beat, and while the lane is held it pops every beat that shows up.
module dfe_async_fifo (
  input  logic                              test_enable,
  input  logic                              write_clk,
  input  logic                              write_reset_n,
  input  logic                              write_valid,
  input  logic [dfe_pkg::ADC_BEAT_BITS-1:0] write_data,

  input  logic                              read_clk,
  input  logic                              read_reset_n,
  input  logic                              read_pop,
  input  logic                              read_drop,
  output logic                              read_empty,
  output logic [dfe_pkg::ADC_BEAT_BITS-1:0] read_data,
  output logic                              read_new_beat,
  output logic                              read_overflow
);

  import dfe_pkg::*;

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;

  logic [ADC_BEAT_BITS-1:0] memory [DEPTH];

  logic [ADDRESS_BITS:0] write_binary_q;
  logic [ADDRESS_BITS:0] write_gray_q;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_gray_write_side;
  logic                  full;
  logic                  push;
  logic                  overflow_q;
  logic                  write_ready_q;

  logic [ADDRESS_BITS:0] read_binary_q;
  logic [ADDRESS_BITS:0] read_gray_q;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] write_gray_read_side;
  logic [ADDRESS_BITS:0] write_gray_seen_q;

  // write side
  dfe_sync #(
    .WIDTH(ADDRESS_BITS + 1),
    .STAGES(3)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .data_in(read_gray_q),
    .data_out(read_gray_write_side)
  );

  assign full = write_gray_q == {~read_gray_write_side[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_write_side[ADDRESS_BITS-2:0]};
  assign push = write_valid && write_ready_q && !full;
  assign write_binary_next = write_binary_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dfe_clock_gate u_entry_gate (
      .clk_in(write_clk),
      .enable(push && write_binary_q[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i)),
      .test_enable(test_enable),
      .clk_out(entry_clk)
    );

    logic [ADC_BEAT_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign memory[i] = entry_q;
  end

  // A converter reset alone restarts the write side before the read side has cleared
  // its pointer. The write side takes no beat until it sees that pointer at zero, or a
  // stale read pointer could look like a full FIFO.
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_ready_q <= 1'b0;
    end else if (read_gray_write_side == '0) begin
      write_ready_q <= 1'b1;
    end
  end

  // sticky overflow, beat dropped
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      overflow_q <= 1'b0;
    end else if (write_valid && write_ready_q && full) begin
      overflow_q <= 1'b1;
    end
  end

  // read side
  dfe_sync #(
    .WIDTH(ADDRESS_BITS + 1),
    .STAGES(3)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .data_in(write_gray_q),
    .data_out(write_gray_read_side)
  );

  dfe_sync #(
    .WIDTH(1),
    .STAGES(3)
  ) u_overflow_sync (
    .clk(read_clk),
    .data_in(overflow_q),
    .data_out(read_overflow)
  );

  assign read_empty = read_gray_q == write_gray_read_side;
  assign read_binary_next = read_binary_q + 1'b1;
  assign read_data = memory[read_binary_q[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if ((read_pop || read_drop) && !read_empty) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // new beat seen, one per Gray step
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      write_gray_seen_q <= '0;
    end else begin
      write_gray_seen_q <= write_gray_read_side;
    end
  end

  assign read_new_beat = write_gray_seen_q != write_gray_read_side;

endmodule
