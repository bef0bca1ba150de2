// Link start control. A start waits until every lane mapped to an enabled link has closed
// two blocks, converts the start time from TSF to linear time and starts the lowest enabled
// link that has a lane. That link's reader picks its sample nearest the start time and
// returns the sample's time, and the other enabled links are then started on that time.
// After a core reset the stored start time is ignored and the enabled links start together
// a little after the current time.
module dfe_link_start (
  input  logic                 clk,
  input  logic                 reset_n,

  // register block
  input  logic                 start_request,
  input  logic [39:0]          start_time,
  output logic                 start_done,

  // configuration
  input  logic [2:0]           link_enable,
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

  // A start is never placed earlier than this many cycles after it is accepted.
  localparam logic [31:0] START_MARGIN = 32'd64;

  typedef enum logic [2:0] {
    START_IDLE,
    START_LANES,
    START_CONVERT,
    START_FLOOR,
    START_CLAMP,
    START_LEAD,
    START_ANCHOR,
    START_FOLLOW
  } start_state_t;

  start_state_t state_q;
  logic         restart_q;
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

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      link_has_lane[link] = link_enable[link] && (|slot_used[link]);
    end
    lead = 2'd0;
    lead_valid = |link_has_lane;
    for (int link = 2; link >= 0; link--) begin
      if (link_has_lane[link]) begin
        lead = 2'(link);
      end
    end
  end

  // TSF to linear. We take the history entry with the same low three microsecond bits and
  // add the remaining whole microseconds at 1062.5 cycles each, 2125 x 64 in the time's
  // 1/128 cycle units, so a time inside the history needs no extrapolation.
  logic [25:0] us_back_eights;
  logic [2:0]  history_index;
  logic [31:0] history_cycle;
  logic [38:0] coarse;

  assign us_back_eights = 26'((us_start_tsf - start_time[39:11]) >> 3);
  assign history_index = us_start_tsf[2:0] - start_time[13:11];
  assign history_cycle = us_start_cycle[history_index] + {21'd0, start_time[10:0]};
  assign coarse = -{{10{us_back_eights[25]}}, us_back_eights, 3'd0};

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
      requested_q <= 1'b0;
      release_q <= 1'b0;
      lanes_ready_q <= 1'b0;
      link_start <= '0;
      link_anchor <= '0;
      start_done <= 1'b0;
    end else begin
      lanes_ready_q <= lanes_ready;
      link_start <= '0;
      start_done <= 1'b0;
      if (!start_request) begin
        release_q <= 1'b0;
      end

      case (state_q)
        START_IDLE: begin
          if (restart_q && !(|link_enable)) begin
            restart_q <= 1'b0;
          end else if (restart_q || (start_request && !release_q)) begin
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
            target_q <= {history_cycle, 7'd0};
            coarse_q <= coarse;
            step_q <= 3'd0;
            state_q <= requested_q ? START_CONVERT : START_FLOOR;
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
          floor_q <= {cycle_count + START_MARGIN, 7'd0};
          state_q <= START_CLAMP;
        end

        START_CLAMP: begin
          if (!requested_q || late) begin
            target_q <= floor_q;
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
