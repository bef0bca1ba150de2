// Fixed halfband decimator, one beat of INPUTS samples in and INPUTS/2 out
//
// Every beat is filtered in parallel. Output o of a beat takes input 2o+1 of the beat as
// its newest sample, with the previous TAPS-2 inputs kept as history. Symmetric taps are
// pre-added, multiplied by their constant, summed with the centre tap and rounded half up,
// one step per stage. A clear zeroes the history, which is the start state.
module dfe_halfband_fixed #(
  parameter int SELECT = 1,
  parameter int INPUTS = 4,
  parameter int IN_BITS = 12,
  parameter int OUT_BITS = 14,
  parameter int SHIFT = 11
) (
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       clear,
  input  logic                       in_valid,
  input  logic signed [IN_BITS-1:0]  in_sample [INPUTS][2],
  output logic                       out_valid,
  output logic signed [OUT_BITS-1:0] out_sample [INPUTS/2][2]
);

  import dfe_tables_pkg::*;

  localparam int TAPS = HB1_TAPS;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int HISTORY = TAPS - 2;
  localparam int WINDOW = HISTORY + INPUTS;
  localparam int OUTPUTS = INPUTS / 2;
  localparam int PAIR_BITS = IN_BITS + 1;
  localparam int FULL_BITS = PAIR_BITS + HB_COEF_BITS;

  localparam logic signed [HB_COEF_BITS-1:0] COEF [TAPS] = (SELECT == 1) ? HB1_COEF : HB2_COEF;

  // Registers are sized to the values they can hold, and a product drops the low zero
  // bits of its coefficient, so that no register bit is constant or a copy of the sign.
  function automatic int signed_bits(longint magnitude);
    return $clog2(magnitude + 1) + 1;
  endfunction

  function automatic int trailing_zeros(longint value);
    int count;
    count = 0;
    while (value % 2 == 0 && count < HB_COEF_BITS) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint coef_total();
    longint total;
    total = 0;
    for (int j = 0; j < TAPS; j++) begin
      total += magnitude(longint'(COEF[j]));
    end
    return total;
  endfunction

  localparam int SUM_BITS = signed_bits((longint'(1) << (IN_BITS - 1)) * coef_total() + (longint'(1) << (SHIFT - 1)));

  logic signed [IN_BITS-1:0] history_q [HISTORY][2];
  logic signed [IN_BITS-1:0] window [WINDOW][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < HISTORY; i++) begin
        window[i][c] = history_q[i][c];
      end
      for (int i = 0; i < INPUTS; i++) begin
        window[HISTORY+i][c] = in_sample[i][c];
      end
    end
  end

  logic history_clk;

  dfe_clock_gate u_history_gate (
    .clk_in(clk),
    .enable(in_valid || clear),
    .test_enable(test_enable),
    .clk_out(history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int i = 0; i < HISTORY; i++) begin
      for (int c = 0; c < 2; c++) begin
        history_q[i][c] <= clear ? '0 : window[INPUTS+i][c];
      end
    end
  end

  // pre-add
  logic                        pair_valid_q;
  logic signed [PAIR_BITS-1:0] pair_q [OUTPUTS][2][PAIRS];
  logic signed [IN_BITS-1:0]   centre_q [OUTPUTS][2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < PAIRS; p++) begin
          pair_q[o][c][p] <= PAIR_BITS'(window[HISTORY+2*o+1-CENTRE+2*p+1][c]) + PAIR_BITS'(window[HISTORY+2*o+1-CENTRE-2*p-1][c]);
        end
        centre_q[o][c] <= window[HISTORY+2*o+1-CENTRE][c];
      end
    end
  end

  // constant products
  logic                       product_valid_q;
  logic signed [IN_BITS-1:0]  product_centre_q [OUTPUTS][2];
  logic signed [SUM_BITS-1:0] product_aligned [OUTPUTS][2][PAIRS];

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    for (genvar c = 0; c < 2; c++) begin : g_part
      for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        localparam int INDEX = CENTRE - 2 * p - 1;
        localparam int ZEROS = trailing_zeros(longint'(COEF[INDEX]));
        localparam int WIDTH = signed_bits((longint'(1) << IN_BITS) * magnitude(longint'(COEF[INDEX]))) - ZEROS;

        logic signed [WIDTH-1:0] product_q;

        always_ff @(posedge clk) begin
          product_q <= WIDTH'((FULL_BITS'(pair_q[o][c][p]) * FULL_BITS'(COEF[INDEX])) >>> ZEROS);
        end

        assign product_aligned[o][c][p] = SUM_BITS'(product_q) <<< ZEROS;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_centre_q <= centre_q;
  end

  // sum with half an output step
  logic                       sum_valid_q;
  logic signed [SUM_BITS-1:0] sum_q [OUTPUTS][2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [SUM_BITS-1:0] total;
        total = (SUM_BITS'(product_centre_q[o][c]) * SUM_BITS'(COEF[CENTRE])) + SUM_BITS'(1 <<< (SHIFT - 1));
        for (int p = 0; p < PAIRS; p++) begin
          total = total + product_aligned[o][c][p];
        end
        sum_q[o][c] <= total;
      end
    end
  end

  // shift and saturate
  localparam logic signed [SUM_BITS-SHIFT-1:0] HIGH = (SUM_BITS-SHIFT)'((1 <<< (OUT_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-SHIFT-1:0] LOW = -(SUM_BITS-SHIFT)'(1 <<< (OUT_BITS - 1));

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [SUM_BITS-SHIFT-1:0] shifted;
        shifted = sum_q[o][c][SUM_BITS-1:SHIFT];
        if (shifted > HIGH) begin
          out_sample[o][c] <= HIGH[OUT_BITS-1:0];
        end else if (shifted < LOW) begin
          out_sample[o][c] <= LOW[OUT_BITS-1:0];
        end else begin
          out_sample[o][c] <= shifted[OUT_BITS-1:0];
        end
      end
    end
  end

  // valid
  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid_q <= in_valid;
      product_valid_q <= pair_valid_q;
      sum_valid_q <= product_valid_q;
      out_valid <= sum_valid_q;
    end
  end

endmodule
