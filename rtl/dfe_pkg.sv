// Shared sizes and codes
package dfe_pkg;

  // masking filter size (accepted range 8 to 16); the layout flow sets DFE_MASK_TAPS to size other builds
`ifdef DFE_MASK_TAPS
  localparam int MASK_TAPS = `DFE_MASK_TAPS;
`else
  localparam int MASK_TAPS = 12;
`endif
  localparam int MASK_CENTRE_TAP = (MASK_TAPS - 1) / 2;
  localparam int MASK_FOLD = 3;
  localparam int MASK_TAPS_PER_CYCLE = (MASK_TAPS + MASK_FOLD - 1) / MASK_FOLD;

  // sample widths
  localparam int ADC_BITS = 12;
  localparam int ADC_SAMPLES = 4;
  localparam int ADC_BEAT_BITS = 2 * ADC_BITS * ADC_SAMPLES;
  localparam int FILTER_BITS = 14;
  localparam int COEF_BITS = 12;
  localparam int ACC_BITS = 30;
  localparam int OUT_BITS = 16;

  // rounding shifts of the lane filters
  localparam int HB1_SHIFT = 11;
  localparam int HB2_SHIFT = 13;
  localparam int MASK_SHIFT = 9;
  localparam int ENGINE_SHIFT = 13;
  localparam int ENGINE_STAGES = 4;

  // bandwidth codes
  localparam logic [2:0] BW_320 = 3'd0;
  localparam logic [2:0] BW_160 = 3'd1;
  localparam logic [2:0] BW_80 = 3'd2;
  localparam logic [2:0] BW_40 = 3'd3;
  localparam logic [2:0] BW_20 = 3'd4;

  // converter silence before a lane is flushed, in core cycles
  localparam int SILENCE_CYCLES = 64;

  // ring geometry
  localparam int LANES = 8;
  localparam int LINKS = 3;
  localparam int SLOTS = 4;
  localparam int BANKS = 2 * LANES;
  localparam int RING_WORDS = 512;
  localparam int RING_WORD_BITS = 9;
  localparam int BLOCK_WORDS = 64;
  localparam int BLOCKS = 8;
  localparam int TIME_BITS = 40;
  localparam int TIME_FRACTION_BITS = 7;

  // nominal converter beat period in core cycles, 1062.5 / 320 = 425 / 128
  localparam int BEAT_PERIOD_X128 = 425;

  // Air time of a block's first sample against the stamp of the beat that starts its span, in
  // core cycles with 7 fraction bits. The filters centre output n on beat
  // D(n-8) + 5 - MASK_CENTRE_TAP, D = 2^code, and a beat is stamped about 10.14 cycles after its
  // launching converter edge (two converter periods through capture and the synchronizers,
  // plus 3.5 core cycles).
  localparam int STAMP_DELAY_X128 = 1298;
  localparam int LANE_DELAY_X128 [5] = '{
    -(BEAT_PERIOD_X128 * (8 + MASK_CENTRE_TAP - 5) + STAMP_DELAY_X128),
    -(BEAT_PERIOD_X128 * (16 + MASK_CENTRE_TAP - 5) + STAMP_DELAY_X128),
    -(BEAT_PERIOD_X128 * (32 + MASK_CENTRE_TAP - 5) + STAMP_DELAY_X128),
    -(BEAT_PERIOD_X128 * (64 + MASK_CENTRE_TAP - 5) + STAMP_DELAY_X128),
    -(BEAT_PERIOD_X128 * (128 + MASK_CENTRE_TAP - 5) + STAMP_DELAY_X128)
  };

endpackage
