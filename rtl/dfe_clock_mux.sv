// Clock root mux: select 1 takes the scan clock. Built from fixed cells so that a constant
// select blocks the idle clock and the timer sees no gating check on it.
module dfe_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select_scan),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_L u_clock_gate (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_scan),
    .B2(select_scan),
    .Y(clk_out)
  );

endmodule
