// Slot position search. We read the eight tags of the slot's lane and take the newest block
// whose tag is at or before the wanted time, then divide the distance by the sample period
// measured between that block's tag and its predecessor's, rounding to the nearest sample.
// A position past the newest block is extrapolated into the open block, and the result also
// gives the exact time of the chosen sample, so the first link can hand it on as the anchor.
// The tag port is shared, so a search first waits for its grant and holds it until the
// previous block's tag has been read. A re-check of a running slot keeps its sample unless
// that sample's offset from the wanted time has moved by more than half a sample since the
// last check, so that tag jitter near the half-way point never moves a slot.
module dfe_slot_finder (
  input  logic        clk,
  input  logic        reset_n,

  // request
  input  logic        find_start,
  input  logic        find_abort,
  input  logic [2:0]  find_lane,
  input  logic [38:0] find_time,
  input  logic [2:0]  bandwidth,
  input  logic [19:0] period_in,
  input  logic        find_active,
  input  logic [10:0] find_position,
  input  logic [15:0] find_offset,

  // tag file
  output logic        tag_request,
  input  logic        tag_grant,
  output logic [2:0]  tag_lane,
  output logic [2:0]  tag_block,
  input  logic [38:0] tag_time,
  input  logic        tag_valid,
  input  logic        tag_early,
  input  logic [5:0]  tag_words,
  input  logic        tag_lap,

  // result
  output logic        busy,
  output logic        done,
  output logic        found,
  output logic        lost,
  output logic [10:0] position,
  output logic [15:0] offset,
  output logic        end_valid,
  output logic [9:0]  end_word,
  output logic [45:0] sample_time,
  output logic        period_valid,
  output logic [19:0] period_measured
);

  typedef enum logic [3:0] {
    FIND_IDLE,
    FIND_WAIT,
    FIND_SCAN,
    FIND_PREVIOUS,
    FIND_FETCH,
    FIND_MEASURE,
    FIND_SPAN,
    FIND_RANGE,
    FIND_DIVIDE,
    FIND_ROUND,
    FIND_RESULT,
    FIND_OFFSET,
    FIND_CHANGE,
    FIND_DECIDE
  } find_state_t;

  find_state_t state_q;
  logic        active_q;
  logic [10:0] snapshot_q;
  logic [15:0] offset_old_q;
  logic [2:0]  lane_q;
  logic [38:0] time_q;
  logic [2:0]  block_q;

  // block scan pipeline, two cycles from address to tag
  logic        issue_q;
  logic        fetch_q;
  logic [2:0]  fetch_block_q;
  logic        response_q;
  logic [2:0]  response_block_q;
  logic [38:0] distance;
  logic        candidate_q;
  logic        candidate_pending_q;
  logic [38:0] candidate_distance_q;
  logic [2:0]  candidate_block_q;
  logic        candidate_early_q;
  logic [5:0]  candidate_words_q;
  logic        candidate_lap_q;

  // best block so far
  logic        best_q;
  logic [38:0] best_distance_q;
  logic [2:0]  best_block_q;
  logic        best_early_q;
  logic [5:0]  best_words_q;
  logic        best_lap_q;

  // period and division
  logic [38:0] block_span;
  logic [38:0] span_q;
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

  // rounding
  logic [8:0]  index;
  logic [21:0] correction;
  logic [20:0] correction_q;
  logic [8:0]  index_q;

  // Offset of the slot's current sample, in 1/128 cycles. The correction and the period
  // carry 14 fraction bits.
  logic [10:0] shift;
  logic [15:0] residual;
  logic [15:0] period_x128;
  logic [15:0] offset_new_q;
  logic        near_q;
  logic [15:0] change_q;
  logic [15:0] half_period;
  logic        keep;

  assign shift = position - snapshot_q;
  assign residual = -16'($signed(correction_q) >>> 7);
  assign period_x128 = {3'd0, divisor_q[19:7]};
  assign half_period = {4'd0, divisor_q[19:8]};
  assign keep = active_q && near_q && ($signed(change_q) <= $signed(half_period))
                && ($signed(change_q) >= -$signed(half_period));

  assign distance = time_q - tag_time;
  // best tag less the previous one, both taken from the wanted time
  assign block_span = span_q - best_distance_q;
  assign trial = remainder_q - {2'b00, divisor_q};
  assign index = (quotient_q + 9'd1) >> 1;

  // accepted measured period, nominal 54400 << bandwidth within one eighth
  assign span_low = 20'd47600 << bandwidth;
  assign span_high = 21'd61200 << bandwidth;
  assign span_ok = previous_ok_q && (span_q[38:20] == '0) && (span_q[19:0] > span_low)
                   && ({1'b0, span_q[19:0]} < span_high);

  // Remainder less the divisor when we rounded up, so that the sample time comes out as
  // the wanted time less half of it.
  assign correction = {1'b0, remainder_q[21:1]} - (quotient_q[0] ? {2'b00, divisor_q} : 22'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || find_abort) begin
      state_q <= FIND_IDLE;
      issue_q <= 1'b0;
      fetch_q <= 1'b0;
      response_q <= 1'b0;
      candidate_q <= 1'b0;
      candidate_pending_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      fetch_q <= issue_q;
      fetch_block_q <= block_q;
      response_q <= fetch_q;
      response_block_q <= fetch_block_q;
      candidate_pending_q <= response_q;
      candidate_q <= response_q && tag_valid && !distance[38];
      candidate_distance_q <= distance;
      candidate_block_q <= response_block_q;
      candidate_early_q <= tag_early;
      candidate_words_q <= tag_words;
      candidate_lap_q <= tag_lap;

      case (state_q)
        FIND_IDLE: begin
          if (find_start) begin
            lane_q <= find_lane;
            time_q <= find_time;
            active_q <= find_active;
            snapshot_q <= find_position;
            offset_old_q <= find_offset;
            state_q <= FIND_WAIT;
          end
        end

        FIND_WAIT: begin
          if (tag_grant) begin
            block_q <= 3'd0;
            issue_q <= 1'b1;
            best_q <= 1'b0;
            state_q <= FIND_SCAN;
          end
        end

        FIND_SCAN: begin
          if (issue_q) begin
            block_q <= block_q + 3'd1;
            issue_q <= (block_q != 3'd7);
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
              lost <= 1'b1;
              period_valid <= 1'b0;
              done <= 1'b1;
              state_q <= FIND_IDLE;
            end
          end
        end

        FIND_PREVIOUS: begin
          state_q <= FIND_FETCH;
        end

        FIND_FETCH: begin
          state_q <= FIND_MEASURE;
        end

        FIND_MEASURE: begin
          span_q <= distance;
          previous_ok_q <= tag_valid && !tag_early;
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
            divisor_q <= period_in;
          end
          state_q <= FIND_DIVIDE;
          step_q <= 4'd0;
        end

        FIND_DIVIDE: begin
          // a time two blocks or more past the tag is not in the ring yet
          if (step_q == 4'd0) begin
            remainder_q <= {1'b0, best_distance_q[20:0]};
            if ((best_distance_q[38:21] != '0) || (best_distance_q[20:0] >= {divisor_q, 1'b0})) begin
              found <= 1'b0;
              lost <= 1'b0;
              period_valid <= measured_q;
              done <= 1'b1;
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
          correction_q <= 21'($signed(correction) >>> 1);
          state_q <= FIND_RESULT;
        end

        FIND_RESULT: begin
          lost <= best_early_q && (index_q >= {2'b00, best_words_q, 1'b0});
          found <= !index_q[8] && !(best_early_q && (index_q >= {2'b00, best_words_q, 1'b0}));
          position <= {best_lap_q, best_block_q, 7'd0} + {2'b00, index_q};
          end_valid <= best_early_q;
          end_word <= {best_lap_q, best_block_q, best_words_q};
          sample_time <= {time_q, 7'd0} - {{25{correction_q[20]}}, correction_q};
          period_valid <= measured_q;
          state_q <= FIND_OFFSET;
        end

        FIND_OFFSET: begin
          near_q <= (shift == 11'd0) || (shift == 11'd1) || (shift == 11'h7ff);
          if (shift == 11'd1) begin
            offset_new_q <= residual - period_x128;
          end else if (shift == 11'h7ff) begin
            offset_new_q <= residual + period_x128;
          end else begin
            offset_new_q <= residual;
          end
          state_q <= FIND_CHANGE;
        end

        FIND_CHANGE: begin
          change_q <= offset_new_q - offset_old_q;
          state_q <= FIND_DECIDE;
        end

        FIND_DECIDE: begin
          if (keep) begin
            position <= snapshot_q;
            offset <= offset_new_q;
          end else begin
            offset <= residual;
          end
          done <= 1'b1;
          state_q <= FIND_IDLE;
        end

        default: begin
          state_q <= FIND_IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != FIND_IDLE);
  assign tag_request = (state_q == FIND_WAIT) || (state_q == FIND_SCAN) || (state_q == FIND_PREVIOUS)
                       || (state_q == FIND_FETCH) || (state_q == FIND_MEASURE);
  assign tag_lane = lane_q;
  assign tag_block = block_q;
  assign period_measured = divisor_q;

endmodule
