// Divide-by-2 clock for the register block. The divider is never held: it is loaded with 0
// in the first core cycle of a register-block reset and in the first core cycle after it,
// and toggles otherwise, so clk_cfg keeps running through that reset. A load of 0 can only
// stretch a low phase by one core cycle, never shorten one. The load at the release also
// gives the divider a known state after power-up, when its state before the reset is unknown.
// The forwarded copy for the AXI master outside is held low while test_mode is 1: in scan the
// divider runs on scan_clk, and a toggling output would leave the block as data with no
// hold margin against the scan registers.
module dfe_clk_div (
  input  logic clk_in,
  input  logic cfg_reset_n,
  input  logic test_mode,
  output logic clk_out,
  output logic clk_forward
);

  logic reset_seen_q;
  logic divide_q;

  always_ff @(posedge clk_in) begin
    reset_seen_q <= !cfg_reset_n;
  end

  always_ff @(posedge clk_in) begin
    if (!cfg_reset_n != reset_seen_q) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= !divide_q;
    end
  end

  // the generated clock is defined on this buffer's output, not on the register
  BUFx4_ASAP7_75t_L u_clock_buffer (
    .A(divide_q),
    .Y(clk_out)
  );

  // forwarded copy, held low in test mode; built from fixed cells so that the constant
  // select blocks the clock and the timer sees no gating check on it
  logic forward_enable;

  INVx2_ASAP7_75t_L u_forward_inverter (
    .A(test_mode),
    .Y(forward_enable)
  );

  AND2x2_ASAP7_75t_L u_forward_gate (
    .A(clk_out),
    .B(forward_enable),
    .Y(clk_forward)
  );

endmodule
