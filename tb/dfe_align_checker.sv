// Link alignment by reference sample: slots against their reference, links against each other
module dfe_align_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tsf_tick,
  input  logic [2:0]   link_taken,
  input  logic [39:0]  link_time_stamp [3]
);

  import dfe_tb_pkg::*;

  // Error of one lane's estimated sample time, in core cycles, for a sample at most one
  // block past the tag it is estimated from: the tag error of 0.10 and twice that for the
  // period over the block. Each estimate is also rounded to 1/128 cycle.
  localparam real ESTIMATE_ERROR_CYCLES = 0.30 + 1.0 / 128.0;

  // The first mean of a link is taken over this many beats and later ones over a block.
  // linkN_time is rounded to a core cycle, and its fraction runs through every phase over
  // these beats, so the rounding drops out of the mean.
  localparam int START_BEATS = 32;
  localparam int BLOCK_BEATS = 128;

  localparam int MAX_TICKS = 512;

  // checks on or off, and what they found
  bit enabled = 1'b0;
  real worst_pair_share = 0.0;
  real worst_slot_cycles = 0.0;
  real worst_time_cycles = 0.0;
  int pair_checks = 0;
  int slot_checks = 0;

  // The core edge at which each tick is seen, after the core reset. A first tick seen at
  // cycle 531 or later of the microsecond that the release began starts microsecond 1, and
  // an earlier one moves the start of microsecond 0.
  realtime tick_seen [MAX_TICKS];
  int ticks_seen = 0;
  int cycles_since_release = 0;
  int first_microsecond = 0;
  realtime release_time = 0.0;
  logic [2:0] tick_sync = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks_seen = 0;
      cycles_since_release = 0;
      first_microsecond = 0;
      tick_sync = '0;
    end else begin
      if (cycles_since_release == 0) begin
        release_time = $realtime;
      end
      cycles_since_release++;
      tick_sync = {tick_sync[1:0], tsf_tick};
      if (tick_sync[1] && !tick_sync[2] && ticks_seen < MAX_TICKS) begin
        if (ticks_seen == 0) begin
          first_microsecond = (cycles_since_release >= 531) ? 1 : 0;
        end
        tick_seen[ticks_seen] = $realtime;
        ticks_seen++;
      end
    end
  end

  // the beat each link handed over at this edge
  logic [39:0] taken_time [LINKS];
  bit taken [LINKS];

  always @(posedge clk) begin
    for (int n = 0; n < LINKS; n++) begin
      taken[n] = link_taken[n];
      if (link_taken[n]) begin
        taken_time[n] = link_time_stamp[n];
      end
    end
  end

  // the monitors' view of each slot after that beat
  function automatic realtime slot_time(int link, int slot);
    case (link)
      0: return dfe_tb.gen_link[0].u_monitor.slot_air_time[slot];
      1: return dfe_tb.gen_link[1].u_monitor.slot_air_time[slot];
      default: return dfe_tb.gen_link[2].u_monitor.slot_air_time[slot];
    endcase
  endfunction

  function automatic bit slot_current(int link, int slot);
    case (link)
      0: return dfe_tb.gen_link[0].u_monitor.locked[slot] && dfe_tb.gen_link[0].u_monitor.last_mask[slot];
      1: return dfe_tb.gen_link[1].u_monitor.locked[slot] && dfe_tb.gen_link[1].u_monitor.last_mask[slot];
      default: return dfe_tb.gen_link[2].u_monitor.locked[slot] && dfe_tb.gen_link[2].u_monitor.last_mask[slot];
    endcase
  endfunction

  function automatic realtime output_period(int link);
    return ADC_PERIOD_NS * (1 << link_bandwidth[link]);
  endfunction

  // Bench time of a linkN_time value, counted from the tick that began its microsecond.
  // The edge at which the design sees a tick is a fixed number of cycles from the one
  // found here, which cancels between links.
  function automatic realtime stated_time(logic [39:0] value);
    int microsecond;
    microsecond = int'(value[39:11]) - first_microsecond;
    if (microsecond < 0) begin
      return release_time + real'(value[10:0]) * core_period_ns;
    end
    if (microsecond >= ticks_seen) begin
      fail($sformatf("link time 0x%010h lies in a microsecond whose tick was not seen", value));
      return 0.0;
    end
    return tick_seen[microsecond] + real'(value[10:0]) * core_period_ns;
  endfunction

  // Per link: the reference's offset from its stated time, summed over the current window,
  // and the grid origin, the air time of the reference sample of the link's first beat.
  real offset_sum [LINKS];
  int offset_count [LINKS];
  real offset_mean [LINKS];
  bit mean_valid [LINKS];
  bit mean_fresh [LINKS];
  realtime origin [LINKS];
  realtime origin_shift [LINKS];
  bit origin_valid [LINKS];
  bit origin_fresh [LINKS];
  longint origin_beat [LINKS];
  realtime last_reference [LINKS];
  bit last_current [LINKS];
  bit shift_known [LINKS];
  realtime stated_shift [LINKS];
  longint seen_beats [LINKS];
  int seen_restarts [LINKS];

  // A link started on its own, after the others, is paired with them at the beat that
  // puts its origin nearest the middle of their window.
  bit late_start [LINKS];

  // The reference is the lowest-numbered slot with a lane, unless the run names the
  // slot that the link starts on.
  int reference_slot [LINKS];

  function automatic void clear_link(int link);
    offset_sum[link] = 0.0;
    offset_count[link] = 0;
    mean_valid[link] = 1'b0;
    mean_fresh[link] = 1'b0;
    origin_valid[link] = 1'b0;
    origin_fresh[link] = 1'b0;
    origin_shift[link] = 0.0;
    last_current[link] = 1'b0;
    shift_known[link] = 1'b0;
  endfunction

  initial begin
    for (int n = 0; n < LINKS; n++) begin
      clear_link(n);
      late_start[n] = 1'b0;
      reference_slot[n] = -1;
      seen_beats[n] = 0;
      seen_restarts[n] = 0;
    end
  end

  function automatic void check_beat(int link);
    int reference;
    longint beat;
    realtime reference_time;
    realtime stated;
    realtime limit;
    realtime distance;
    realtime shift;

    reference = reference_slot[link];
    for (int s = SLOTS - 1; s >= 0 && reference_slot[link] < 0; s--) begin
      if (link_slot_lane[link][s] >= 0) begin
        reference = s;
      end
    end
    if (reference < 0 || !slot_current(link, reference) || lane_gapped[link_slot_lane[link][reference]]) begin
      offset_sum[link] = 0.0;
      offset_count[link] = 0;
      last_current[link] = 1'b0;
      return;
    end
    reference_time = slot_time(link, reference);
    beat = link_beats[link] - 1;

    // the reference moves on by exactly one output sample per beat
    if (last_current[link]) begin
      distance = reference_time - last_reference[link] - output_period(link);
      check(distance < 0.01 && distance > -0.01,
            $sformatf("link %0d: reference sample moved by %0.3f ns in one beat, one sample is %0.3f ns", link,
                      reference_time - last_reference[link], output_period(link)));
    end
    last_reference[link] = reference_time;
    last_current[link] = 1'b1;

    // every other slot within half a sample and the two lanes' estimate errors
    limit = output_period(link) / 2.0 + 2.0 * ESTIMATE_ERROR_CYCLES * core_period_ns;
    for (int s = 0; s < SLOTS; s++) begin
      if (s != reference && link_slot_lane[link][s] >= 0 && slot_current(link, s)
          && !lane_gapped[link_slot_lane[link][s]]) begin
        distance = slot_time(link, s) - reference_time;
        if (distance < 0.0) begin
          distance = -distance;
        end
        if (distance / core_period_ns > worst_slot_cycles) begin
          worst_slot_cycles = distance / core_period_ns;
        end
        slot_checks++;
        check(distance <= limit,
              $sformatf("link %0d slot %0d: %0.3f ns from the reference slot %0d, limit %0.3f ns", link, s, distance,
                        reference, limit));
      end
    end

    // grid origin at the first beat with a reference and at every block after it
    if (!origin_valid[link] || beat - origin_beat[link] >= BLOCK_BEATS) begin
      origin[link] = reference_time - real'(beat) * output_period(link);
      origin_beat[link] = beat;
      origin_fresh[link] = 1'b1;
    end

    // The conversion of the stated time must agree with the nominal microsecond of
    // 1,000 ns to within a few cycles, or the tick count is off.
    stated = stated_time(taken_time[link]);
    shift = stated - (real'(taken_time[link][39:11]) * 1000.0 + real'(taken_time[link][10:0]) * core_period_ns);
    if (!shift_known[link]) begin
      shift_known[link] = 1'b1;
      stated_shift[link] = shift;
    end
    check(shift - stated_shift[link] < 3.0 * core_period_ns && stated_shift[link] - shift < 3.0 * core_period_ns,
          $sformatf("link %0d: stated time 0x%010h maps %0.3f ns away from the earlier beats", link, taken_time[link],
                    shift - stated_shift[link]));

    offset_sum[link] += reference_time - stated;
    offset_count[link]++;
    if (offset_count[link] == (mean_valid[link] ? BLOCK_BEATS : START_BEATS)) begin
      offset_mean[link] = offset_sum[link] / offset_count[link];
      mean_valid[link] = 1'b1;
      mean_fresh[link] = 1'b1;
      offset_sum[link] = 0.0;
      offset_count[link] = 0;
    end
  endfunction

  function automatic realtime pair_window(int link, int other);
    return output_period(link) > output_period(other) ? output_period(link) : output_period(other);
  endfunction

  // The first origin of a late link is moved by whole samples to the middle of the
  // window that the running links' origins leave it.
  function automatic void place_late_origin(int link);
    realtime low;
    realtime high;
    int count;
    count = 0;
    for (int other = 0; other < LINKS; other++) begin
      if (other != link && origin_valid[other] && link_checking[other]) begin
        if (count == 0 || origin[other] - origin_shift[other] - pair_window(link, other) > low) begin
          low = origin[other] - origin_shift[other] - pair_window(link, other);
        end
        if (count == 0 || origin[other] - origin_shift[other] + pair_window(link, other) < high) begin
          high = origin[other] - origin_shift[other] + pair_window(link, other);
        end
        count++;
      end
    end
    if (count > 0) begin
      origin_shift[link] = $floor((origin[link] - (low + high) / 2.0) / output_period(link) + 0.5)
                           * output_period(link);
    end
  endfunction

  // Links against each other: grid origins within one sample of the slower link of the
  // pair, and reference samples at equal link time within the two lanes' estimate errors.
  function automatic void check_origins(int link);
    realtime difference;
    if (late_start[link] && !origin_valid[link]) begin
      place_late_origin(link);
    end
    origin_valid[link] = 1'b1;
    for (int other = 0; other < LINKS; other++) begin
      if (other != link && origin_valid[other] && link_checking[other]) begin
        difference = (origin[link] - origin_shift[link]) - (origin[other] - origin_shift[other]);
        if (difference < 0.0) begin
          difference = -difference;
        end
        if (difference / pair_window(link, other) > worst_pair_share) begin
          worst_pair_share = difference / pair_window(link, other);
        end
        pair_checks++;
        check(difference <= pair_window(link, other),
              $sformatf("links %0d and %0d: reference samples %0.3f ns apart, one sample is %0.3f ns", link, other,
                        difference, pair_window(link, other)));
      end
    end
  endfunction

  function automatic void check_times(int link);
    realtime difference;
    for (int other = 0; other < LINKS; other++) begin
      if (other != link && mean_valid[other] && link_checking[other]) begin
        difference = offset_mean[link] - offset_mean[other];
        if (difference < 0.0) begin
          difference = -difference;
        end
        if (difference / core_period_ns > worst_time_cycles) begin
          worst_time_cycles = difference / core_period_ns;
        end
        check(difference <= 2.0 * ESTIMATE_ERROR_CYCLES * core_period_ns,
              $sformatf("links %0d and %0d: reference samples %0.3f ns apart at equal link time", link, other,
                        difference));
      end
    end
  endfunction

  always @(negedge clk) begin
    for (int n = 0; n < LINKS; n++) begin
      if (seen_restarts[n] != link_record_restarts[n]) begin
        seen_restarts[n] = link_record_restarts[n];
        clear_link(n);
      end
      if (link_beats[n] != seen_beats[n]) begin
        seen_beats[n] = link_beats[n];
        if (enabled && taken[n] && link_checking[n]) begin
          check_beat(n);
        end
      end
    end
    for (int n = 0; n < LINKS; n++) begin
      if (origin_fresh[n]) begin
        origin_fresh[n] = 1'b0;
        check_origins(n);
      end
      if (mean_fresh[n]) begin
        mean_fresh[n] = 1'b0;
        check_times(n);
      end
    end
  end

endmodule
