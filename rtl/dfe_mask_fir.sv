// Puncture masking filter, MASK_TAPS complex taps folded over MASK_FOLD cycles
//
// A sample is shifted into the delay line when it arrives, and the fold then takes
// MASK_TAPS_PER_CYCLE taps per cycle: operands are selected and registered, the four
// real products of each tap are registered uncombined, and the accumulate stage sums
// them in carry-save form with the accumulator added at the last level. The third
// accumulation is shifted by MASK_SHIFT and saturated to 16 bits.
module dfe_mask_fir (
  input  logic                                 clk,
  input  logic                                 test_enable,
  input  logic                                 clear,
  input  logic                                 in_valid,
  input  logic signed [dfe_pkg::FILTER_BITS-1:0] in_sample [2],
  input  logic signed [dfe_pkg::COEF_BITS-1:0] coef_re [dfe_pkg::MASK_TAPS],
  input  logic signed [dfe_pkg::COEF_BITS-1:0] coef_im [dfe_pkg::MASK_TAPS],
  output logic                                 swap_allowed,
  output logic                                 out_valid,
  output logic signed [dfe_pkg::OUT_BITS-1:0]  out_sample [2]
);

  import dfe_pkg::*;

  localparam int K = MASK_TAPS_PER_CYCLE;
  localparam int PRODUCT_BITS = FILTER_BITS + COEF_BITS;
  localparam logic [ACC_BITS-1:0] ROUND_HALF = ACC_BITS'(1) << (MASK_SHIFT - 1);

  // Delay line, tap 0 newest. It is not cleared at a start: the fill count masks the
  // taps that still hold samples from before the start.
  localparam int FILL_BITS = $clog2(MASK_TAPS + 1);

  logic signed [FILTER_BITS-1:0] line_re_q [MASK_TAPS];
  logic signed [FILTER_BITS-1:0] line_im_q [MASK_TAPS];
  logic [FILL_BITS-1:0]          fill_q;
  logic                          line_clk;

  dfe_clock_gate u_line_gate (
    .clk_in(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .clk_out(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_re_q[0] <= in_sample[0];
    line_im_q[0] <= in_sample[1];
    for (int t = 1; t < MASK_TAPS; t++) begin
      line_re_q[t] <= line_re_q[t-1];
      line_im_q[t] <= line_im_q[t-1];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_q <= '0;
    end else if (in_valid && fill_q != FILL_BITS'(MASK_TAPS)) begin
      fill_q <= fill_q + 1'b1;
    end
  end

  // fold phase
  logic       select_active_q;
  logic [1:0] select_phase_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      select_active_q <= 1'b0;
      select_phase_q <= '0;
    end else if (in_valid) begin
      select_active_q <= 1'b1;
      select_phase_q <= '0;
    end else if (select_active_q) begin
      select_active_q <= select_phase_q != 2'(MASK_FOLD - 1);
      select_phase_q <= select_phase_q + 1'b1;
    end
  end

  // A new sample comes only after the last phase of the fold before it. The
  // state before the first clear is arbitrary, so the check starts after it.
`ifndef SYNTHESIS
  logic checking_q = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      checking_q <= 1'b1;
    end else if (checking_q && in_valid) begin
      assert (!select_active_q || select_phase_q == 2'(MASK_FOLD - 1));
    end
  end
`endif

  // A swap must not land inside a fold, or one output would mix two coefficient sets.
  assign swap_allowed = !select_active_q || select_phase_q == 2'(MASK_FOLD - 1);

  // operand select
  logic                          operand_valid_q;
  logic                          operand_first_q;
  logic                          operand_last_q;
  logic signed [FILTER_BITS-1:0] operand_re_q [K];
  logic signed [FILTER_BITS-1:0] operand_im_q [K];
  logic signed [COEF_BITS-1:0]   operand_coef_re_q [K];
  logic signed [COEF_BITS-1:0]   operand_coef_im_q [K];
  logic signed [COEF_BITS:0]     operand_coef_im_negated_q [K];

  always_ff @(posedge clk) begin
    for (int k = 0; k < K; k++) begin
      operand_re_q[k] <= '0;
      operand_im_q[k] <= '0;
      operand_coef_re_q[k] <= '0;
      operand_coef_im_q[k] <= '0;
      operand_coef_im_negated_q[k] <= '0;
      for (int phase = 0; phase < MASK_FOLD; phase++) begin
        if (select_phase_q == 2'(phase) && phase * K + k < MASK_TAPS) begin
          if (FILL_BITS'(phase * K + k) < fill_q) begin
            operand_re_q[k] <= line_re_q[phase*K+k];
            operand_im_q[k] <= line_im_q[phase*K+k];
          end
          operand_coef_re_q[k] <= coef_re[phase*K+k];
          operand_coef_im_q[k] <= coef_im[phase*K+k];
          operand_coef_im_negated_q[k] <= -(COEF_BITS+1)'(coef_im[phase*K+k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= select_active_q;
    end
    operand_first_q <= select_phase_q == '0;
    operand_last_q <= select_phase_q == 2'(MASK_FOLD - 1);
  end

  // real products, kept apart
  logic                           product_valid_q;
  logic                           product_first_q;
  logic                           product_last_q;
  logic signed [PRODUCT_BITS-1:0] product_q [2*K][2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < K; k++) begin
      product_q[2*k][0] <= PRODUCT_BITS'(operand_re_q[k]) * PRODUCT_BITS'(operand_coef_re_q[k]);
      product_q[2*k+1][0] <= PRODUCT_BITS'(operand_im_q[k]) * PRODUCT_BITS'(operand_coef_im_negated_q[k]);
      product_q[2*k][1] <= PRODUCT_BITS'(operand_re_q[k]) * PRODUCT_BITS'(operand_coef_im_q[k]);
      product_q[2*k+1][1] <= PRODUCT_BITS'(operand_im_q[k]) * PRODUCT_BITS'(operand_coef_re_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
  end

  // accumulate
  logic signed [ACC_BITS-1:0] acc_re_q;
  logic signed [ACC_BITS-1:0] acc_im_q;
  logic                       acc_done_q;

  for (genvar c = 0; c < 2; c++) begin : g_accumulate
    logic [ACC_BITS-1:0] operand [2*K];
    logic [ACC_BITS-1:0] tree_sum;
    logic [ACC_BITS-1:0] tree_carry;
    logic [ACC_BITS-1:0] feedback;
    logic [ACC_BITS-1:0] last_sum;
    logic [ACC_BITS-1:0] last_carry;
    logic [ACC_BITS-1:0] total;

    for (genvar i = 0; i < 2 * K; i++) begin : g_operand
      assign operand[i] = ACC_BITS'(product_q[i][c]);
    end

    dfe_carry_save_sum #(
      .OPERANDS(2 * K),
      .WIDTH(ACC_BITS)
    ) u_tree (
      .operand(operand),
      .sum(tree_sum),
      .carry(tree_carry)
    );

    // The first phase of a fold starts from half an output step instead of zero, which
    // takes the rounding add out of the output stage. The worst sum stays 4 million
    // below 2^29, so the accumulator still never wraps.
    if (c == 0) begin : g_re
      assign feedback = product_first_q ? ROUND_HALF : acc_re_q;
    end else begin : g_im
      assign feedback = product_first_q ? ROUND_HALF : acc_im_q;
    end

    assign last_sum = tree_sum ^ tree_carry ^ feedback;
    assign last_carry = {((tree_sum[ACC_BITS-2:0] & tree_carry[ACC_BITS-2:0]) | (tree_sum[ACC_BITS-2:0] & feedback[ACC_BITS-2:0]) | (tree_carry[ACC_BITS-2:0] & feedback[ACC_BITS-2:0])), 1'b0};
    assign total = last_sum + last_carry;
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      acc_re_q <= g_accumulate[0].total;
      acc_im_q <= g_accumulate[1].total;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      acc_done_q <= 1'b0;
    end else begin
      acc_done_q <= product_valid_q && product_last_q;
    end
  end

  // shift and saturate
  localparam int SHIFTED_BITS = ACC_BITS - MASK_SHIFT;
  localparam logic signed [SHIFTED_BITS-1:0] HIGH = SHIFTED_BITS'((1 <<< (OUT_BITS - 1)) - 1);
  localparam logic signed [SHIFTED_BITS-1:0] LOW = -SHIFTED_BITS'(1 <<< (OUT_BITS - 1));

  logic signed [SHIFTED_BITS-1:0] shifted [2];

  assign shifted[0] = acc_re_q[ACC_BITS-1:MASK_SHIFT];
  assign shifted[1] = acc_im_q[ACC_BITS-1:MASK_SHIFT];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (shifted[c] > HIGH) begin
        out_sample[c] <= HIGH[OUT_BITS-1:0];
      end else if (shifted[c] < LOW) begin
        out_sample[c] <= LOW[OUT_BITS-1:0];
      end else begin
        out_sample[c] <= shifted[c][OUT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= acc_done_q;
    end
  end

endmodule
