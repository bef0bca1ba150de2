// Divide-by-2 clock for the register block. The divider is never held: it is loaded with 0
// in the first core cycle of a register-block reset and in the first core cycle after it,
// and toggles otherwise, so clk_cfg keeps running through that reset. A load of 0 can only
// stretch a low phase by one core cycle, never shorten one. The load at the release also
// gives the divider a known state after power-up, when its state before the reset is unknown.
module dfe_clk_div (
  input  logic clk_in,
  input  logic cfg_reset_n,
  output logic clk_out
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

endmodule
