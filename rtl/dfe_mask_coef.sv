// Masking filter coefficient builder and coefficient banks
//
// A tap is the sum of the basis coefficients of every present subchannel, and the
// builder forms one (subchannel, tap) term per cycle, 16 terms per tap, into the shadow
// bank. A finished build sets pending, a packet boundary with pending set requests the
// swap, and the swap copies shadow to active between two folds of the filter. At a lane
// start the build is loaded straight into the active bank instead.
module dfe_mask_coef (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic [15:0] bitmap,
  input  logic load_start,
  input  logic boundary,
  input  logic swap_allowed,
  output logic load_done,
  output logic signed [dfe_pkg::COEF_BITS-1:0] coef_re [dfe_pkg::MASK_TAPS],
  output logic signed [dfe_pkg::COEF_BITS-1:0] coef_im [dfe_pkg::MASK_TAPS]
);

  import dfe_pkg::*;
  import dfe_tables_pkg::*;

  localparam int TAP_BITS = $clog2(MASK_TAPS);
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(MASK_TAPS - 1);

  logic [15:0]         build_bitmap_q;
  logic                busy_q;
  logic                direct_q;
  logic [3:0]          subchannel_q;
  logic [TAP_BITS-1:0] tap_q;
  logic                pending_q;
  logic                swap_request_q;
  logic                swap;
  logic                restart;
  logic                build_start;
  logic                step_last;

  // build control
  assign build_start = !swap_request_q && !(boundary && pending_q) && bitmap != build_bitmap_q;
  assign restart = load_start || build_start;
  assign step_last = subchannel_q == 4'd15 && tap_q == LAST_TAP;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      direct_q <= 1'b0;
      build_bitmap_q <= '0;
      subchannel_q <= '0;
      tap_q <= '0;
    end else if (restart) begin
      busy_q <= 1'b1;
      direct_q <= load_start || direct_q;
      build_bitmap_q <= bitmap;
      subchannel_q <= '0;
      tap_q <= '0;
    end else if (busy_q) begin
      subchannel_q <= subchannel_q + 1'b1;
      if (subchannel_q == 4'd15) begin
        tap_q <= tap_q + 1'b1;
      end
      if (step_last) begin
        busy_q <= 1'b0;
      end
    end else if (load_done) begin
      direct_q <= 1'b0;
    end
  end

  // basis term, zero for a punctured subchannel
  logic                        term_valid_q;
  logic                        term_first_q;
  logic                        term_last_q;
  logic                        term_done_q;
  logic [TAP_BITS-1:0]         term_tap_q;
  logic signed [COEF_BITS-1:0] term_re_q;
  logic signed [COEF_BITS-1:0] term_im_q;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= busy_q;
    end
  end

  always_ff @(posedge clk) begin
    term_first_q <= subchannel_q == 4'd0;
    term_last_q <= subchannel_q == 4'd15;
    term_done_q <= step_last;
    term_tap_q <= tap_q;
    if (build_bitmap_q[subchannel_q]) begin
      term_re_q <= '0;
      term_im_q <= '0;
    end else begin
      term_re_q <= MASK_BASIS_RE[subchannel_q][tap_q];
      term_im_q <= MASK_BASIS_IM[subchannel_q][tap_q];
    end
  end

  // Tap sums need no saturation: every basis term is within 127 of zero, so 16 of
  // them stay inside 12 bits.
  logic                        sum_valid_q;
  logic                        sum_done_q;
  logic [TAP_BITS-1:0]         sum_tap_q;
  logic signed [COEF_BITS-1:0] sum_re_q;
  logic signed [COEF_BITS-1:0] sum_im_q;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= term_valid_q && term_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      sum_re_q <= term_first_q ? term_re_q : sum_re_q + term_re_q;
      sum_im_q <= term_first_q ? term_im_q : sum_im_q + term_im_q;
      sum_done_q <= term_done_q;
      sum_tap_q <= term_tap_q;
    end
  end

  // bank writes
  logic sum_write_active;
  logic sum_write_shadow;

  assign sum_write_active = sum_valid_q && direct_q;
  assign sum_write_shadow = sum_valid_q && !direct_q;
  assign load_done = sum_write_active && sum_done_q && !build_start;

  // one clock gate per tap and bank
  for (genvar t = 0; t < MASK_TAPS; t++) begin : g_tap
    logic tap_selected;
    logic shadow_clk;
    logic active_clk;

    assign tap_selected = sum_tap_q == TAP_BITS'(t);

    dfe_clock_gate u_shadow_gate (
      .clk_in(clk),
      .enable(sum_write_shadow && tap_selected),
      .test_enable(test_enable),
      .clk_out(shadow_clk)
    );

    dfe_clock_gate u_active_gate (
      .clk_in(clk),
      .enable(swap || (sum_write_active && tap_selected)),
      .test_enable(test_enable),
      .clk_out(active_clk)
    );

    logic signed [COEF_BITS-1:0] shadow_re_q;
    logic signed [COEF_BITS-1:0] shadow_im_q;
    logic signed [COEF_BITS-1:0] active_re_q;
    logic signed [COEF_BITS-1:0] active_im_q;

    always_ff @(posedge shadow_clk) begin
      shadow_re_q <= sum_re_q;
      shadow_im_q <= sum_im_q;
    end

    always_ff @(posedge active_clk) begin
      active_re_q <= swap ? shadow_re_q : sum_re_q;
      active_im_q <= swap ? shadow_im_q : sum_im_q;
    end

    assign coef_re[t] = active_re_q;
    assign coef_im[t] = active_im_q;
  end

  // pending and swap
  assign swap = swap_request_q && swap_allowed;

  always_ff @(posedge clk) begin
    if (!reset_n || load_start) begin
      pending_q <= 1'b0;
      swap_request_q <= 1'b0;
    end else begin
      if (build_start) begin
        pending_q <= 1'b0;
      end else if (sum_write_shadow && sum_done_q) begin
        pending_q <= 1'b1;
      end else if (boundary && pending_q) begin
        pending_q <= 1'b0;
      end
      if (boundary && pending_q) begin
        swap_request_q <= 1'b1;
      end else if (swap) begin
        swap_request_q <= 1'b0;
      end
    end
  end

endmodule
