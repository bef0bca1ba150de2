// Link reader. Each of the four slots reads its lane's ring from a position found from the
// block tags, so that every slot carries the sample nearest the beat time. A start takes the
// lowest slot with a ready lane as the reference, picks its sample nearest the start target
// first and takes that sample's time as the beat time, handing the search to the next ready
// slot if the reference lane drops out first, or reporting the link deferred if none is left.
// A start, an overrun or a lane that stops sends slots back to the search in the shared slot
// finder, which is repeated at every new tag of the slot's lane to follow the lanes' clocks.
module dfe_link_reader (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // link configuration
  input  logic             link_enable,
  input  logic [2:0]       link_bandwidth,
  input  logic [3:0][2:0]  slot_lane,
  input  logic [3:0]       slot_used,

  // start control, times are linear and bit 39 is not used
  input  logic             start,
  input  logic             start_join,
  input  logic             defer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]      start_target,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       slot_ready,
  output logic             anchor_valid,
  output logic [39:0]      anchor_time,
  output logic             anchor_lost,
  output logic             deferred,
  output logic [38:0]      beat_time,

  // time base
  input  logic [7:0][31:0] us_start_cycle,
  input  logic [28:0]      us_start_tsf,

  // slot finder, shared with the other readers
  output logic             find_request,
  input  logic             find_grant,
  output logic [2:0]       find_lane,
  output logic [38:0]      find_time,
  output logic [2:0]       find_bandwidth,
  output logic [19:0]      find_period,
  output logic             find_active,
  output logic             find_closed,
  output logic [10:0]      find_position,
  output logic [15:0]      find_offset,
  output logic             find_abort,
  input  logic             finder_busy,
  input  logic             finder_done,
  input  logic             finder_found,
  input  logic             finder_lost,
  input  logic             finder_hole,
  input  logic [10:0]      finder_shift,
  input  logic [15:0]      finder_offset,
  input  logic             finder_end_valid,
  input  logic [9:0]       finder_end_word,
  input  logic [45:0]      finder_sample_time,
  input  logic             finder_period_valid,
  input  logic [19:0]      finder_period,

  // block tags
  input  logic             tag_event,
  input  logic [2:0]       tag_event_lane,
  input  logic [7:0]       lane_restart,
  input  logic [7:0]       lane_flush,

  // ring read port
  output logic             rd_valid,
  output logic [2:0]       rd_lane,
  output logic [8:0]       rd_word,
  input  logic             rd_grant,
  input  logic [63:0]      rd_data,
  input  logic [7:0][9:0]  wr_pointer,

  // link port
  output logic [127:0]     link_data,
  output logic             link_valid,
  output logic [3:0]       link_lane_mask,
  output logic [39:0]      link_time,
  input  logic             link_ready,

  // status
  output logic             overrun,
  output logic             running,
  output logic             searching,
  output logic             reference_active
);

  // grant to read data, through the bank's select register
  localparam int READ_LATENCY = 2;

  // A word is readable while the writer is at most this far past it. The four words below
  // a full ring cover the pointer's publish delay and a read held by write contention.
  localparam logic [9:0] LAP_WORDS = 10'd508;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_SEARCH,
    LINK_RUN
  } link_state_t;

  link_state_t state_q;

  // bandwidth codes above 4 run as 4
  logic [2:0]  bandwidth;
  logic [19:0] period_nominal;

  assign bandwidth = (link_bandwidth > 3'd4) ? 3'd4 : link_bandwidth;
  assign period_nominal = 20'd54400 << bandwidth;

  // beat time with 14 fraction bits and the measured sample period
  logic [45:0] beat_time_q;
  logic [19:0] period_q;

  // Jumps along the link's own sample grid, by a whole number of samples. The count is
  // multiplied by the period one bit per cycle, from the top bit down.
  logic [10:0] jump_count_q;
  logic [29:0] jump_addend_q;
  logic        jumping;
  logic [29:0] step_addend;
  logic [45:0] beat_step;

  assign jumping = (jump_count_q != 11'd0);
  assign step_addend = jumping ? jump_addend_q : {10'd0, period_q};
  assign beat_step = beat_time_q + {16'd0, step_addend};

  // per slot state
  logic [3:0]        active_q;
  logic [3:0]        pending_q;
  logic [3:0][10:0]  position_q;
  logic [3:0][15:0]  offset_q;
  logic [3:0][63:0]  hold_q;
  logic [3:0]        hold_valid_q;
  logic [3:0]        next_valid_q;
  logic [3:0]        outstanding_q;
  logic [3:0]        end_valid_q;
  logic [3:0][9:0]   end_word_q;
  logic [3:0][9:0]   distance_q;
  logic [3:0][3:0]   lap_blocks_q;
  logic [3:0]        moved_q;
  logic              anchor_pending_q;
  logic              jump_pending_q;

  // Reference slot, chosen at the start among the slots whose lanes are ready. It is kept
  // while the link runs, so that a masked reference leaves the grid where it was.
  logic [1:0] reference_q;
  logic [1:0] ready_slot;
  logic       join_q;

  // Searches of a link that is starting or joining take only closed-block picks. Once it
  // runs, a slot found again may lie in the open block, because it does not set the time.
  logic       placing_q;

  always_comb begin
    ready_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_ready[slot]) begin
        ready_slot = 2'(slot);
      end
    end
  end

  // ring position checks
  logic [3:0] at_end;
  logic [3:0] next_at_end;
  logic [3:0] landed;
  logic [3:0] next_landed;
  logic [3:0] lapped;
  logic       lap_seen;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      at_end[slot] = end_valid_q[slot] && (position_q[slot][10:1] == end_word_q[slot]);
      next_at_end[slot] = end_valid_q[slot] && (position_q[slot][10:1] + 10'd1 == end_word_q[slot]);
      landed[slot] = (distance_q[slot] != 10'd0) && (distance_q[slot] < LAP_WORDS) && !moved_q[slot];
      next_landed[slot] = (distance_q[slot] > 10'd1) && (distance_q[slot] < LAP_WORDS) && !moved_q[slot];
      lapped[slot] = lap_blocks_q[slot][3] && (lap_blocks_q[slot] < 4'd14) && !moved_q[slot] && active_q[slot];
    end
  end

  assign lap_seen = (state_q == LINK_RUN) && (|lapped);

  // link events
  logic start_link;
  logic stop_link;
  logic flush;
  logic search_over;

  assign start_link = start && link_enable;
  assign stop_link = (!link_enable || defer) && (state_q != LINK_IDLE);
  assign search_over = (state_q == LINK_SEARCH) && !anchor_pending_q && !(|(pending_q & slot_used))
                       && !finder_busy && !finder_done;
  assign flush = start_link || stop_link || lap_seen;

  // A reference lane that stops being ready before the pick aborts its search. A result in
  // the same cycle is taken first.
  logic reference_gone;

  assign reference_gone = (state_q == LINK_SEARCH) && anchor_pending_q && !slot_ready[reference_q]
                          && !flush && !finder_done;
  assign find_abort = flush || reference_gone;

  // search launch
  logic [3:0] search_ready;
  logic       search_launch;
  logic [1:0] search_slot;
  logic [1:0] finder_slot_q;
  logic       overrun_jump_q;

  always_comb begin
    if (anchor_pending_q) begin
      search_ready = pending_q & slot_used & (4'd1 << reference_q);
    end else begin
      search_ready = pending_q & slot_used;
    end
    search_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (search_ready[slot]) begin
        search_slot = 2'(slot);
      end
    end
  end

  // No search starts in the cycle a result lands, because its snapshot would miss that
  // result's shift and the next result would apply the shift a second time. None starts
  // during a jump either, since the beat time is still moving.
  assign find_request = (state_q != LINK_IDLE) && !finder_busy && !finder_done && (|search_ready) && !flush
                        && !reference_gone && !jumping && !overrun_jump_q;
  assign search_launch = find_request && find_grant;
  assign find_lane = slot_lane[search_slot];
  assign find_time = beat_time_q[45:7];
  assign find_bandwidth = bandwidth;
  assign find_period = period_q;
  assign find_active = active_q[search_slot];
  assign find_closed = placing_q;
  assign find_position = position_q[search_slot];
  assign find_offset = offset_q[search_slot];

  always_ff @(posedge clk) begin
    if (search_launch) begin
      finder_slot_q <= search_slot;
    end
  end

  // A search is spoiled when its slot loses the lane it was launched for, or that lane is
  // flushed or restarts before the result, because the result rests on the lane's tags from
  // before. Its result is dropped, and the slot is searched for at the lane's next tag.
  logic [2:0] search_lane_q;
  logic       spoiled_q;
  logic       spoiled;

  assign spoiled = lane_flush[search_lane_q] || lane_restart[search_lane_q] || !slot_used[finder_slot_q]
                   || (slot_lane[finder_slot_q] != search_lane_q);

  always_ff @(posedge clk) begin
    if (search_launch) begin
      search_lane_q <= find_lane;
      spoiled_q <= lane_flush[find_lane] || lane_restart[find_lane];
    end else if (spoiled) begin
      spoiled_q <= 1'b1;
    end
  end

  // search results
  logic        result;
  logic        result_anchor;
  logic [3:0]  result_moves;

  assign result = finder_done && !flush && !spoiled_q && !spoiled;
  assign result_anchor = result && anchor_pending_q;

  // An anchor that falls before its lane's restart, or into the gap of a block the lane
  // closed early, has no sample to take. The link then keeps its target as its time and
  // its grid, and the reference slot is searched for again at the lane's new tags.
  logic anchor_hole;

  assign anchor_hole = finder_lost && finder_hole;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      result_moves[slot] = result && (finder_slot_q == 2'(slot))
                           && (!finder_found || !active_q[slot] || (finder_shift != 11'd0));
    end
  end

  // A slot that a re-check moves is masked for the next beat, so that the baseband never
  // takes the jump in its sample sequence for continuous data.
  logic [3:0] refound_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!reset_n) begin
        refound_q[slot] <= 1'b0;
      end else if (result && (finder_slot_q == 2'(slot)) && finder_found && active_q[slot]
                   && (finder_shift != 11'd0)) begin
        refound_q[slot] <= 1'b1;
      end else if (assemble) begin
        refound_q[slot] <= 1'b0;
      end
    end
  end

  // A slot that stops being active, other than by a start, a stop or an overrun, is masked
  // for the next beat, unless a beat is assembled while it is inactive. Its samples resume
  // at another point, or come from another lane, so that without that beat a port held
  // through the change would pass from one to the other in consecutive unmasked beats.
  logic [3:0] active_last_q;
  logic       flush_last_q;
  logic [3:0] gap_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_last_q <= '0;
      flush_last_q <= 1'b0;
      gap_q <= '0;
    end else begin
      active_last_q <= active_q;
      flush_last_q <= flush;
      for (int slot = 0; slot < 4; slot++) begin
        if (flush || assemble) begin
          gap_q[slot] <= 1'b0;
        end else if (active_last_q[slot] && !active_q[slot] && !flush_last_q) begin
          gap_q[slot] <= 1'b1;
        end
      end
    end
  end

  // A running link whose every slot is lost, or that has no lane left, goes on with masked
  // beats, paced so that its time keeps the lag behind the core cycle count that it had with
  // its last active slot.
  // The grid then runs on at the sample rate, and each slot is found again at a new tag of
  // its lane once the link time has passed the lane's restart. A search that finds the link
  // time overwritten instead moves the time on by half a ring, and the lag follows the jump.
  // Twenty bits cover a port hold of several laps at 20 MS/s.
  logic [19:0] cycle_q;
  logic [19:0] lag_q;
  logic [19:0] lag_now;
  logic        lag_reached;
  logic        masked_ready_q;
  logic        jumped_q;
  logic        run_lost;
  logic        jump_lost;

  assign lag_now = cycle_q - beat_time_q[33:14];
  assign lag_reached = $signed(lag_now - lag_q) >= 0;
  assign run_lost = result && (state_q == LINK_RUN) && !(|active_q) && !finder_found && finder_lost
                    && !finder_hole;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_q <= '0;
      lag_q <= '0;
      masked_ready_q <= 1'b0;
      jumped_q <= 1'b0;
    end else begin
      cycle_q <= cycle_q + 20'd1;
      jumped_q <= jumping;
      if ((|active_q) || jumped_q) begin
        lag_q <= lag_now;
      end
      // The flag lags the beat time by a cycle, so it is held low after every beat, and
      // through a jump.
      masked_ready_q <= lag_reached && !assemble && !jumping && !jump_lost;
    end
  end

  // beat assembly
  logic         beat_space;
  logic         assemble;
  logic [127:0] beat_data;

  assign assemble = (state_q == LINK_RUN) && ((|active_q) || masked_ready_q)
                    && ((hold_valid_q | ~active_q) == 4'hf) && beat_space && !lap_seen;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!active_q[slot] || refound_q[slot] || gap_q[slot]) begin
        beat_data[32 * slot +: 32] = 32'd0;
      end else if (position_q[slot][0]) begin
        beat_data[32 * slot +: 32] = hold_q[slot][63:32];
      end else begin
        beat_data[32 * slot +: 32] = hold_q[slot][31:0];
      end
    end
  end

  // Link state. A link with no ready slot at its start, or none left before its pick, is
  // deferred. A join whose target has been overwritten waits in the search for a new one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= LINK_IDLE;
      anchor_pending_q <= 1'b0;
      jump_pending_q <= 1'b0;
      overrun <= 1'b0;
      anchor_valid <= 1'b0;
      anchor_lost <= 1'b0;
      deferred <= 1'b0;
      reference_q <= 2'd0;
      join_q <= 1'b0;
      placing_q <= 1'b0;
    end else begin
      overrun <= lap_seen;
      anchor_valid <= result_anchor && (finder_found || anchor_hole);
      anchor_lost <= result_anchor && join_q && finder_lost && !finder_hole;
      deferred <= (start_link || reference_gone) && !(|slot_ready);
      if (start_link) begin
        state_q <= (|slot_ready) ? LINK_SEARCH : LINK_IDLE;
        anchor_pending_q <= |slot_ready;
        jump_pending_q <= 1'b0;
        reference_q <= ready_slot;
        join_q <= start_join;
        placing_q <= |slot_ready;
      end else if (stop_link) begin
        state_q <= LINK_IDLE;
        anchor_pending_q <= 1'b0;
        placing_q <= 1'b0;
      end else if (reference_gone) begin
        state_q <= (|slot_ready) ? LINK_SEARCH : LINK_IDLE;
        anchor_pending_q <= |slot_ready;
        reference_q <= ready_slot;
        placing_q <= |slot_ready;
      end else if (lap_seen) begin
        state_q <= LINK_SEARCH;
        jump_pending_q <= 1'b0;
      end else if (result_anchor) begin
        anchor_pending_q <= !finder_found && !anchor_hole;
      end else if (result && !finder_found && finder_lost && (state_q == LINK_SEARCH)) begin
        jump_pending_q <= 1'b1;
      end else if (search_over && (|active_q)) begin
        state_q <= LINK_RUN;
        placing_q <= 1'b0;
      end else if (search_over && jump_pending_q) begin
        jump_pending_q <= 1'b0;
      end
    end
  end

  // Overrun skip. Every slot that was active needs the samples up to the start of the block
  // its writer is in, and the link skips the largest of these, so that every sample of its
  // next beat lies in a block being written.
  logic [3:0]       skip_slots_q;
  logic [3:0][10:0] slot_skip;
  logic [10:0]      skip_low;
  logic [10:0]      skip_high;
  logic [10:0]      overrun_skip;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (skip_slots_q[slot] && (lap_blocks_q[slot] < 4'd14)) begin
        slot_skip[slot] = {lap_blocks_q[slot], 7'd0} - {4'd0, position_q[slot][6:0]};
      end else begin
        slot_skip[slot] = 11'd0;
      end
    end
    skip_low = (slot_skip[1] > slot_skip[0]) ? slot_skip[1] : slot_skip[0];
    skip_high = (slot_skip[3] > slot_skip[2]) ? slot_skip[3] : slot_skip[2];
    overrun_skip = (skip_high > skip_low) ? skip_high : skip_low;
  end

  // An anchor search that finds its time overwritten, a search that lost every slot, or a
  // running link with no active slot whose search finds its time overwritten, moves on by
  // half a ring.
  assign jump_lost = !flush && ((result_anchor && finder_lost && !finder_hole && !join_q)
                                || (search_over && !(|active_q) && jump_pending_q) || run_lost);

  always_ff @(posedge clk) begin
    if (lap_seen) begin
      skip_slots_q <= active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start_link || stop_link) begin
      overrun_jump_q <= 1'b0;
      jump_count_q <= '0;
    end else if (lap_seen) begin
      overrun_jump_q <= 1'b1;
      jump_count_q <= '0;
    end else if (overrun_jump_q) begin
      overrun_jump_q <= 1'b0;
      jump_count_q <= overrun_skip;
    end else if (jump_lost) begin
      jump_count_q <= 11'd512;
    end else if (jumping) begin
      jump_count_q <= {jump_count_q[9:0], 1'b0};
    end
    if (lap_seen || jump_lost) begin
      jump_addend_q <= {period_q, 10'd0};
    end else if (jumping) begin
      jump_addend_q <= {1'b0, jump_addend_q[29:1]};
    end
  end

  // beat time and period
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_time_q <= '0;
      period_q <= 20'd54400;
    end else if (start_link) begin
      beat_time_q <= {start_target[38:0], 7'd0};
      period_q <= period_nominal;
    end else if (jumping) begin
      if (jump_count_q[10]) begin
        beat_time_q <= beat_step;
      end
    end else if (!flush) begin
      if (result_anchor && finder_found) begin
        beat_time_q <= finder_sample_time;
      end else if (assemble) begin
        beat_time_q <= beat_step;
      end
      if (result && finder_period_valid && (finder_slot_q == reference_q)) begin
        period_q <= finder_period;
      end
    end
  end

  assign anchor_time = {1'b0, beat_time_q[45:7]};
  assign beat_time = beat_time_q[45:7];

  // Slots. A slot that another lane takes over is cleared as if its lane had restarted,
  // and waits for the new lane's next tag.
  logic [3:0][2:0] slot_lane_q;
  logic [3:0]      lane_changed;
  logic [3:0]      lane_tagged;
  logic [3:0]      lane_restarted;
  logic [3:0]      lane_held;

  always_ff @(posedge clk) begin
    slot_lane_q <= slot_lane;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      lane_changed[slot] = (slot_lane[slot] != slot_lane_q[slot]);
      lane_tagged[slot] = tag_event && (tag_event_lane == slot_lane[slot]);
      lane_restarted[slot] = lane_restart[slot_lane[slot]];
      lane_held[slot] = lane_flush[slot_lane[slot]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= '0;
      pending_q <= '0;
      end_valid_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (start_link || lap_seen) begin
          active_q[slot] <= 1'b0;
          pending_q[slot] <= slot_used[slot];
        end else if (stop_link || !slot_used[slot]) begin
          active_q[slot] <= 1'b0;
          pending_q[slot] <= 1'b0;
        end else begin
          if (result && (finder_slot_q == 2'(slot))) begin
            active_q[slot] <= finder_found && !lane_held[slot];
            end_valid_q[slot] <= finder_found && finder_end_valid;
            end_word_q[slot] <= finder_end_word;
            offset_q[slot] <= finder_offset;
          end else if (lane_changed[slot] || lane_restarted[slot] || lane_held[slot] || at_end[slot]) begin
            active_q[slot] <= 1'b0;
          end
          if (lane_tagged[slot]) begin
            pending_q[slot] <= 1'b1;
          end else if (lane_changed[slot]) begin
            pending_q[slot] <= 1'b0;
          end else if (search_launch && (search_slot == 2'(slot))) begin
            pending_q[slot] <= 1'b0;
          end else if (result_anchor && finder_lost && !join_q && (finder_slot_q == 2'(slot))) begin
            pending_q[slot] <= 1'b1;
          end else if (reference_gone && (ready_slot == 2'(slot))) begin
            pending_q[slot] <= 1'b1;
          end else if ((search_over && !(|active_q) && jump_pending_q) || run_lost) begin
            pending_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Positions move with every beat, also for slots that are not active, so that a search
  // result can be applied as a shift against the position it started from.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!reset_n) begin
        position_q[slot] <= 11'd0;
      end else if (result && (finder_slot_q == 2'(slot)) && finder_found) begin
        position_q[slot] <= position_q[slot] + 11'(assemble) + finder_shift;
      end else if (assemble) begin
        position_q[slot] <= position_q[slot] + 11'd1;
      end
    end
  end

  // block of each slot's writer that holds its last written word
  logic [3:0][9:0] slot_pointer;
  logic [3:0][3:0] written_block;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_pointer[slot] = wr_pointer[slot_lane[slot]];
      written_block[slot] = slot_pointer[slot][9:6] - 4'(slot_pointer[slot][5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      moved_q[slot] <= result_moves[slot] || (assemble && position_q[slot][0]);
      distance_q[slot] <= slot_pointer[slot] - position_q[slot][10:1];
      lap_blocks_q[slot] <= written_block[slot] - position_q[slot][10:7];
    end
  end

  // read requests
  logic [3:0] read_ready;
  logic [1:0] read_slot;
  logic       request_q;
  logic [1:0] request_slot_q;
  logic [2:0] request_lane_q;
  logic [9:0] request_word_q;
  logic       granted;

  assign granted = request_q && rd_grant;

  // A slot fetches its current word, and once that is held, the word after it, so that the
  // next read overlaps the two beats that use the current one.
  logic [3:0]       fetch_ready;
  logic [3:0][9:0]  fetch_word;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (hold_valid_q[slot]) begin
        fetch_ready[slot] = !next_valid_q[slot] && next_landed[slot] && !next_at_end[slot];
      end else begin
        fetch_ready[slot] = landed[slot] && !at_end[slot];
      end
      fetch_word[slot] = position_q[slot][10:1] + 10'(hold_valid_q[slot]);
      read_ready[slot] = active_q[slot] && !outstanding_q[slot] && fetch_ready[slot]
                         && !(request_q && (request_slot_q == 2'(slot)));
    end
    read_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (read_ready[slot]) begin
        read_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || stop_link) begin
      request_q <= 1'b0;
    end else if (!request_q || rd_grant) begin
      request_q <= |read_ready;
      request_slot_q <= read_slot;
      request_lane_q <= slot_lane[read_slot];
      request_word_q <= fetch_word[read_slot];
    end
  end

  assign rd_valid = request_q;
  assign rd_lane = request_lane_q;
  assign rd_word = request_word_q[8:0];

  // reads in flight
  logic [READ_LATENCY-1:0]      flight_valid_q;
  logic [READ_LATENCY-1:0][1:0] flight_slot_q;
  logic [READ_LATENCY-1:0][9:0] flight_word_q;
  logic                         arrival;
  logic [1:0]                   arrival_slot;
  logic [9:0]                   arrival_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[READ_LATENCY-2:0], granted};
    end
    flight_slot_q <= {flight_slot_q[READ_LATENCY-2:0], request_slot_q};
    flight_word_q <= {flight_word_q[READ_LATENCY-2:0], request_word_q};
  end

  assign arrival = flight_valid_q[READ_LATENCY-1];
  assign arrival_slot = flight_slot_q[READ_LATENCY-1];
  assign arrival_word = flight_word_q[READ_LATENCY-1];

  // A word only fills a register if the slot still wants it, because a search may have
  // moved the slot while the read was in flight. When a beat uses up the current word, the
  // next one moves down, or an arriving next word goes straight to the hold register.
  logic [3:0] word_used;
  logic [3:0] arrive_current;
  logic [3:0] arrive_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      word_used[slot] = assemble && position_q[slot][0];
      arrive_current[slot] = arrival && (arrival_slot == 2'(slot)) && (arrival_word == position_q[slot][10:1]);
      arrive_next[slot] = arrival && (arrival_slot == 2'(slot))
                          && (arrival_word == position_q[slot][10:1] + 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= '0;
      hold_valid_q <= '0;
      next_valid_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (granted && (request_slot_q == 2'(slot))) begin
          outstanding_q[slot] <= 1'b1;
        end else if (arrival && (arrival_slot == 2'(slot))) begin
          outstanding_q[slot] <= 1'b0;
        end
        if (result_moves[slot]) begin
          hold_valid_q[slot] <= 1'b0;
          next_valid_q[slot] <= 1'b0;
        end else if (word_used[slot]) begin
          hold_valid_q[slot] <= next_valid_q[slot] || arrive_next[slot];
          next_valid_q[slot] <= 1'b0;
        end else begin
          if (arrive_current[slot]) begin
            hold_valid_q[slot] <= 1'b1;
          end
          if (arrive_next[slot]) begin
            next_valid_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // word registers on gated clocks, one pair per slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_word
    logic hold_clock;
    logic next_clock;

    dfe_clock_gate u_hold_gate (
      .clk_in(clk),
      .enable(arrive_current[slot] || (word_used[slot] && (next_valid_q[slot] || arrive_next[slot]))),
      .test_enable(scan_en),
      .clk_out(hold_clock)
    );

    dfe_clock_gate u_next_gate (
      .clk_in(clk),
      .enable(arrive_next[slot]),
      .test_enable(scan_en),
      .clk_out(next_clock)
    );

    logic [63:0] hold_word_q;
    logic [63:0] next_word_q;

    always_ff @(posedge hold_clock) begin
      if (word_used[slot] && next_valid_q[slot]) begin
        hold_word_q <= next_word_q;
      end else begin
        hold_word_q <= rd_data;
      end
    end

    always_ff @(posedge next_clock) begin
      next_word_q <= rd_data;
    end

    assign hold_q[slot] = hold_word_q;
  end

  // TSF time of the next beat. The conversion runs on every cycle, and a tag that changes
  // with the beat time tells the buffer which results belong to which beat.
  logic        time_moves;
  logic [3:0]  time_tag_q;
  logic        fast_valid;
  logic [3:0]  fast_tag;
  logic [39:0] fast_tsf;
  logic        slow_valid;
  logic [3:0]  slow_tag;
  logic [39:0] slow_tsf;

  assign time_moves = start_link || jumping || (!flush && ((result_anchor && finder_found) || assemble));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_tag_q <= 4'd0;
    end else if (time_moves) begin
      time_tag_q <= time_tag_q + 4'd1;
    end
  end

  dfe_time_convert u_time_convert (
    .clk(clk),
    .time_in({1'b0, beat_time_q[45:7]}),
    .us_start_cycle(us_start_cycle),
    .us_start_tsf(us_start_tsf),
    .valid_in(reset_n),
    .tag_in(time_tag_q),
    .fast_valid(fast_valid),
    .fast_tag(fast_tag),
    .fast_out(fast_tsf),
    .time_valid(slow_valid),
    .time_tag(slow_tag),
    .time_out(slow_tsf)
  );

  // beat buffer and link port
  logic link_valid_q;

  dfe_prefetch_buffer u_prefetch_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .flush(flush),
    .beat_write(assemble),
    .beat_data(beat_data),
    .beat_mask(active_q & ~refound_q & ~gap_q),
    .beat_tag(time_tag_q),
    .beat_space(beat_space),
    .fast_valid(fast_valid),
    .fast_tag(fast_tag),
    .fast_time(fast_tsf),
    .slow_valid(slow_valid),
    .slow_tag(slow_tag),
    .slow_time(slow_tsf),
    .out_data(link_data),
    .out_valid(link_valid_q),
    .out_mask(link_lane_mask),
    .out_time(link_time),
    .out_ready(link_ready)
  );

  // valid falls with the reset itself, not at the next edge
  assign link_valid = link_valid_q && reset_n;

  // status
  assign running = (state_q == LINK_RUN);
  assign reference_active = (state_q == LINK_RUN) && active_q[reference_q];
  assign searching = (state_q == LINK_SEARCH) || ((state_q == LINK_RUN) && (|(slot_used & ~active_q)));

endmodule
