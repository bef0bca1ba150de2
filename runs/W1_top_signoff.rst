W1: the first whole sign-off run of the top
===========================================

The sign-off command was run whole on the routed top of T4, in a clean
checkout of commit 09cff49 with T4's layout, netlists and the lane's views and
verdict copied in (``signoff run signoff/dfe_top.toml -j 6``). The run reached no
verdict. After 3 hours 22 minutes, while it was in its routing and IR checks,
the machine's out-of-memory killer stopped it, because two sign-off runs and
a flat timing check shared the 47 GB. Routing, IR drop, levels, goals, faults
and record were not finished. Timing audits of the constraints took about an
hour for each mode, and the DRC deck about 90 minutes over 327 windows.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  structure    7 of 7 items passed, 116 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        21 of 21 items passed, 353 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 707 s
    PASS  rtl          6 of 6 items passed, 793 s
    PASS  placement    4 of 4 items passed, 987 s
    FAIL  gatesim      0 of 18 items passed, 1084 s
    PASS  grid         7 of 7 items passed, 1294 s
    PASS  crossings    5 of 5 items passed, 1400 s
    PASS  lvs          7 of 7 items passed, 2015 s
    OPEN  mutants      1 of 2 items passed, 3075 s
    PASS  macros       11 of 11 items passed, 3284 s
    PASS  electrical   13 of 13 items passed, 5127 s
    PASS  parasitics   3 of 3 items passed, 5135 s
    OPEN  slack        42 of 45 items passed, 5142 s
    PASS  corners      11 of 11 items passed, 5146 s
    PASS  drc          3 of 3 items passed, 6574 s
    PASS  exceptions   3 of 3 items passed, 10731 s
    PASS  clocks       13 of 13 items passed, 10732 s
    PASS  constrained  19 of 19 items passed, 10736 s
    PASS  sdc          29 of 29 items passed, 10738 s
    PASS  power        11 of 11 items passed, 11262 s

Slack and mutants were open on pending rows. Slack missed only the
shift-mode hold at ``clk_cfg_out`` (-57.6 ps at SS), which T5 removed, and
mutants caught 24 of 30. Gate simulation failed every run at random start
values (seeds 2 and 3), on the synthesized and the final netlist alike::

    fail final/test=resets: fails from seed2, seed3: %Error: dfe_hb_engine.sv:157:
    Assertion failed in dfe_tb.dut.u_u_lane5.u_hb_engine: 'assert' failed.

At the top the lanes are simulated as RTL, and lane 5 started with arbitrary
state that its assertions checked before the first clear reached it. The
assertions of the engine and the masking filter now start after the first
clear (commit a76c8a4), which leaves the synthesized lane unchanged.
It was not seen in the RTL bench, where two runs with random start values
passed.

DRC passed on the windows it drew, with the markers of the rules that stock
blocks break too left out. LVS, the grid, power, the macros, the crossings
and the constraint checks passed.
