// Link start control. A start waits until every lane mapped to an enabled link has closed
// two blocks and converts the start time from TSF to linear time. The links are then started
// one at a time in link order, and each reader returns the time of the sample it picked. The
// first link aims at the start time, the second at the first link's sample, and the third at
// the middle of the window in which it lies within one sample of the slower link of each pair
// of both. A start time more than one block behind the newest written sample is replaced by
// the current time, and after a core reset the enabled links start at the current time.
module dfe_link_start (
  input  logic                 clk,
  input  logic                 reset_n,

  // register block
  input  logic                 start_request,
  input  logic [39:0]          start_time,
  output logic                 start_done,

  // configuration
  input  logic [2:0]           link_enable,
  input  logic [2:0][2:0]      link_bandwidth,
  input  logic [2:0][3:0]      slot_used,
  input  logic [2:0][3:0][2:0] slot_lane,
  input  logic [7:0][1:0]      lane_blocks_closed,

  // time base
  input  logic [31:0]          cycle_count,
  input  logic [7:0][31:0]     us_start_cycle,
  input  logic [28:0]          us_start_tsf,

  // readers, times are linear and bit 39 is not used
  output logic [2:0]           link_start,
  output logic [39:0]          link_target,
  input  logic [2:0]           anchor_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][39:0]     anchor_time
  /* verilator lint_on UNUSEDSIGNAL */
);

  import dfe_pkg::*;

  typedef enum logic [3:0] {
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
    START_DONE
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

  // every mapped lane of every enabled link has closed two blocks
  logic lanes_ready;
  logic lanes_ready_q;

  always_comb begin
    lanes_ready = 1'b1;
    for (int link = 0; link < 3; link++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (link_enable[link] && slot_used[link][slot] && !lane_blocks_closed[slot_lane[link][slot]][1]) begin
          lanes_ready = 1'b0;
        end
      end
    end
  end

  // links that can start, and the fastest of them
  logic [2:0]      link_has_lane;
  logic [2:0][2:0] code;
  logic [2:0]      fastest;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      link_has_lane[link] = link_enable[link] && (|slot_used[link]);
      code[link] = (link_bandwidth[link] > BW_20) ? BW_20 : link_bandwidth[link];
    end
    fastest = BW_20;
    for (int link = 2; link >= 0; link--) begin
      if (link_has_lane[link] && (code[link] < fastest)) begin
        fastest = code[link];
      end
    end
  end

  // Links started so far. Once the first link has picked its sample, target_q holds that
  // sample's time, and the second link's sample is kept as its distance from it.
  logic [2:0]  waiting_q;
  logic [2:0]  laneless_q;
  logic [1:0]  current_q;
  logic [1:0]  started_q;
  logic [2:0]  first_code_q;
  logic [2:0]  second_code_q;
  logic [23:0] difference_q;
  logic [1:0]  next;

  always_comb begin
    next = 2'd0;
    for (int link = 2; link >= 0; link--) begin
      if (waiting_q[link]) begin
        next = 2'(link);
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

  assign late = ($signed(target_q - floor_q) < 39'sd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= START_IDLE;
      restart_q <= 1'b1;
      settle_q <= '0;
      requested_q <= 1'b0;
      release_q <= 1'b0;
      lanes_ready_q <= 1'b0;
      link_start <= '0;
      start_done <= 1'b0;
    end else begin
      lanes_ready_q <= lanes_ready;
      settle_q <= {settle_q[0], 1'b1};
      link_start <= '0;
      start_done <= 1'b0;
      if (!start_request) begin
        release_q <= 1'b0;
      end

      case (state_q)
        // The link enables come out of reset a cycle after the core, so a restart waits
        // for them before it decides that no link is enabled.
        START_IDLE: begin
          if (settle_q[1] && restart_q && !(|link_enable)) begin
            restart_q <= 1'b0;
          end else if (settle_q[1] && (restart_q || (start_request && !release_q))) begin
            requested_q <= !restart_q;
            state_q <= START_LANES;
          end
        end

        START_LANES: begin
          if (restart_q && !(|link_enable)) begin
            restart_q <= 1'b0;
            state_q <= START_IDLE;
          end else if (!restart_q && !start_request) begin
            state_q <= START_IDLE;
          end else if (lanes_ready_q) begin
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

        START_CLAMP: begin
          if (!requested_q || late) begin
            target_q <= now_q;
          end
          waiting_q <= link_has_lane;
          laneless_q <= link_enable & ~link_has_lane;
          started_q <= 2'd0;
          state_q <= START_NEXT;
        end

        // next link in link order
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
          state_q <= START_WAIT;
        end

        // A link that is disabled while it searches is left out.
        START_WAIT: begin
          if (!link_enable[current_q]) begin
            state_q <= START_NEXT;
          end else if (anchor_valid[current_q]) begin
            if (started_q == 2'd0) begin
              target_q <= anchor_time[current_q][38:0];
              first_code_q <= code[current_q];
            end else begin
              difference_q <= anchor_time[current_q][23:0] - target_q[23:0];
              second_code_q <= code[current_q];
            end
            started_q <= started_q + 2'd1;
            state_q <= START_NEXT;
          end
        end

        START_DONE: begin
          link_start <= laneless_q & link_enable;
          restart_q <= 1'b0;
          if (start_request && !release_q) begin
            start_done <= 1'b1;
            release_q <= 1'b1;
          end
          state_q <= START_IDLE;
        end

        default: begin
          state_q <= START_IDLE;
        end
      endcase
    end
  end

  assign link_target = {1'b0, target_q};

endmodule
