L4: the lane routed and signed off
==================================

The lane was taken from its placed database through clock trees, routing,
fill, GDS and timing views (``make gds-lane views-lane``), and the sign-off
command was run on a clean checkout of commit 8865123 with that layout
(``signoff run signoff/dfe_lane.toml --record``, 21.6 minutes). It ended
SIGNOFF PASS.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  crossings    6 of 6 items passed, 113 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        39 of 39 items passed, 157 s
    PASS  corners      11 of 11 items passed, 163 s
    PASS  routing      5 of 5 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  equiv        5 of 5 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 966 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  constrained  19 of 19 items passed, 974 s
    PASS  clocks       13 of 13 items passed, 974 s
    PASS  sdc          22 of 22 items passed, 975 s
    PASS  bench        13 of 13 items passed, 991 s
    PASS  gatesim      16 of 16 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 1060 s
    PASS  power        4 of 4 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1241 s
    PASS  rtl          6 of 6 items passed, 1291 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfe_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==========================================  ==================  ==========
Figure                                      Result              Limit
==========================================  ==================  ==========
Setup slack, func SS                        +34.8 ps            0
Hold slack, func FF / SS                    +8.3 / +24.9 ps     0
Setup / hold slack, shift SS and FF         +648.8 / +8.3 ps    0
clk_core insertion in the lane (flow, SS)   214.5 to 230.6 ps   see below
clk_core skew in the lane (flow, SS)        16.1 ps             80 ps
adc_clk insertion (flow, SS)                160.7 to 180.0 ps   595 ps
Clock skew by sign-off (all clocks)         86.2 ps
Hold buffers, share of cell area            4.10%               8%
SLVT share of cells                         9.9%                35%
Static IR drop                              0.32% (2.2 mV)      1%
Power on the workload                       11.4 mW
Coverage, lines / branches                  99.6% / 98.7%       90%
Mutants, all / control                      93.3% / 90.0%       85% / 70%
Utilization (sign-off's count, after fill)  62.8%
Router markers, DRC faults                  0, 0
==========================================  ==================  ==========

The lane's own clk_core limit is the 595 ps less what the top's tree takes to
the lane pin (235 to 261 ps in T3), which leaves the lane's 231 ps with about
100 ps to spare. No late offset was needed at the masking filter's
accumulators: after setup repair their paths had +41 ps, so the accumulator
group sits inside the base spread (221 to 226 ps).

Two faults came up on the way and were fixed in the flow. Shift mode was not
repaired at first (hold -30 ps at scan_in[0]), so every stage now loads shift as
a second mode with its own SS and FF scenes. Hold repair had shrunk the
buffers on the test_mode and scan_en nets, which case analysis hides from the
flow's repair but not from sign-off (slew 0.449 ns against 0.32 ns), so those
cells are kept as placed.
