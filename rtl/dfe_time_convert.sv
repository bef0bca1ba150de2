// Linear time to TSF time, six cycles from time_in to time_out. A time inside the last
// 8 microseconds is converted exactly against the start history, and is also given three
// cycles after time_in on fast_out. An older time is counted back from the oldest start in
// microseconds of 1062.5 cycles, by a division by 2125 in half cycles whose remainder also
// gives the cycle within the microsecond. Cycle counts are compared modulo 2^17, so a time
// must lie within 65,000 cycles of the history. A tag travels with each time.
module dfe_time_convert (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]      time_in,
  input  logic [7:0][31:0] us_start_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [28:0]      us_start_tsf,
  input  logic             valid_in,
  input  logic [3:0]       tag_in,
  output logic             fast_valid,
  output logic [3:0]       fast_tag,
  output logic [39:0]      fast_out,
  output logic             time_valid,
  output logic [3:0]       time_tag,
  output logic [39:0]      time_out
);

  // valid and tag beside the stages
  logic [5:0]      valid_q;
  logic [5:0][3:0] tag_q;

  always_ff @(posedge clk) begin
    valid_q <= {valid_q[4:0], valid_in};
    tag_q <= {tag_q[4:0], tag_in};
  end

  localparam logic [17:0] HALF_US_ROUND = 18'd2124;
  localparam logic [17:0] US_X2 = 18'd2125;

  // stage 1: distance to every start in the history, rounded to a whole cycle and
  // taken modulo 2^17
  logic [16:0]      time_cycle;
  logic [16:0]      time_round;
  logic [7:0][16:0] since_start;
  logic [15:0]      before_oldest;
  logic [7:0]       after_start_q;
  logic [7:0][10:0] since_start_q;
  logic [15:0]      before_oldest_q;
  logic             us_parity_q;

  assign time_cycle = time_in[23:7];
  assign time_round = {16'd0, time_in[6]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      since_start[k] = time_cycle - us_start_cycle[k][16:0] + time_round;
    end
    before_oldest = us_start_cycle[7][15:0] - time_cycle[15:0] - time_round[15:0];
  end

  // The history can move on while a time is in the pipeline. Only the parity of the newest
  // microsecond is kept here, and the last stage takes one more microsecond off when it
  // has changed, because advances are at least 531 cycles apart.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      after_start_q[k] <= !since_start[k][16];
      since_start_q[k] <= since_start[k][10:0];
    end
    before_oldest_q <= before_oldest;
    us_parity_q <= us_start_tsf[0];
  end

  // stage 2: newest start at or before the time
  logic [2:0]  history_index;
  logic        history_hit;
  logic        hit_2_q;
  logic [17:0] remainder_2_q;
  logic [5:0]  quotient_2_q;
  logic        us_parity_2_q;

  always_comb begin
    history_index = 3'd7;
    history_hit = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (after_start_q[k]) begin
        history_index = 3'(k);
        history_hit = 1'b1;
      end
    end
  end

  // A hit carries its cycle in the remainder and its microsecond in the quotient, and the
  // division steps leave both alone.
  always_ff @(posedge clk) begin
    hit_2_q <= history_hit;
    us_parity_2_q <= us_parity_q;
    if (history_hit) begin
      remainder_2_q <= {7'd0, since_start_q[history_index]};
      quotient_2_q <= {3'd0, history_index};
    end else begin
      remainder_2_q <= {1'b0, before_oldest_q, 1'b0} + HALF_US_ROUND;
      quotient_2_q <= 6'd0;
    end
  end

  // Two quotient bits per stage. The three trial subtractions run side by side, so a
  // stage is one subtraction deep.
  function automatic logic [19:0] divide_step(input logic [17:0] remainder, input logic [17:0] divisor,
                                              input logic hold);
    logic [17:0] less_1;
    logic [17:0] less_2;
    logic [17:0] less_3;
    less_1 = remainder - divisor;
    less_2 = remainder - (divisor << 1);
    less_3 = remainder - 18'(3 * divisor);
    if (hold) begin
      divide_step = {2'd0, remainder};
    end else if (remainder >= 18'(3 * divisor)) begin
      divide_step = {2'd3, less_3};
    end else if (remainder >= (divisor << 1)) begin
      divide_step = {2'd2, less_2};
    end else if (remainder >= divisor) begin
      divide_step = {2'd1, less_1};
    end else begin
      divide_step = {2'd0, remainder};
    end
  endfunction

  // fast result for a time inside the history
  logic        fast_valid_q;
  logic [39:0] fast_q;

  always_ff @(posedge clk) begin
    fast_valid_q <= valid_q[1] && hit_2_q;
    fast_q[39:11] <= us_start_tsf + ~{26'd0, quotient_2_q[2:0]} + {28'd0, us_start_tsf[0] == us_parity_2_q};
    fast_q[10:0] <= remainder_2_q[10:0];
  end

  assign fast_valid = fast_valid_q;
  assign fast_tag = tag_q[2];
  assign fast_out = fast_q;

  // stage 3: quotient bits 5 and 4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] step_3;
  logic [19:0] step_4;
  logic [19:0] step_5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] remainder_3_q;
  logic [5:0]  quotient_3_q;
  logic        hit_3_q;
  logic        us_parity_3_q;

  assign step_3 = divide_step(remainder_2_q, US_X2 << 4, hit_2_q);

  always_ff @(posedge clk) begin
    remainder_3_q <= step_3[15:0];
    quotient_3_q <= quotient_2_q | {step_3[19:18], 4'd0};
    hit_3_q <= hit_2_q;
    us_parity_3_q <= us_parity_2_q;
  end

  // stage 4: quotient bits 3 and 2
  logic [13:0] remainder_4_q;
  logic [5:0]  quotient_4_q;
  logic        hit_4_q;
  logic        us_parity_4_q;

  assign step_4 = divide_step({2'd0, remainder_3_q}, US_X2 << 2, hit_3_q);

  always_ff @(posedge clk) begin
    remainder_4_q <= step_4[13:0];
    quotient_4_q <= quotient_3_q | {2'd0, step_4[19:18], 2'd0};
    hit_4_q <= hit_3_q;
    us_parity_4_q <= us_parity_3_q;
  end

  // stage 5: quotient bits 1 and 0
  logic [11:0] remainder_5_q;
  logic [5:0]  quotient_5_q;
  logic        hit_5_q;
  logic        us_parity_5_q;

  assign step_5 = divide_step({4'd0, remainder_4_q}, US_X2, hit_4_q);

  always_ff @(posedge clk) begin
    remainder_5_q <= step_5[11:0];
    quotient_5_q <= quotient_4_q | {4'd0, step_5[19:18]};
    hit_5_q <= hit_4_q;
    us_parity_5_q <= us_parity_4_q;
  end

  // stage 6: microsecond and cycle within it
  logic [6:0]  us_back;
  logic        us_moved;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] old_cycle_x2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:0] time_q;

  assign us_back = hit_5_q ? {4'd0, quotient_5_q[2:0]} : 7'd7 + {1'b0, quotient_5_q};
  assign us_moved = us_start_tsf[0] ^ us_parity_5_q;
  assign old_cycle_x2 = 12'(HALF_US_ROUND) - remainder_5_q;

  always_ff @(posedge clk) begin
    time_q[39:11] <= us_start_tsf + ~{22'd0, us_back} + {28'd0, !us_moved};
    if (hit_5_q) begin
      time_q[10:0] <= remainder_5_q[10:0];
    end else begin
      time_q[10:0] <= old_cycle_x2[11:1];
    end
  end

  assign time_valid = valid_q[5];
  assign time_tag = tag_q[5];
  assign time_out = time_q;

endmodule
