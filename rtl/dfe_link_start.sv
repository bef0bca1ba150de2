// Link start control. A start waits until every lane mapped to an enabled link has closed
// two blocks, converts the start time from TSF to linear time and starts the lowest enabled
// link that has a lane. That link's reader picks its sample nearest the start time and
// returns the sample's time, and the other enabled links are then started on that time.
// A start time more than one block behind the newest written sample is replaced by the
// current time, and after a core reset the enabled links start together at the current time.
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
  output logic [2:0]           link_anchor,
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
    START_LEAD,
    START_ANCHOR,
    START_FOLLOW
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
  logic [1:0]   lead_q;
  logic         lead_valid_q;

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

  // lead link, the lowest enabled one with a lane
  logic [2:0] link_has_lane;
  logic [1:0] lead;
  logic       lead_valid;
  logic [2:0] fastest;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      link_has_lane[link] = link_enable[link] && (|slot_used[link]);
    end
    lead = 2'd0;
    lead_valid = |link_has_lane;
    fastest = BW_20;
    for (int link = 2; link >= 0; link--) begin
      if (link_has_lane[link]) begin
        lead = 2'(link);
      end
      if (link_has_lane[link] && (link_bandwidth[link] < fastest)) begin
        fastest = link_bandwidth[link];
      end
    end
  end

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
      link_anchor <= '0;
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
          lead_q <= lead;
          lead_valid_q <= lead_valid;
          state_q <= START_LEAD;
        end

        START_LEAD: begin
          if (lead_valid_q) begin
            link_start[lead_q] <= 1'b1;
            link_anchor <= 3'b001 << lead_q;
            state_q <= START_ANCHOR;
          end else begin
            state_q <= START_FOLLOW;
          end
        end

        START_ANCHOR: begin
          if (!link_enable[lead_q]) begin
            link_anchor <= '0;
            state_q <= START_IDLE;
          end else if (anchor_valid[lead_q]) begin
            target_q <= anchor_time[lead_q][38:0];
            state_q <= START_FOLLOW;
          end
        end

        START_FOLLOW: begin
          link_start <= link_enable & ~link_anchor;
          link_anchor <= '0;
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
