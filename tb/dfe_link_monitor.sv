// Link port: ready control, beat checks against the model's lane streams
module dfe_link_monitor (
  input  logic         clk,
  input  int           link,
  input  logic [127:0] data,
  input  logic         valid,
  input  logic [3:0]   lane_mask,
  input  logic [39:0]  time_stamp,
  output logic         ready
);

  import dfe_tb_pkg::*;

  localparam realtime DRIVE_DELAY_NS = 0.1;
  // A slot that re-enters after its lane restarted may show the filters' start-up
  // samples first, which no continuous stream contains, unless the run has loaded the
  // restarted stream.
  localparam int SETTLE_SAMPLES = 48;
  // Each time is rounded to a core cycle, and a microsecond begins three or four cycles
  // after its tick, so two converted times can be off by two cycles between them.
  localparam real TIME_STEP_CYCLES = 2.2;

  // per slot state
  bit locked [SLOTS];
  int next_index [SLOTS];
  bit settling [SLOTS];
  int settle_count [SLOTS];
  bit last_mask [SLOTS];
  int slot_phase [SLOTS];
  bit phase_open [SLOTS];
  int locked_run [SLOTS];
  realtime slot_air_time [SLOTS];

  // impulse slots of the overload run
  bit impulse_settled [SLOTS];
  int impulse_position [SLOTS];
  int impulse_candidates [SLOTS][$];
  int impulse_next [SLOTS];
  int impulse_last [SLOTS];
  longint impulse_outputs [SLOTS];
  longint impulse_start_output [SLOTS];
  longint impulse_last_start [SLOTS];

  int seen_lane_restarts [LANES];
  int seen_record_restarts = 0;
  longint aligned_beat = -1;
  longint ready_rise_cycle = -1;
  realtime last_stated_ns = -1.0;

  initial begin
    ready = 1'b0;
    foreach (seen_lane_restarts[l]) begin
      seen_lane_restarts[l] = 0;
    end
    foreach (locked[s]) begin
      locked[s] = 1'b0;
      next_index[s] = 0;
      settling[s] = 1'b0;
      settle_count[s] = 0;
      last_mask[s] = 1'b0;
      slot_phase[s] = -1;
      impulse_settled[s] = 1'b0;
      impulse_position[s] = -1;
      impulse_next[s] = 0;
      impulse_last[s] = -1;
      impulse_outputs[s] = 0;
      phase_open[s] = 1'b0;
      locked_run[s] = 0;
    end
  end

  function automatic realtime output_period();
    return ADC_PERIOD_NS * (1 << link_bandwidth[link]);
  endfunction

  // beats between consecutive samples of a slot
  function automatic int sample_step();
    return 1 << link_bandwidth[link];
  endfunction

  // Converter time of an output sample of a lane, given by the beat that completes it. The
  // sample completed at beat b is centred on sample 0 of beat b + 1 - D less the filter delay,
  // beat b + 1 - 9D at every code with 12 taps.
  function automatic realtime sample_air_time(int lane, int index);
    int beat;
    beat = index + 1 - sample_step() - filter_delay_beats(sample_step());
    if (beat < 0) begin
      return beat_time[lane][0] + beat * ADC_PERIOD_NS;
    end
    if (beat >= adc_beat_count[lane] || beat_time[lane][beat] == 0.0) begin
      return -1.0;
    end
    return beat_time[lane][beat];
  endfunction

  // 40-bit TSF time in bench nanoseconds, with tsf_tick exactly 1 us apart
  function automatic realtime stated_ns(logic [39:0] value);
    return real'(value[39:11]) * 1000.0 + real'(value[10:0]) * core_period_ns;
  endfunction

  // linkN_time moves on by one output sample per beat, or by whole samples at an overrun
  function automatic void check_time_step(logic [39:0] value);
    realtime stated;
    realtime step;
    realtime samples;
    realtime tolerance;
    stated = stated_ns(value);
    tolerance = TIME_STEP_CYCLES * core_period_ns;
    if (last_stated_ns >= 0.0) begin
      step = stated - last_stated_ns;
      samples = 1.0;
      if (link_time_jump[link] && step > 0.0) begin
        samples = $floor(step / output_period() + 0.5);
        if (samples < 1.0) begin
          samples = 1.0;
        end
      end
      check(step - samples * output_period() <= tolerance && samples * output_period() - step <= tolerance,
            $sformatf("link %0d: time 0x%010h is %0.3f ns after the last beat's, one sample is %0.3f ns", link,
                      value, step, output_period()));
    end
    last_stated_ns = stated;
  endfunction

  function automatic bit is_expected(int slot, int index, logic [31:0] sample, bit second);
    int lane;
    int bandwidth;
    lane = link_slot_lane[link][slot];
    bandwidth = link_bandwidth[link];
    if (index < 0) begin
      return 1'b0;
    end
    if (second) begin
      return index < second_count[lane] && second_set[lane][index] === sample;
    end
    return index >= expected_first[lane][bandwidth] && index < expected_count[lane][bandwidth]
           && expected[lane][bandwidth][index] === sample;
  endfunction

  // Index of a sample in the stream, in the slot's decimation phase once that is known.
  // Returns -1 when the sample is absent and -2 when it is not unique.
  function automatic int find_sample(int slot, logic [31:0] sample, bit second);
    int lane;
    int first;
    int limit;
    int found;
    int hits;
    lane = link_slot_lane[link][slot];
    first = second ? 0 : expected_first[lane][link_bandwidth[link]];
    limit = second ? second_count[lane] : expected_count[lane][link_bandwidth[link]];
    found = -1;
    hits = 0;
    for (int i = first; i < limit; i++) begin
      if ((slot_phase[slot] < 0 || i % sample_step() == slot_phase[slot]) && is_expected(slot, i, sample, second)) begin
        hits++;
        found = i;
      end
    end
    if (hits > 1) begin
      return -2;
    end
    return found;
  endfunction

  function automatic void note_switch(int slot, int index);
    link_switched[link][slot] = 1'b1;
    link_switch_index[link][slot] = index;
    link_switch_time[link][slot] = sample_air_time(link_slot_lane[link][slot], index);
  endfunction

  // one slot of an accepted beat
  function automatic void check_slot(int slot, logic mask, logic [31:0] sample);
    int lane;
    int index;
    bit second;
    lane = link_slot_lane[link][slot];
    if (link_impulse_slot[link][slot]) begin
      check_impulse_slot(slot, mask, sample);
      return;
    end

    if (mask !== 1'b1) begin
      check(mask === 1'b0, $sformatf("link %0d slot %0d: lane mask unknown", link, slot));
      check(sample === 32'h0, $sformatf("link %0d slot %0d: data 0x%08h with its mask bit clear", link, slot, sample));
      locked[slot] = 1'b0;
      last_mask[slot] = 1'b0;
      locked_run[slot] = 0;
      if (phase_open[slot]) begin
        slot_phase[slot] = -1;
      end
      return;
    end
    last_mask[slot] = 1'b1;
    if (lane < 0) begin
      fail($sformatf("link %0d slot %0d: mask set on a slot that no lane feeds", link, slot));
      return;
    end
    check(!link_mask_forbidden[link][slot],
          $sformatf("link %0d slot %0d: mask set while lane %0d is held", link, slot, lane));

    // locked: the next sample of the stream, or the one switch to the second set
    if (locked[slot]) begin
      index = next_index[slot];
      second = link_switched[link][slot];
      if (link_use_second_set[link][slot] && !second && !is_expected(slot, index, sample, 1'b0)
          && is_expected(slot, index, sample, 1'b1)) begin
        note_switch(slot, index);
        second = 1'b1;
      end
      if (is_expected(slot, index, sample, second)) begin
        next_index[slot] = index + sample_step();
        slot_air_time[slot] = sample_air_time(lane, index);
        locked_run[slot]++;
        if (locked_run[slot] >= 2 * 128) begin
          phase_open[slot] = 1'b0;
        end
        return;
      end

      // A slot may be re-found, but only behind a masked beat, because every unmasked slot
      // must move on by exactly one sample per beat.
      if (!link_allow_jump[link][slot]) begin
        fail($sformatf("link %0d slot %0d lane %0d: sample %0d is 0x%08h, expected 0x%08h (found at %0d)", link, slot,
                       lane, index, sample, second ? second_set[lane][index] : expected[lane][link_bandwidth[link]][index],
                       find_sample(slot, sample, second)));
      end
      link_allow_jump[link][slot] = 1'b0;
      locked[slot] = 1'b0;
    end

    // unlocked: find the sample in the stream
    second = link_switched[link][slot];
    index = find_sample(slot, sample, second);
    if (index < 0 && link_use_second_set[link][slot] && !second) begin
      index = find_sample(slot, sample, 1'b1);
      if (index >= 0) begin
        note_switch(slot, index);
      end
    end
    if (index == -2) begin
      return;
    end
    if (index >= 0) begin
      locked[slot] = 1'b1;
      if (link_lock_count[link][slot] == 0) begin
        link_first_index[link][slot] = index;
        link_first_air_time[link][slot] = sample_air_time(lane, index) - (link_beats[link] - 1) * output_period();
      end
      link_lock_count[link][slot]++;
      link_lock_index[link][slot] = index;
      if (slot_phase[slot] < 0 && sample_step() > 1) begin
        $display("link %0d slot %0d lane %0d: decimation phase %0d of %0d", link, slot, lane,
                 (index + 1) % sample_step(), sample_step());
      end
      slot_phase[slot] = index % sample_step();
      next_index[slot] = index + sample_step();
      settling[slot] = 1'b0;
      slot_air_time[slot] = sample_air_time(lane, index);
      check(slot_air_time[slot] > 0.0,
            $sformatf("link %0d slot %0d lane %0d: sample %0d delivered before its beat was sent", link, slot, lane, index));
      if (slot_air_time[slot] < link_earliest_air_time[link]) begin
        fail($sformatf("link %0d slot %0d lane %0d: stale sample %0d from %0.3f ns", link, slot, lane, index,
                       slot_air_time[slot]));
      end
      return;
    end
    if (settling[slot] && settle_count[slot] < SETTLE_SAMPLES) begin
      settle_count[slot]++;
      return;
    end
    fail($sformatf("link %0d slot %0d lane %0d: sample 0x%08h is not in the lane's stream", link, slot, lane, sample));
  endfunction

  // Impulse slot of the overload run. A lane that drops whole beats still gives each kept
  // impulse's response exactly, with fewer zeros between responses, so the slot must
  // carry complete responses of ever later impulses and no more outputs between two of
  // them than the model has. A masked beat or a lane restart breaks the stream, and
  // checking resumes at the next zero.
  function automatic void check_impulse_slot(int slot, logic mask, logic [31:0] sample);
    int lane;
    int impulse;
    int kept [$];
    lane = link_slot_lane[link][slot];

    if (mask !== 1'b1) begin
      check(mask === 1'b0, $sformatf("link %0d slot %0d: lane mask unknown", link, slot));
      check(sample === 32'h0, $sformatf("link %0d slot %0d: data 0x%08h with its mask bit clear", link, slot, sample));
      impulse_settled[slot] = 1'b0;
      impulse_position[slot] = -1;
      impulse_last[slot] = -1;
      return;
    end
    if (lane < 0) begin
      fail($sformatf("link %0d slot %0d: mask set on a slot that no lane feeds", link, slot));
      return;
    end
    impulse_outputs[slot]++;
    if (!impulse_settled[slot]) begin
      impulse_settled[slot] = sample === 32'h0;
      return;
    end

    // first output of a response: every later impulse that starts with it
    if (impulse_position[slot] < 0) begin
      if (sample === 32'h0) begin
        return;
      end
      impulse_candidates[slot].delete();
      for (int j = impulse_next[slot]; j < IMPULSES; j++) begin
        if (impulse_expected[IMPULSE_FIRST_BEAT + j * IMPULSE_SPACING] === sample) begin
          impulse_candidates[slot].push_back(j);
        end
      end
      if (impulse_candidates[slot].size() == 0) begin
        fail($sformatf("link %0d slot %0d lane %0d: 0x%08h starts no response of impulse %0d or later", link, slot,
                       lane, sample, impulse_next[slot]));
        impulse_settled[slot] = 1'b0;
        return;
      end
      impulse_position[slot] = 1;
      impulse_start_output[slot] = impulse_outputs[slot];
      return;
    end

    // later outputs narrow the candidates down to one
    foreach (impulse_candidates[slot][i]) begin
      impulse = impulse_candidates[slot][i];
      if (impulse_expected[IMPULSE_FIRST_BEAT + impulse * IMPULSE_SPACING + impulse_position[slot]] === sample) begin
        kept.push_back(impulse);
      end
    end
    impulse_candidates[slot] = kept;
    if (kept.size() == 0) begin
      fail($sformatf("link %0d slot %0d lane %0d: output %0d of a response is 0x%08h, which no impulse gives", link,
                     slot, lane, impulse_position[slot], sample));
      impulse_settled[slot] = 1'b0;
      impulse_position[slot] = -1;
      return;
    end
    impulse_position[slot]++;
    if (impulse_position[slot] < IMPULSE_LENGTH) begin
      return;
    end

    // a whole response
    impulse = kept[0];
    check(kept.size() == 1, $sformatf("link %0d slot %0d lane %0d: response matches %0d impulses", link, slot, lane,
                                      kept.size()));
    if (impulse_last[slot] >= 0) begin
      check(impulse_start_output[slot] - impulse_last_start[slot] <= (impulse - impulse_last[slot]) * IMPULSE_SPACING,
            $sformatf("link %0d slot %0d lane %0d: %0d outputs between impulses %0d and %0d, more than their beats",
                      link, slot, lane, impulse_start_output[slot] - impulse_last_start[slot], impulse_last[slot],
                      impulse));
      link_impulses_lost[link][slot] += impulse - impulse_last[slot] - 1;
    end else begin
      link_lock_count[link][slot]++;
    end
    link_impulses_kept[link][slot]++;
    link_impulse_output[link][slot][impulse] = impulse_start_output[slot];
    impulse_next[slot] = impulse + 1;
    impulse_last[slot] = impulse;
    impulse_last_start[slot] = impulse_start_output[slot];
    impulse_position[slot] = -1;
  endfunction

  // after a lane restart its slot is found again, possibly after start-up samples
  function automatic void lane_restarted(int lane);
    for (int s = 0; s < SLOTS; s++) begin
      if (link_slot_lane[link][s] == lane) begin
        locked[s] = 1'b0;
        slot_phase[s] = -1;
        phase_open[s] = 1'b1;
        locked_run[s] = 0;
        settling[s] = !lane_exact_start[lane];
        settle_count[s] = 0;
        impulse_settled[s] = 1'b0;
        impulse_position[s] = -1;
        impulse_last[s] = -1;
      end
    end
  endfunction

  // slots of one link carry samples of one air time
  function automatic void check_slot_alignment();
    realtime low;
    realtime high;
    int count;
    low = 0.0;
    high = 0.0;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (link_slot_lane[link][s] >= 0 && last_mask[s] && locked[s] && !lane_gapped[link_slot_lane[link][s]]) begin
        if (count == 0 || slot_air_time[s] < low) begin
          low = slot_air_time[s];
        end
        if (count == 0 || slot_air_time[s] > high) begin
          high = slot_air_time[s];
        end
        count++;
      end
    end
    if (count > 0) begin
      check(high - low <= output_period(),
            $sformatf("link %0d: slots %0.3f ns apart in air time", link, high - low));
      link_air_time[link] = (high + low) / 2.0;
    end
    link_aligned[link] = count > 0;
  endfunction

  // ready
  always @(posedge clk) begin
    bit next_ready;
    case (link_ready_mode[link])
      READY_HIGH: next_ready = 1'b1;
      READY_LOW: next_ready = 1'b0;
      default: next_ready = ($urandom(link * 104729 + int'(core_cycle)) % 4) != 0;
    endcase
    #(DRIVE_DELAY_NS);
    if (next_ready && !ready) begin
      ready_rise_cycle = core_cycle;
    end
    ready = next_ready;
  end

  // accepted beats
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (seen_lane_restarts[l] != lane_restarts[l]) begin
        seen_lane_restarts[l] = lane_restarts[l];
        lane_restarted(l);
      end
    end
    if (seen_record_restarts != link_record_restarts[link]) begin
      seen_record_restarts = link_record_restarts[link];
      restart_records();
    end

    link_block_event[link] = 1'b0;
    if (link_checking[link]) begin
      check(valid !== 1'bx, $sformatf("link %0d: valid unknown", link));
    end
    if (link_checking[link] && valid === 1'b1 && ready === 1'b1) begin
      link_beats[link]++;
      link_last_beat_cycle[link] = core_cycle;
      if (link_window_open[link]) begin
        link_window_beats[link]++;
        if (link_window_first_cycle[link] < 0) begin
          link_window_first_cycle[link] = core_cycle;
        end
      end
      if (ready_rise_cycle >= 0) begin
        if (int'(core_cycle - ready_rise_cycle) > link_latency_max[link]) begin
          link_latency_max[link] = int'(core_cycle - ready_rise_cycle);
        end
        ready_rise_cycle = -1;
      end

      for (int s = 0; s < SLOTS; s++) begin
        check_slot(s, lane_mask[s], data[32*s+:32]);
      end
      check_slot_alignment();
      link_stated_time[link] = stated_ns(time_stamp);
      if (last_stated_ns < 0.0) begin
        link_first_stated_time[link] = link_stated_time[link];
      end
      check_time_step(time_stamp);
      if (link_aligned[link] && (aligned_beat < 0 || link_beats[link] - aligned_beat >= 128)) begin
        aligned_beat = link_beats[link];
        link_block_event[link] = 1'b1;
      end
    end
  end

  // Start a new measurement and alignment record. Every slot is found afresh, including
  // slots whose lane the run has already unmapped.
  function automatic void restart_records();
    aligned_beat = -1;
    ready_rise_cycle = -1;
    link_aligned[link] = 1'b0;
    link_air_time[link] = 0.0;
    link_stated_time[link] = 0.0;
    last_stated_ns = -1.0;
    for (int s = 0; s < SLOTS; s++) begin
      locked[s] = 1'b0;
      last_mask[s] = 1'b0;
      slot_phase[s] = -1;
      impulse_settled[s] = 1'b0;
      impulse_position[s] = -1;
      impulse_last[s] = -1;
    end
  endfunction

endmodule
