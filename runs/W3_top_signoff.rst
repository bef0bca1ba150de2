W3: whole sign-off of T6 (the RTL before the D4 fix)
===================================================

The whole top run of T6 that W2 could not finish, in the same clean checkout
at commit db029ec (the layout of T6 as W2 had built it; no flow input changed
between the two commits), with ``signoff run signoff/dfe_top.toml -j 8``. It
took 3 h 15 min and at most 19.9 GB, with other layouts and sign-off runs
beside it for most of that time.

Verdict: **SIGNOFF FAIL**, on one check only::

    SIGNOFF FAIL dfe_top (not signed off): 25 passed; failed: record; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults

* ``record``: ``runs/signoff.csv`` has no row for ``dfe_top``, and a run writes
  one only with ``--record``. No earlier top run had come this far. The row
  is written by run W5 on T8 (``runs/W5_top_signoff.rst``).
* ``bench``, ``coverage``, ``mutants`` and ``gatesim`` were open on the pending
  rows of that commit: bench run ``start_reset`` failed on review item D4, in
  the RTL and on both netlists, and coverage and mutants cannot run while a
  bench run fails.

Every other check passed, among them slack (45 of 45 items, both modes and
all corners), electrical (13 of 13), DRC, LVS, IR, crossings, the constraint
audits, routing and levels (the lane's run L5 on the same GDS and RTL). The
figures it printed::

    bench_lane_samples_per_cycle=1.2115 bench_link_cycles_per_beat=3.3001
    bench_link_latency_cycles=4 synth_cells=41224 die_area_um2=1.5927e+05
    core_area_um2=1.5927e+05 cell_area_um2=9446.3 wire_length_um=5.1517e+05
    power_mw=188.75 period_ns=0.94118 setup_slack_ns=0.045546
    hold_slack_ns=0.008003 timed_endpoints=52357 exceptions=9
    excepted_endpoints=52 max_delays_ns=0.94118

The checks in the order they ended (the open items' messages cut short)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 116 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 127 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  rtl          6 of 6 items passed, 382 s
    OPEN  bench        21 of 22 items passed, 406 s
            fail run/test=start_reset: BENCH FAIL 13981740: start in a converter reset: slots not found within 4000 cycles, af...
    OPEN  coverage     1 of 2 items passed, 447 s
            error run: run test=start_reset of dfe_tb does not pass: BENCH FAIL 13981740: start in a converter...
    OPEN  mutants      0 of 1 items passed, 973 s
            error run: with no mutant on, run test=start_reset of dfe_tb does not pass on the RTL as Yosys rea...
    OPEN  gatesim      18 of 20 items passed, 1087 s
            fail synth/test=start_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL 13981740: start in a converter reset: ...
            fail final/test=start_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL 13981740: start in a converter reset: ...
    PASS  crossings    5 of 5 items passed, 2528 s
    PASS  grid         7 of 7 items passed, 3115 s
    PASS  placement    4 of 4 items passed, 3590 s
    PASS  power        11 of 11 items passed, 3920 s
    PASS  electrical   13 of 13 items passed, 5234 s
    PASS  parasitics   3 of 3 items passed, 5237 s
    PASS  slack        45 of 45 items passed, 5249 s
    PASS  corners      11 of 11 items passed, 5253 s
    PASS  ir           2 of 2 items passed, 5942 s
    PASS  drc          3 of 3 items passed, 6609 s
    PASS  macros       11 of 11 items passed, 8714 s
    PASS  lvs          7 of 7 items passed, 9001 s
    PASS  exceptions   3 of 3 items passed, 11285 s
    PASS  clocks       13 of 13 items passed, 11285 s
    PASS  constrained  19 of 19 items passed, 11287 s
    PASS  sdc          29 of 29 items passed, 11288 s
    PASS  routing      5 of 5 items passed, 11691 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfe_top: run once with --record, and commit it
