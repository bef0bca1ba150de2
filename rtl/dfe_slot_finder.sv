// Slot position search, shared by the three link readers. A reader asks for a search, and
// the finder takes the requests in round-robin order, one search at a time. We read the eight
// tags of the slot's lane and take the newest block written since the lane's last flush whose
// tag is at or before the wanted time, then divide the distance by the sample period measured
// between that block's tag and its predecessor's, rounding to the nearest sample. A search
// that places a slot of a starting link takes the sample only when it lies at most 128
// samples past that tag, and otherwise gives no result, so that the reader asks again at the
// lane's next tag. Other searches may extrapolate into the open block, and a re-check keeps
// its sample unless that sample's offset from the wanted time has moved by more than half a
// sample since the last check. A lane that has closed no block since its restart has no
// tag to measure from, so its search gives no result either, and is repeated at the lane's
// first tag.
module dfe_slot_finder (
  input  logic                  clk,
  input  logic                  reset_n,

  // requests, one per reader
  input  logic [2:0]            find_request,
  input  logic [2:0]            find_abort,
  input  logic [2:0][2:0]       find_lane,
  input  logic [2:0][38:0]      find_time,
  input  logic [2:0][2:0]       find_bandwidth,
  input  logic [2:0][19:0]      find_period,
  input  logic [2:0]            find_active,
  input  logic [2:0]            find_closed,
  input  logic [2:0][10:0]      find_position,
  input  logic [2:0][15:0]      find_offset,
  output logic [2:0]            find_grant,
  output logic [2:0]            find_busy,
  output logic [2:0]            find_done,

  // tag file
  output logic [2:0]            tag_lane,
  output logic [2:0]            tag_block,
  input  logic [23:0]           tag_time,
  input  logic                  tag_valid,
  input  logic                  tag_fresh,
  input  logic                  tag_early,
  input  logic [5:0]            tag_words,
  input  logic                  tag_lap,

  // write pointers, {lap, word}
  input  logic [7:0][9:0]       wr_pointer,

  // result, held until the next search ends
  output logic                  found,
  output logic                  lost,
  output logic                  hole,
  output logic [10:0]           shift,
  output logic [15:0]           offset,
  output logic                  end_valid,
  output logic [9:0]            end_word,
  output logic [45:0]           sample_time,
  output logic                  period_valid,
  output logic [19:0]           period_measured
);

  typedef enum logic [4:0] {
    FIND_IDLE,
    FIND_SCAN,
    FIND_PREVIOUS,
    FIND_FETCH,
    FIND_MEASURE,
    FIND_SPAN,
    FIND_RANGE,
    FIND_DIVIDE,
    FIND_ROUND,
    FIND_ROUND_HIGH,
    FIND_POSITION,
    FIND_TIME_HIGH,
    FIND_OFFSET,
    FIND_CHANGE,
    FIND_DECIDE
  } find_state_t;

  find_state_t state_q;
  logic [1:0]  owner_q;
  logic        active_q;
  logic        closed_q;
  logic [10:0] snapshot_q;
  logic [15:0] offset_old_q;
  logic [2:0]  lane_q;
  logic [38:0] time_q;
  logic [2:0]  bandwidth_q;
  logic [19:0] period_in_q;
  logic [2:0]  block_q;

  // round-robin grant, taken only while idle
  logic [1:0] last_q;
  logic [1:0] first;
  logic [1:0] second;
  logic [1:0] third;
  logic [1:0] pick;
  logic       abort;

  always_comb begin
    case (last_q)
      2'd0: begin
        first = 2'd1;
        second = 2'd2;
        third = 2'd0;
      end
      2'd1: begin
        first = 2'd2;
        second = 2'd0;
        third = 2'd1;
      end
      default: begin
        first = 2'd0;
        second = 2'd1;
        third = 2'd2;
      end
    endcase
    if (find_request[first]) begin
      pick = first;
    end else if (find_request[second]) begin
      pick = second;
    end else begin
      pick = third;
    end
    find_grant = '0;
    if ((state_q == FIND_IDLE) && (|find_request)) begin
      find_grant[pick] = 1'b1;
    end
  end

  assign abort = (state_q != FIND_IDLE) && find_abort[owner_q];

  // Block scan pipeline, two cycles from address to tag. Only fresh tags, written since the
  // lane was last flushed, can be taken. Distances are taken modulo 2^24, the width of a
  // stored tag, which is safe because a fresh tag lies within 65,536 cycles of any time a
  // reader looks for, and only a distance below 2^22 can give a position.
  logic        issue_q;
  logic        fetch_q;
  logic [2:0]  fetch_block_q;
  logic        response_q;
  logic [2:0]  response_block_q;
  logic [23:0] distance;
  logic        candidate_q;
  logic        candidate_pending_q;
  logic [22:0] candidate_distance_q;
  logic [2:0]  candidate_block_q;
  logic        candidate_early_q;
  logic [5:0]  candidate_words_q;
  logic        candidate_lap_q;
  logic        candidate_closed_early_q;
  logic        candidate_unfilled_q;
  logic        candidate_fresh_q;

  // best block so far
  logic        best_q;
  logic [22:0] best_distance_q;
  logic [2:0]  best_block_q;
  logic        best_early_q;
  logic [5:0]  best_words_q;
  logic        best_lap_q;

  // Blocks closed early, and whether one of them lies after the best block in this lap.
  // Every position up to such a block runs into its unwritten tail, which still holds the
  // previous lap, so the search reports it as lost, and as a hole: the lane has no sample
  // there, which is not the same as a time that the ring has overwritten.
  logic [7:0]  early_block_q;
  logic [7:0]  early_lap_q;
  logic [7:0]  early_ahead;
  logic        hole_ahead_q;

  // A block with no tag of the lane's current run (none written since rst_core_n, or one
  // from before the lane's last flush) means that the lane has not filled its ring since
  // its restart, so nothing it wrote since has been overwritten. A wanted time older than
  // every fresh tag then lies before the restart, where the lane has no sample, which is a
  // hole and not an overwritten time.
  logic        unfilled_q;

  // Whether the lane has closed a block since its restart. Without a fresh tag the search
  // cannot tell a time before the restart from one in the block that the lane is writing,
  // so it gives no result.
  logic        tagged_q;

  // A placement in a block 7 or more blocks behind the block that holds its writer's last
  // word would rest on words that are being overwritten, or will be before the slot's first
  // read. It is reported as lost, like a time that has been overwritten. A re-check of an
  // active slot is left to the reader's overrun test.
  logic [9:0]  writer_pointer;
  logic [3:0]  writer_block;
  logic [3:0]  blocks_behind;
  logic        overwritten_q;

  // period and division
  logic [23:0] block_span;
  logic [23:0] span_q;
  logic        previous_ok_q;
  logic [19:0] span_low;
  logic [20:0] span_high;
  logic        span_ok;
  logic [19:0] divisor_q;
  logic        measured_q;
  logic [21:0] remainder_q;
  logic [21:0] trial;
  logic [8:0]  quotient_q;
  logic [3:0]  step_q;

  // rounding, in two halves with the borrow registered between them
  logic [8:0]  index;
  logic [21:0] round_subtrahend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] round_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] round_high;
  logic        round_borrow_q;
  logic [9:0]  correction_low_q;
  logic [20:0] correction_q;
  logic [8:0]  index_q;

  // sample time, also in two halves
  logic [45:0] correction_wide;
  logic [23:0] time_low;
  logic [22:0] time_high;
  logic        time_borrow_q;

  // Offset of the slot's current sample, in 1/128 cycles. The correction and the period
  // carry 14 fraction bits.
  logic [10:0] position_q;
  logic [10:0] position_shift;
  logic [15:0] residual;
  logic [15:0] period_x128;
  logic [15:0] offset_new_q;
  logic        near_q;
  logic [15:0] change_q;
  logic [15:0] half_period;
  logic        keep;

  // picks that run into an early close, and placements inside the closed block
  logic in_hole;
  logic closed_pick;

  assign in_hole = best_early_q && (index_q >= {2'b00, best_words_q, 1'b0});
  assign closed_pick = (index_q <= 9'd128);

  assign position_shift = position_q - snapshot_q;
  assign residual = -16'($signed(correction_q) >>> 7);
  assign period_x128 = {3'd0, divisor_q[19:7]};
  assign half_period = {4'd0, divisor_q[19:8]};
  assign keep = active_q && near_q && ($signed(change_q) <= $signed(half_period))
                && ($signed(change_q) >= -$signed(half_period));

  assign distance = time_q[23:0] - tag_time;

  assign writer_pointer = wr_pointer[lane_q];
  assign writer_block = writer_pointer[9:6] - 4'(writer_pointer[5:0] == 6'd0);
  assign blocks_behind = writer_block - {best_lap_q, best_block_q};

  always_comb begin
    for (int block = 0; block < 8; block++) begin
      logic [3:0] blocks_ahead;
      blocks_ahead = {early_lap_q[block], 3'(block)} - {best_lap_q, best_block_q};
      early_ahead[block] = early_block_q[block] && (blocks_ahead != 4'd0) && !blocks_ahead[3];
    end
  end

  // best tag less the previous one, both taken from the wanted time
  assign block_span = span_q - {1'b0, best_distance_q};
  assign trial = remainder_q - {2'b00, divisor_q};
  // The sum takes a tenth bit, so that a quotient of 511 rounds to 256 and is not found.
  assign index = 9'((10'(quotient_q) + 10'd1) >> 1);

  // accepted measured period, nominal 54400 << bandwidth within one eighth
  assign span_low = 20'd47600 << bandwidth_q;
  assign span_high = 21'd61200 << bandwidth_q;
  assign span_ok = previous_ok_q && (span_q[23:20] == '0) && (span_q[19:0] > span_low)
                   && ({1'b0, span_q[19:0]} < span_high);

  // Remainder less the divisor when we rounded up, so that the sample time comes out as
  // the wanted time less half of it.
  assign round_subtrahend = quotient_q[0] ? {2'b00, divisor_q} : 22'd0;
  assign round_low = {1'b0, remainder_q[11:1]} - {1'b0, round_subtrahend[10:0]};
  assign round_high = {1'b0, remainder_q[21:12]} - round_subtrahend[21:11] - {10'd0, round_borrow_q};

  assign correction_wide = {{25{correction_q[20]}}, correction_q};
  assign time_low = {1'b0, time_q[15:0], 7'd0} - {1'b0, correction_wide[22:0]};
  assign time_high = time_q[38:16] - correction_wide[45:23] - {22'd0, time_borrow_q};

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      state_q <= FIND_IDLE;
      issue_q <= 1'b0;
      fetch_q <= 1'b0;
      response_q <= 1'b0;
      candidate_q <= 1'b0;
      candidate_pending_q <= 1'b0;
      find_done <= '0;
    end else begin
      find_done <= '0;
      fetch_q <= issue_q;
      fetch_block_q <= block_q;
      response_q <= fetch_q;
      response_block_q <= fetch_block_q;
      candidate_pending_q <= response_q;
      candidate_q <= response_q && tag_valid && tag_fresh && !distance[23];
      candidate_distance_q <= distance[22:0];
      candidate_block_q <= response_block_q;
      candidate_early_q <= tag_early;
      candidate_words_q <= tag_words;
      candidate_lap_q <= tag_lap;
      candidate_closed_early_q <= response_q && tag_valid && tag_early;
      candidate_unfilled_q <= response_q && !(tag_valid && tag_fresh);
      candidate_fresh_q <= response_q && tag_valid && tag_fresh;

      case (state_q)
        FIND_IDLE: begin
          if (|find_request) begin
            owner_q <= pick;
            lane_q <= find_lane[pick];
            time_q <= find_time[pick];
            bandwidth_q <= find_bandwidth[pick];
            period_in_q <= find_period[pick];
            active_q <= find_active[pick];
            closed_q <= find_closed[pick];
            snapshot_q <= find_position[pick];
            offset_old_q <= find_offset[pick];
            block_q <= 3'd0;
            issue_q <= 1'b1;
            best_q <= 1'b0;
            unfilled_q <= 1'b0;
            tagged_q <= 1'b0;
            state_q <= FIND_SCAN;
          end
        end

        FIND_SCAN: begin
          if (issue_q) begin
            block_q <= block_q + 3'd1;
            issue_q <= (block_q != 3'd7);
          end
          if (candidate_pending_q) begin
            early_block_q[candidate_block_q] <= candidate_closed_early_q;
            early_lap_q[candidate_block_q] <= candidate_lap_q;
          end
          if (candidate_unfilled_q) begin
            unfilled_q <= 1'b1;
          end
          if (candidate_fresh_q) begin
            tagged_q <= 1'b1;
          end
          if (candidate_q && (!best_q || (candidate_distance_q < best_distance_q))) begin
            best_q <= 1'b1;
            best_distance_q <= candidate_distance_q;
            best_block_q <= candidate_block_q;
            best_early_q <= candidate_early_q;
            best_words_q <= candidate_words_q;
            best_lap_q <= candidate_lap_q;
          end
          if (!issue_q && !fetch_q && !response_q && !candidate_pending_q) begin
            block_q <= best_block_q - 3'd1;
            if (best_q) begin
              state_q <= FIND_PREVIOUS;
            end else begin
              found <= 1'b0;
              lost <= tagged_q;
              hole <= tagged_q && unfilled_q;
              period_valid <= 1'b0;
              find_done[owner_q] <= 1'b1;
              state_q <= FIND_IDLE;
            end
          end
        end

        FIND_PREVIOUS: begin
          hole_ahead_q <= |early_ahead;
          overwritten_q <= !active_q && (blocks_behind >= 4'd7);
          state_q <= FIND_FETCH;
        end

        FIND_FETCH: begin
          state_q <= FIND_MEASURE;
        end

        FIND_MEASURE: begin
          span_q <= distance;
          previous_ok_q <= tag_valid && tag_fresh && !tag_early;
          state_q <= FIND_SPAN;
        end

        FIND_SPAN: begin
          span_q <= block_span;
          state_q <= FIND_RANGE;
        end

        FIND_RANGE: begin
          measured_q <= span_ok;
          if (span_ok) begin
            divisor_q <= span_q[19:0];
          end else begin
            divisor_q <= period_in_q;
          end
          state_q <= FIND_DIVIDE;
          step_q <= 4'd0;
        end

        FIND_DIVIDE: begin
          // An overwritten placement is lost. A time two blocks or more past the tag is not
          // in the ring yet.
          if (step_q == 4'd0) begin
            remainder_q <= {1'b0, best_distance_q[20:0]};
            if (overwritten_q) begin
              found <= 1'b0;
              lost <= 1'b1;
              hole <= 1'b0;
              period_valid <= measured_q;
              find_done[owner_q] <= 1'b1;
              state_q <= FIND_IDLE;
            end else if ((best_distance_q[22:21] != '0) || (best_distance_q[20:0] >= {divisor_q, 1'b0})) begin
              found <= 1'b0;
              lost <= 1'b0;
              hole <= 1'b0;
              period_valid <= measured_q;
              find_done[owner_q] <= 1'b1;
              state_q <= FIND_IDLE;
            end else if (hole_ahead_q) begin
              found <= 1'b0;
              lost <= 1'b1;
              hole <= 1'b1;
              period_valid <= measured_q;
              find_done[owner_q] <= 1'b1;
              state_q <= FIND_IDLE;
            end
          end else begin
            if (!trial[21]) begin
              quotient_q <= {quotient_q[7:0], 1'b1};
              remainder_q <= {trial[20:0], 1'b0};
            end else begin
              quotient_q <= {quotient_q[7:0], 1'b0};
              remainder_q <= {remainder_q[20:0], 1'b0};
            end
          end
          step_q <= step_q + 4'd1;
          if (step_q == 4'd9) begin
            state_q <= FIND_ROUND;
          end
        end

        FIND_ROUND: begin
          index_q <= index;
          correction_low_q <= round_low[10:1];
          round_borrow_q <= round_low[11];
          state_q <= FIND_ROUND_HIGH;
        end

        FIND_ROUND_HIGH: begin
          correction_q <= {round_high, correction_low_q};
          state_q <= FIND_POSITION;
        end

        // A placement past the first sample of the next block would rest on the open block.
        FIND_POSITION: begin
          lost <= in_hole;
          hole <= in_hole;
          found <= !index_q[8] && !in_hole && (active_q || !closed_q || closed_pick);
          position_q <= {best_lap_q, best_block_q, 7'd0} + {2'b00, index_q};
          end_valid <= best_early_q;
          end_word <= {best_lap_q, best_block_q, best_words_q};
          sample_time[22:0] <= time_low[22:0];
          time_borrow_q <= time_low[23];
          period_valid <= measured_q;
          state_q <= FIND_TIME_HIGH;
        end

        FIND_TIME_HIGH: begin
          sample_time[45:23] <= time_high;
          state_q <= FIND_OFFSET;
        end

        FIND_OFFSET: begin
          near_q <= (position_shift == 11'd0) || (position_shift == 11'd1) || (position_shift == 11'h7ff);
          if (position_shift == 11'd1) begin
            offset_new_q <= residual - period_x128;
          end else if (position_shift == 11'h7ff) begin
            offset_new_q <= residual + period_x128;
          end else begin
            offset_new_q <= residual;
          end
          shift <= position_shift;
          state_q <= FIND_CHANGE;
        end

        FIND_CHANGE: begin
          change_q <= offset_new_q - offset_old_q;
          state_q <= FIND_DECIDE;
        end

        FIND_DECIDE: begin
          if (keep) begin
            shift <= 11'd0;
            offset <= offset_new_q;
          end else begin
            offset <= residual;
          end
          find_done[owner_q] <= 1'b1;
          state_q <= FIND_IDLE;
        end

        default: begin
          state_q <= FIND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_q <= 2'd2;
    end else if ((state_q == FIND_IDLE) && (|find_request)) begin
      last_q <= pick;
    end
  end

  always_comb begin
    for (int reader = 0; reader < 3; reader++) begin
      find_busy[reader] = (state_q != FIND_IDLE) && (owner_q == 2'(reader));
    end
  end

  assign tag_lane = lane_q;
  assign tag_block = block_q;
  assign period_measured = divisor_q;

endmodule
