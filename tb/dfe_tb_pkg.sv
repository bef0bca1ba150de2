// Shared constants, vectors and bookkeeping of the testbench
package dfe_tb_pkg;

  localparam int LANES = 8;
  localparam int LINKS = 3;
  localparam int SLOTS = 4;
  localparam int BANDWIDTHS = 5;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_START_TIME_LO = 12'h008;
  localparam logic [11:0] REG_START_TIME_HI = 12'h00C;
  localparam logic [11:0] REG_LANE_CFG = 12'h010;
  localparam logic [11:0] REG_LINK_CFG = 12'h040;
  localparam logic [11:0] REG_STATUS = 12'h050;
  localparam logic [11:0] REG_LINK_STATE = 12'h054;
  localparam logic [11:0] REG_TIME_LO = 12'h058;
  localparam logic [11:0] REG_TIME_HI = 12'h05C;
  localparam logic [31:0] ID_VALUE = 32'h0DFE_0001;

  // puncture bitmap of every link outside the coefficient cases, as in the model's vectors
  localparam logic [15:0] LINK_BITMAP = 16'h0080;

  // converter clock, 4 samples per beat
  localparam realtime ADC_PERIOD_NS = 3.125;

  // vector sizes, upper bounds of what the model writes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SAMPLES = 8192;

  // converter beats per lane, and the time each beat was launched
  logic [95:0] adc_beats [LANES][MAX_BEATS];
  int adc_beat_count [LANES];
  realtime beat_time [LANES][MAX_BEATS];

  // Expected lane output per lane and bandwidth code, indexed by the beat that completes
  // each sample. At code c every beat from 2^c - 1 on completes one sample of one of the
  // 2^c decimation phases. Entries from expected_first up to expected_count are present.
  logic [31:0] expected [LANES][BANDWIDTHS][MAX_SAMPLES];
  int expected_first [LANES][BANDWIDTHS];
  int expected_count [LANES][BANDWIDTHS];

  // converter driver controls and counts, per lane
  realtime adc_phase_ns [LANES];
  bit adc_clock_on [LANES];
  bit adc_clock_parked [LANES];
  bit adc_sending [LANES];
  bit adc_paused [LANES];
  bit adc_junk_in_reset [LANES];
  bit adc_reset [LANES];
  int adc_gap_period [LANES];
  int adc_next_beat [LANES];
  longint adc_samples_sent [LANES];

  // link monitor controls and results, per link
  int link_slot_lane [LINKS][SLOTS];
  int link_bandwidth [LINKS];
  bit link_checking [LINKS];
  int link_ready_mode [LINKS];
  bit link_mask_forbidden [LINKS][SLOTS];
  bit link_allow_jump [LINKS][SLOTS];
  bit link_use_second_set [LINKS][SLOTS];
  longint link_beats [LINKS];
  longint link_window_beats [LINKS];
  longint link_window_first_cycle [LINKS];
  longint link_last_beat_cycle [LINKS];
  bit link_window_open [LINKS];
  int link_latency_max [LINKS];
  int link_lock_count [LINKS][SLOTS];
  int link_first_index [LINKS][SLOTS];
  bit lane_gapped [LANES];
  bit lane_exact_start [LANES];
  int link_lock_index [LINKS][SLOTS];
  bit link_switched [LINKS][SLOTS];
  int link_switch_index [LINKS][SLOTS];
  realtime link_switch_time [LINKS][SLOTS];
  realtime link_air_time [LINKS];
  realtime link_stated_time [LINKS];
  realtime link_first_stated_time [LINKS];
  // air time of each slot's sample in the link's first beat, from the slot's first lock
  realtime link_first_air_time [LINKS][SLOTS];
  bit link_aligned [LINKS];
  bit link_block_event [LINKS];
  realtime link_earliest_air_time [LINKS];
  bit link_time_jump [LINKS];

  // microsecond tick on or stopped, and ticks since the core reset was released
  bit tsf_running;
  int tsf_ticks;

  // restart notices from the run to the monitors
  int lane_restarts [LANES];
  int link_record_restarts [LINKS];

  // coefficient cases: the stream of the second set per lane
  logic [31:0] second_set [LANES][MAX_SAMPLES];
  int second_count [LANES];

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Masking filter size of the build, which the lane takes from the same define, and its
  // centre tap. The lane's filter delay is 8 output samples at every code with 12 taps, and
  // one converter beat more for each tap that the centre moves past 5.
`ifdef DFE_MASK_TAPS
  localparam int MASK_TAPS = `DFE_MASK_TAPS;
`else
  localparam int MASK_TAPS = 12;
`endif
  localparam int MASK_CENTRE_TAP = (MASK_TAPS - 1) / 2;

  function automatic int filter_delay_beats(int decimation);
    return 8 * decimation + MASK_CENTRE_TAP - 5;
  endfunction

  // Overload run: the model's impulse stream, whose responses survive dropped beats
  // unchanged, and the slots that carry it
  localparam int IMPULSE_FIRST_BEAT = 32;
  localparam int IMPULSE_SPACING = 64;
  localparam int IMPULSE_LENGTH = 19;
  localparam int IMPULSES = (MAX_BEATS - IMPULSE_FIRST_BEAT + IMPULSE_SPACING - 1) / IMPULSE_SPACING;
  logic [31:0] impulse_expected [MAX_SAMPLES];
  bit link_impulse_slot [LINKS][SLOTS];
  int link_impulses_kept [LINKS][SLOTS];
  int link_impulses_lost [LINKS][SLOTS];
  // output count of a slot at the start of each kept response, -1 where none was seen
  longint link_impulse_output [LINKS][SLOTS][IMPULSES];
  bit adc_reset_pulse [LANES];

  // run bookkeeping
  realtime core_period_ns;
  longint core_cycle;
  int failures;
  int checks;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %0t: %s", $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

endpackage
