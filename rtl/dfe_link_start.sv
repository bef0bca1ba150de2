// Link start control. A start waits until one enabled link has a ready lane, converts the
// start time from TSF to linear time, and defers the enabled links that have no ready lane.
// The others start one at a time, fastest first, each aiming at the start time, at the first
// link's sample, or at the middle of the window in which it lies within one sample of the
// slower link of each pair. While links run, a deferred or newly enabled link, or one whose
// bandwidth changed, joins them by the same window around the next beat of the slowest
// running link, leaving them untouched.
module dfe_link_start (
  input  logic                 clk,
  input  logic                 reset_n,

  // register block
  input  logic                 start_request,
  input  logic [39:0]          start_time,
  output logic                 start_done,

  // configuration and lanes
  input  logic [2:0]           link_enable,
  input  logic [2:0][2:0]      link_bandwidth,
  input  logic [2:0][3:0]      slot_used,
  input  logic [2:0][3:0][2:0] slot_lane,
  input  logic [7:0][1:0]      lane_blocks_closed,
  input  logic [7:0]           lane_flush,
  output logic [2:0][3:0]      slot_ready,

  // time base
  input  logic [31:0]          cycle_count,
  input  logic [7:0][31:0]     us_start_cycle,
  input  logic [28:0]          us_start_tsf,

  // readers, times are linear and bit 39 is not used
  output logic [2:0]           link_start,
  output logic                 link_join,
  output logic [2:0]           link_defer,
  output logic [39:0]          link_target,
  input  logic [2:0]           anchor_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][39:0]     anchor_time,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]           anchor_lost,
  input  logic [2:0]           deferred,
  input  logic [2:0][38:0]     beat_time,
  input  logic [2:0]           reference_active
);

  import dfe_pkg::*;

  typedef enum logic [4:0] {
    START_IDLE,
    START_LANES,
    START_HISTORY,
    START_CONVERT,
    START_FLOOR,
    START_CLAMP,
    START_NEXT,
    START_EDGES,
    START_MIDDLE,
    START_TARGET,
    START_LAUNCH,
    START_WAIT,
    START_DONE,
    JOIN_PICK,
    JOIN_TAKE,
    JOIN_REDUCE,
    JOIN_RELOAD
  } start_state_t;

  start_state_t state_q;
  logic [28:0]  us_delta_q;
  logic         us_parity_q;
  logic [38:0]  now_q;
  logic         restart_q;
  logic [1:0]   settle_q;
  logic         requested_q;
  logic         release_q;
  logic [2:0]   step_q;
  logic [38:0]  target_q;
  logic [38:0]  floor_q;
  logic [38:0]  coarse_q;

  // A lane is ready once it has closed two full blocks since its restart. The count is
  // cleared a cycle after the flush rises, so the flush is taken as well.
  logic [7:0]      lane_ready;
  logic [2:0][3:0] slot_ready_q;
  logic [2:0]      link_ready;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_ready[lane] = lane_blocks_closed[lane][1] && !lane_flush[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_ready_q <= '0;
    end else begin
      for (int link = 0; link < 3; link++) begin
        for (int slot = 0; slot < 4; slot++) begin
          slot_ready_q[link][slot] <= slot_used[link][slot] && lane_ready[slot_lane[link][slot]];
        end
      end
    end
  end

  assign slot_ready = slot_ready_q;

  // Bandwidth changes. A new code restarts the link's lanes, but their flush reaches
  // slot_ready_q three cycles later, so the link is kept out of starts and joins for four
  // more cycles. It would otherwise be launched on blocks of the old rate.
  logic [2:0][2:0] code;
  logic [2:0][2:0] code_q;
  logic [2:0]      code_change;
  logic [2:0][3:0] change_hold_q;
  logic [2:0]      rate_held;
  logic [2:0]      rate_stop;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      code[link] = (link_bandwidth[link] > BW_20) ? BW_20 : link_bandwidth[link];
      code_change[link] = (code[link] != code_q[link]);
      rate_held[link] = code_change[link] || (|change_hold_q[link]);
      rate_stop[link] = code_change[link] && link_enable[link];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_q <= '0;
      change_hold_q <= '0;
    end else begin
      code_q <= code;
      for (int link = 0; link < 3; link++) begin
        change_hold_q[link] <= {change_hold_q[link][2:0], code_change[link]};
      end
    end
  end

  // links that can start, and the fastest of them
  logic [2:0] fastest;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      link_ready[link] = link_enable[link] && (|slot_ready_q[link]) && !rate_held[link];
    end
    fastest = BW_20;
    for (int link = 2; link >= 0; link--) begin
      if (link_ready[link] && (code[link] < fastest)) begin
        fastest = code[link];
      end
    end
  end

  // Links started so far. Once the first link has picked its sample, target_q holds that
  // sample's time, and the second link's sample is kept as its distance from it.
  logic [2:0]  waiting_q;
  logic [1:0]  current_q;
  logic [1:0]  started_q;
  logic [2:0]  first_code_q;
  logic [2:0]  second_code_q;
  logic [23:0] difference_q;

  // start order, the lowest code first and the lowest link at one code
  logic [1:0] next;
  logic [2:0] next_code;

  always_comb begin
    next = 2'd0;
    next_code = 3'd7;
    for (int link = 0; link < 3; link++) begin
      if (waiting_q[link] && (code[link] < next_code)) begin
        next = 2'(link);
        next_code = code[link];
      end
    end
  end

  // Window of the third link, relative to the first link's time, in 1/128 cycles. Each
  // pair allows one output sample of its slower link, 425/128 cycles << code.
  logic [2:0]  code_first;
  logic [2:0]  code_second;
  logic [12:0] width_first;
  logic [12:0] width_second;
  logic [12:0] width_first_q;
  logic [12:0] width_second_q;
  logic [24:0] low_first;
  logic [24:0] low_second;
  logic [24:0] high_first;
  logic [24:0] high_second;
  logic [24:0] low_q;
  logic [24:0] high_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] middle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] middle_q;
  logic [38:0] middle_wide;
  logic [20:0] target_low;
  logic        target_carry_q;

  assign code_first = (code[next] > first_code_q) ? code[next] : first_code_q;
  assign code_second = (code[next] > second_code_q) ? code[next] : second_code_q;
  assign width_first = 13'd425 << code_first;
  assign width_second = 13'd425 << code_second;
  assign low_first = -{12'd0, width_first_q};
  assign low_second = {difference_q[23], difference_q} - {12'd0, width_second_q};
  assign high_first = {12'd0, width_first_q};
  assign high_second = {difference_q[23], difference_q} + {12'd0, width_second_q};
  assign middle = low_q + high_q;
  assign middle_wide = {{15{middle_q[23]}}, middle_q};
  assign target_low = {1'b0, target_q[19:0]} + {1'b0, middle_wide[19:0]};

  // Running links and their offsets, each link's reference time less that of the first link
  // of its start, in 1/128 cycles. A decided link's offset is its reference time less base_q.
  logic [2:0]       running_q;
  logic [2:0][23:0] offset_q;
  logic [23:0]      base_q;
  logic [23:0]      anchor_offset;

  assign anchor_offset = anchor_time[current_q][23:0] - base_q;

  // Join. R is the running link with the slowest rate, the lowest link at one code, and M
  // the other running link if there is one. T is the time of R's next beat.
  logic [2:0]  join_ready;
  logic [1:0]  slowest;
  logic [2:0]  slowest_code;
  logic [2:0]  others;
  logic [1:0]  other;
  logic        joining_q;
  logic [1:0]  join_reference_q;
  logic [1:0]  join_other_q;
  logic        join_pair_q;
  logic [38:0] join_time_q;
  logic [38:0] join_step;

  assign join_ready = link_ready & ~running_q;
  assign join_step = {19'd0, 20'd54400 << first_code_q};

  always_comb begin
    slowest = 2'd0;
    slowest_code = 3'd0;
    for (int link = 2; link >= 0; link--) begin
      if (running_q[link] && (code[link] >= slowest_code)) begin
        slowest = 2'(link);
        slowest_code = code[link];
      end
    end
    others = running_q & ~(3'd1 << slowest);
    other = others[2] ? 2'd2 : (others[1] ? 2'd1 : 2'd0);
  end

  // The other link's point, T plus its offset less R's, is brought to within half a sample
  // of that link from T by whole nominal samples, 2^k samples at a time for k = 7 down to 0.
  // A start or a join moves an offset by about one and a half samples of the slowest link
  // at most, far inside the 128 samples that the steps cover.
  logic [19:0] reduce_step_q;
  logic [2:0]  reduce_count_q;
  logic [23:0] reduce_half;
  logic        reduce_down;
  logic        reduce_up;

  assign reduce_half = {5'd0, reduce_step_q[19:1]};
  assign reduce_down = ($signed(difference_q) > $signed(reduce_half));
  assign reduce_up = ($signed(difference_q) < -$signed(reduce_half));

  // Stale limit behind the current time, in 1/128 cycles. The newest written sample lies the
  // lane delay before the current time, and one block of the fastest link goes further back.
  logic [19:0] stale_x128;

  always_comb begin
    case (fastest)
      BW_320: stale_x128 = 20'(54400 - LANE_DELAY_X128[0]);
      BW_160: stale_x128 = 20'(108800 - LANE_DELAY_X128[1]);
      BW_80: stale_x128 = 20'(217600 - LANE_DELAY_X128[2]);
      BW_40: stale_x128 = 20'(435200 - LANE_DELAY_X128[3]);
      default: stale_x128 = 20'(870400 - LANE_DELAY_X128[4]);
    endcase
  end

  // TSF to linear. A microsecond inside the history uses its own start. A later one counts
  // forward from the newest start and an older one back from the oldest, at 1062.5 cycles
  // per microsecond, 2125 x 64 in the time's 1/128 cycle units.
  logic        us_future;
  logic        us_old;
  logic [2:0]  history_index;
  logic [31:0] history_cycle;
  logic [38:0] coarse;
  logic [28:0] us_older;

  assign us_future = !us_delta_q[28];
  assign us_old = us_delta_q[28] && (us_delta_q < 29'h1FFF_FFF9);
  assign us_older = us_delta_q + 29'd7;

  always_comb begin
    if (us_future) begin
      history_index = 3'd0;
      coarse = {10'd0, us_delta_q};
    end else if (us_old) begin
      history_index = 3'd7;
      coarse = {{10{1'b1}}, us_older};
    end else begin
      history_index = 3'(-us_delta_q[2:0]);
      coarse = '0;
    end
  end

  assign history_cycle = us_start_cycle[history_index] + {21'd0, start_time[10:0]};

  logic [38:0] coarse_term;

  always_comb begin
    case (step_q)
      3'd0: coarse_term = coarse_q << 17;
      3'd1: coarse_term = coarse_q << 12;
      3'd2: coarse_term = coarse_q << 9;
      3'd3: coarse_term = coarse_q << 8;
      default: coarse_term = coarse_q << 6;
    endcase
  end

  logic late;
  logic new_request;

  assign late = ($signed(target_q - floor_q) < 39'sd0);
  assign new_request = start_request && !release_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= START_IDLE;
      restart_q <= 1'b1;
      settle_q <= '0;
      requested_q <= 1'b0;
      release_q <= 1'b0;
      waiting_q <= '0;
      running_q <= '0;
      offset_q <= '0;
      base_q <= '0;
      joining_q <= 1'b0;
      join_reference_q <= 2'd0;
      join_other_q <= 2'd0;
      join_pair_q <= 1'b0;
      join_time_q <= '0;
      reduce_step_q <= '0;
      reduce_count_q <= '0;
      link_start <= '0;
      link_join <= 1'b0;
      link_defer <= '0;
      start_done <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      running_q <= running_q & link_enable;
      link_start <= '0;
      link_defer <= '0;
      start_done <= 1'b0;
      if (!start_request) begin
        release_q <= 1'b0;
      end

      // A start request drops a join, and the start then takes the joining link along. Its
      // reader may already search for the join's target, so every link that does not run
      // is stopped here.
      if (joining_q && new_request) begin
        joining_q <= 1'b0;
        waiting_q <= '0;
        link_defer <= link_enable & ~running_q;
        state_q <= START_IDLE;
      end else begin
        case (state_q)
          // The link enables come out of reset a cycle after the core, so a restart waits
          // for them before it decides that no link is enabled.
          START_IDLE: begin
            if (settle_q[1] && restart_q && !(|link_enable)) begin
              restart_q <= 1'b0;
            end else if (settle_q[1] && (restart_q || new_request)) begin
              requested_q <= !restart_q;
              state_q <= START_LANES;
            end else if (settle_q[1] && (|running_q) && (|join_ready)) begin
              waiting_q <= join_ready;
              joining_q <= 1'b1;
              state_q <= JOIN_PICK;
            end
          end

          START_LANES: begin
            if (restart_q && !(|link_enable)) begin
              restart_q <= 1'b0;
              state_q <= START_IDLE;
            end else if (!restart_q && !start_request) begin
              state_q <= START_IDLE;
            end else if ((|link_ready) || !(|link_enable)) begin
              us_delta_q <= start_time[39:11] - us_start_tsf;
              us_parity_q <= us_start_tsf[0];
              state_q <= requested_q ? START_HISTORY : START_FLOOR;
            end
          end

          // A microsecond that begins between the two steps shifts the history, so we go back.
          START_HISTORY: begin
            if (us_parity_q != us_start_tsf[0]) begin
              state_q <= START_LANES;
            end else begin
              target_q <= {history_cycle, 7'd0};
              coarse_q <= coarse;
              step_q <= 3'd0;
              state_q <= START_CONVERT;
            end
          end

          START_CONVERT: begin
            target_q <= target_q + coarse_term;
            step_q <= step_q + 3'd1;
            if (step_q == 3'd4) begin
              state_q <= START_FLOOR;
            end
          end

          START_FLOOR: begin
            now_q <= {cycle_count, 7'd0};
            floor_q <= {cycle_count, 7'd0} - {19'd0, stale_x128};
            state_q <= START_CLAMP;
          end

          // The links of the start are fixed here. One whose lane becomes ready later joins
          // after the start, since its target could by then have left a faster ring.
          START_CLAMP: begin
            if (!requested_q || late) begin
              target_q <= now_q;
            end
            waiting_q <= link_ready;
            link_defer <= link_enable & ~link_ready;
            running_q <= '0;
            started_q <= 2'd0;
            state_q <= START_NEXT;
          end

          START_NEXT: begin
            current_q <= next;
            waiting_q[next] <= 1'b0;
            width_first_q <= width_first;
            width_second_q <= width_second;
            if (waiting_q == 3'd0) begin
              state_q <= START_DONE;
            end else if (started_q == 2'd2) begin
              state_q <= START_EDGES;
            end else begin
              state_q <= START_LAUNCH;
            end
          end

          START_EDGES: begin
            low_q <= ($signed(low_second) > $signed(low_first)) ? low_second : low_first;
            high_q <= ($signed(high_second) < $signed(high_first)) ? high_second : high_first;
            state_q <= START_MIDDLE;
          end

          START_MIDDLE: begin
            middle_q <= middle[24:1];
            state_q <= START_TARGET;
          end

          // the first link's time plus the middle, low half first
          START_TARGET: begin
            target_q[19:0] <= target_low[19:0];
            target_carry_q <= target_low[20];
            state_q <= START_LAUNCH;
          end

          START_LAUNCH: begin
            if (started_q == 2'd2) begin
              target_q[38:20] <= target_q[38:20] + middle_wide[38:20] + {18'd0, target_carry_q};
            end
            link_start[current_q] <= 1'b1;
            link_join <= joining_q;
            state_q <= START_WAIT;
          end

          // A link that is disabled while it searches, deferred, or given a new bandwidth is
          // left out. A launch in or just after the cycle of a bandwidth change reaches the
          // reader after its stop, so the reader is stopped again. A join whose target has
          // been overwritten moves T on by 128 samples of R, a whole number of samples of
          // every running link, and launches again.
          START_WAIT: begin
            if (rate_held[current_q]) begin
              link_defer[current_q] <= 1'b1;
              state_q <= START_NEXT;
            end else if (!link_enable[current_q] || deferred[current_q]) begin
              state_q <= START_NEXT;
            end else if (anchor_valid[current_q]) begin
              running_q[current_q] <= 1'b1;
              if (!joining_q && (started_q == 2'd0)) begin
                target_q <= anchor_time[current_q][38:0];
                base_q <= anchor_time[current_q][23:0];
                offset_q[current_q] <= '0;
                first_code_q <= code[current_q];
              end else begin
                offset_q[current_q] <= anchor_offset;
                difference_q <= anchor_offset;
                second_code_q <= code[current_q];
              end
              started_q <= started_q + 2'd1;
              state_q <= START_NEXT;
            end else if (joining_q && anchor_lost[current_q]) begin
              join_time_q <= join_time_q + join_step;
              waiting_q[current_q] <= 1'b1;
              state_q <= JOIN_RELOAD;
            end
          end

          START_DONE: begin
            restart_q <= 1'b0;
            joining_q <= 1'b0;
            if (!joining_q && new_request) begin
              start_done <= 1'b1;
              release_q <= 1'b1;
            end
            state_q <= START_IDLE;
          end

          // one joining link at a time, in start order
          JOIN_PICK: begin
            waiting_q <= 3'd1 << next;
            join_reference_q <= slowest;
            join_other_q <= other;
            join_pair_q <= |others;
            first_code_q <= slowest_code;
            second_code_q <= code[other];
            reduce_step_q <= 20'd54400 << code[other];
            reduce_count_q <= 3'd0;
            state_q <= JOIN_TAKE;
          end

          // T is taken once R runs on its reference, not overrun or searching. An R that
          // stops before then is picked again.
          JOIN_TAKE: begin
            join_time_q <= beat_time[join_reference_q];
            difference_q <= offset_q[join_other_q] - offset_q[join_reference_q];
            if (!running_q[join_reference_q]) begin
              joining_q <= 1'b0;
              waiting_q <= '0;
              state_q <= START_IDLE;
            end else if (reference_active[join_reference_q]) begin
              state_q <= join_pair_q ? JOIN_REDUCE : JOIN_RELOAD;
            end
          end

          JOIN_REDUCE: begin
            if (reduce_down) begin
              difference_q <= difference_q - {4'd0, reduce_step_q};
            end else if (reduce_up) begin
              difference_q <= difference_q + {4'd0, reduce_step_q};
            end
            reduce_step_q <= {1'b0, reduce_step_q[19:1]};
            reduce_count_q <= reduce_count_q + 3'd1;
            if (reduce_count_q == 3'd7) begin
              state_q <= JOIN_RELOAD;
            end
          end

          // R alone is taken as a first link and the pair as the first two links of a start.
          JOIN_RELOAD: begin
            target_q <= join_time_q;
            base_q <= join_time_q[23:0] - offset_q[join_reference_q];
            started_q <= join_pair_q ? 2'd2 : 2'd1;
            if (reference_active[join_reference_q] || !running_q[join_reference_q]) begin
              state_q <= START_NEXT;
            end
          end

          default: begin
            state_q <= START_IDLE;
          end
        endcase
      end

      // A bandwidth change of an enabled link acts as a disable and an enable. The link
      // stops, leaves a start or join in progress, and joins again at its new rate.
      for (int link = 0; link < 3; link++) begin
        if (rate_stop[link]) begin
          running_q[link] <= 1'b0;
          waiting_q[link] <= 1'b0;
          link_defer[link] <= 1'b1;
        end
      end
    end
  end

  assign link_target = {1'b0, target_q};

endmodule
