T12: the top again, with the register block's chains behind their lockup latches
================================================================================

T12 is T11 laid out again from the same clean checkout after commit 260fc4c,
which stops the scan stitcher's clock trace at the divider gate (see
``runs/T11_top_merged.rst``). It ran ``make gds-top THREADS=10`` in 10 minutes
while the lane's sign-off and the top's function checks ran beside it. Each of
the top's four chains again starts with its share of the register block's
flops and one lockup latch::

    scan: chain 16 has 3052 flops (63 on the divided clock, 2989 on clk_core) and 1 lockup latch

Placement moved with the new chain order, and the routed top met timing with
less setup margin than T11, at a different path, and with no repair needed in
the ECO stage::

    final: scene ss setup WNS 6.1 TNS 0.0 hold WNS 25.7 TNS 0.0 ps
    final: scene ff setup WNS 249.3 TNS 0.0 hold WNS 8.3 TNS 0.0 ps
    final: scene shift_ff setup WNS 4555.8 TNS 0.0 hold WNS 8.3 TNS 0.0 ps
    final: hold buffers 7015, 433.5 um2, 4.46% of cell area (limit 10%)
    final: HB cells 7025, 434.3 um2, 4.47% of cell area
    final: SLVT cells 6534, 9.1% (limit 35%)

The project's own checks (``make -k checks THREADS=3``) all passed on T12 and
the lane of L8:

==========================================================  ===================================
Check                                                       T12 and L8
==========================================================  ===================================
clk_core skew across the hierarchy, every register          44.2 ps (limit 100)
clk_core skew within each lane                              16.1 ps (limit 80)
clk_core insertion, every sink                              328.8 to 464.5 ps (limit 595)
clk_cfg insertion from the clk_core port                    409.1 to 412.9 ps (limit 420)
clk_cfg registers against their clk_core neighbours         +12.0 to +40.4 ps over 3,463 pairs
SRAM clock pins, four groups of four                        110.3 to 111.7 ps early (limit 150)
accumulators, no offset built                               -11.5 to +16.6 ps
adc_clk insertion                                           177.4 to 196.9 ps (limit 595)
flat timing, func SS setup / func FF hold / shift FF hold   +12.4 / +10.7 / +9.2 ps
hold buffers, Vt mix (top)                                  4.47% HB cells, 9.1% SLVT
hold buffers, Vt mix (lane)                                 4.39% HB cells, 9.9% SLVT
utilization, placed (top / lane)                            53.1% / 59.2%
scan shift                                                  20 of 20 top chains, 2 of 2 lane
four-state reset, both levels                               pass
link latency, ready to data                                 4 cycles (limit 5)
==========================================================  ===================================

The skew schedule in ``doc/skew_schedule.rst`` is written from this check.
The SRAM tap landed nearer the goal of 100 ps early than in T11 (74 to 76 ps),
since the tree came out differently once the placement moved. ``clk_cfg``
stands 7 ps under its limit, and ``clk_cfg_out`` reaches its pin at 519 ps, so
the AXI budgets at that pin are met with that latency (the sign-off command's
clocks check judges port arrivals).
