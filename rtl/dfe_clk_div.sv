// Divide-by-2 clock for the register block. A clock gate on the core clock passes every
// second pulse, opened by a toggle register that is an ordinary core register, so only the
// gate needs an early clock and clk_cfg is high for one core high phase in every two periods.
// The divider is never held: the toggle register is cleared in the first core cycle of a
// register-block reset and in the first core cycle after it, and toggles otherwise. A clear
// keeps the gate shut for one more cycle, which stretches a low phase and never cuts a pulse.
module dfe_clk_div (
  input  logic clk_in,
  input  logic cfg_reset_n,
  input  logic test_mode,
  output logic clk_out,
  output logic clk_forward
);

  // toggle register and its clear
  logic reset_seen_q;
  logic toggle_q;

  always_ff @(posedge clk_in) begin
    reset_seen_q <= !cfg_reset_n;
  end

  always_ff @(posedge clk_in) begin
    if (!cfg_reset_n != reset_seen_q) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= !toggle_q;
    end
  end

  // The test enable is tied low. In shift and capture the register block's clock mux after
  // this gate takes scan_clk, so the gate's output clocks no register in test mode.
  dfe_clock_gate u_clock_gate (
    .clk_in(clk_in),
    .enable(toggle_q),
    .test_enable(1'b0),
    .clk_out(clk_out)
  );

  // Forwarded copy, held low in test mode. In scan the gate runs on scan_clk, and a toggling
  // output would leave the block as data with no hold margin against the scan registers.
  // Built from fixed cells so that the constant select blocks the clock and the timer sees
  // no gating check on it.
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
