// Shared sizes and codes
package dfe_pkg;

  // masking filter size (accepted range 8 to 16)
  localparam int MASK_TAPS = 12;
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

endpackage
