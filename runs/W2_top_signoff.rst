W2: both levels rebuilt from a clean checkout and run through sign-off
======================================================================

Both levels were rebuilt from an empty build folder in a clean checkout, with
``make signoff``'s steps at 8 threads:

* the lane from its sources to GDS (commit bed0de4, the RTL of a76c8a4) and
  the sign-off command on it: SIGNOFF PASS, 27 checks (run L5, 24.5
  minutes, repeated at commit a02ffc6 after a stopped run had emptied the
  first one's folder). Its routed DEF is byte for byte that of the working
  layout;
* the lane's timing views, each corner in a session of its own;
* the top from synthesis to GDS (run T6, 16 minutes), and the sign-off
  command on it (commit 624172b, the same RTL).

The first attempt started the top while the lane's sign-off was running, so
the routed views did not exist yet and the top was balanced against the
placed abstract, which has no clock tree. Its lane clock pins came out at 315
to 343 ps against 202 to 237 ps with the routed views. That run was stopped,
and ``make signoff`` now builds the lane's views before it starts the top
(commit 6ad5da0). T6 from the clean checkout is identical to the working
T6, DEF for DEF.

Sign-off of the top
-------------------

The run had not ended when this record was committed: 25 checks had passed,
mutants was open on its pending row, and routing, levels, goals, faults,
record were still to come. The timing audits of the constraints take about an
hour a mode here, as in W1.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 123 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  design       14 of 14 items passed, 142 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  bench        21 of 21 items passed, 379 s
    PASS  rtl          6 of 6 items passed, 655 s
    PASS  coverage     3 of 3 items passed, 837 s
    PASS  gatesim      18 of 18 items passed, 1087 s
    PASS  crossings    5 of 5 items passed, 1438 s
    OPEN  mutants      1 of 2 items passed, 1642 s
    PASS  grid         7 of 7 items passed, 2345 s
    PASS  lvs          7 of 7 items passed, 4978 s
    PASS  drc          3 of 3 items passed, 5342 s
    PASS  parasitics   3 of 3 items passed, 5410 s
    PASS  electrical   13 of 13 items passed, 5410 s
    PASS  slack        45 of 45 items passed, 5413 s
    PASS  corners      11 of 11 items passed, 5413 s
    PASS  placement    4 of 4 items passed, 5430 s
    PASS  macros       11 of 11 items passed, 8029 s
    PASS  exceptions   3 of 3 items passed, 10377 s
    PASS  clocks       13 of 13 items passed, 10378 s
    PASS  constrained  19 of 19 items passed, 10381 s
    PASS  sdc          29 of 29 items passed, 10382 s
    PASS  power        11 of 11 items passed, 10767 s
    PASS  ir           2 of 2 items passed, 11828 s

Mutants caught 25 of 30 over all modules (26 needed), one more than W1, from
the restart in bandwidth_mix. Gate simulation passed all 18 items with the
assertions starting after the first clear, the electrical check passed with
the port buffers restored, and every slack item passed in both modes.

Own checks on T6
----------------

The project's own checks (``make checks``) ran on the working copy of T6, which
is identical to the clean checkout's.

=============================  =====================================  =========
Check                          Result                                 Verdict
=============================  =====================================  =========
Scan shift, lane               2 of 2 chains                          PASS
Scan shift, top                20 of 20 chains, 17 s of simulation    PASS
Four-state reset, both levels  no unknown control output              PASS
Hold buffers, lane             4.39% of cell area in HB cells         PASS
Hold buffers, top              9.13% (5.38% placed by hold repair)    PASS
Vt mix, lane / top             9.9% / 11.9% SLVT                      PASS
Clock trees, lane              skew 15.9 ps, accumulators +0.1 ps     PASS
Clock trees, top               see below                              FAIL
Flat timing, lane              setup +49.6 ps, hold +9.6 ps           PASS
Flat timing, top               setup +49.6 ps, hold +7.6 ps           PASS
Link latency                   4 cycles (limit 5)                     PASS
=============================  =====================================  =========

The top's clock check measures clk_core from 138 to 455 ps. The two
earliest sinks are the divider's flops, which sit on an early tap beside the
``clk_core`` pin so that ``clk_cfg`` meets its 420 ps limit. The check counts
them as core registers and finds 316.8 ps of skew across the hierarchy. With
them set aside, as well as the scheduled SRAM pins and accumulators, the
registers lie between 403.2 and 454.8 ps (51.5 ps). The divider's only data
inputs come from the register block's reset synchronizer, with about 660 ps
of setup room at SS. The plan does not list the divider among the scheduled
endpoints, so this stays a miss of the check.

The first flat run of the top failed on paths that the top's constraints do
not describe: crossings between each lane's ``adc_clk`` and ``clk_core``,
which the lane's own constraints bound, and the ports, whose budgets count
from the mean of the top's own registers and which a flat session would take
over the lanes' registers too. The flat script now applies the lane's
crossing bounds to every copy and leaves the ports to sign-off. It also
counted 208 drivers without parasitics against a limit of 200, and these were
unread inputs and adders' unused carry outputs, whose nets reach no input. It
now counts only drivers whose nets have loads.
