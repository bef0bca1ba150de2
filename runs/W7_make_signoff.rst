W7: the whole ``make signoff`` from a clean checkout
=====================================================

W7 is one run of the literal ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
on a clean checkout of commit cb8a223, with an empty build folder. It took
5 h 3 min here (18,190 s). The steps, as the target runs them:

===============================================  =================  ================
Step                                             Time               Result
===============================================  =================  ================
``gds-lane views-lane`` (lane from the sources)  2 min              run L9
``signoff-lane`` beside ``gds-top``              48 min and 10 min  L9: SIGNOFF PASS
``handoff``                                      2 min              every view
``signoff-top`` beside ``checks``                3 h 48 min         SIGNOFF PASS
===============================================  =================  ================

Both layouts came out byte for byte as those of L8 and T12 (the same DEF
files), so the flow repeats exactly at eight threads.

Sign-off
--------

Lane, run L9::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top::

    PASS  mutants      2 of 2 items passed, 3326 s
    PASS  lvs          7 of 7 items passed, 3946 s
    PASS  slack        45 of 45 items passed, 5485 s
    PASS  drc          3 of 3 items passed, 6453 s
    PASS  power        11 of 11 items passed, 9402 s
    PASS  exceptions   3 of 3 items passed, 11994 s
    PASS  clocks       13 of 13 items passed, 11995 s
    PASS  sdc          29 of 29 items passed, 11999 s
    PASS  ir           2 of 2 items passed, 13167 s
    PASS  routing      5 of 5 items passed, 13679 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record``, both runs wrote their figures to ``runs/signoff.csv``, so
the record check compared nothing in this run. The top's figures had moved
since W5 (synthesis 43,445 cells against 41,952, setup +12.4 ps against
+23.4 ps).

==========================  =============  ===============
Figure                      dfe_lane (L9)  dfe_top (W7)
==========================  =============  ===============
Setup, worst (func SS)      +34.8 ps       +12.4 ps
Hold, worst (FF)            +8.3 ps        +7.6 ps
Static IR drop              0.32%          1.75% (VDD)
Power                       11.44 mW       189.3 mW
Synthesized cells           25,346         43,445
Wire length                 117,656 um     523,808 um
Bench items                 13 of 13       24 of 24 (44 s)
Mutants, all modules        28 of 30       26 of 30
Mutants, control logic      18 of 20       19 of 20
Coverage, lines / branches  99.6% / 98.7%  97.0% / 95.7%
DRC markers judged          0              0
==========================  =============  ===============

The top's bench took 44 s under the run's own load, and the command notes
that over 40 s slows its gate simulation and mutant runs.

Own checks
----------

Every own check that ``make signoff`` runs beside the top's sign-off passed,
with the figures of T12's record: skew across the hierarchy 44.2 ps over
58,347 registers, skew within each lane 16.1 ps, ``clk_cfg`` 409.1 to 412.9 ps,
``clk_core`` 328.8 to 464.5 ps, the register block +12.0 to +40.4 ps against
its neighbours, the SRAM clock pins 110.3 to 111.7 ps early, flat timing
+12.4 ps setup and +10.7 / +9.2 ps hold, hold buffers 4.47% (top) and 4.39%
(lane), SLVT 9.1% and 9.9%, utilization 53.1% and 59.2%, scan shift 20 of 20
and 2 of 2 chains, four-state reset at both levels, and the ring tags bench.

The link latency check failed inside the run, and ``make signoff`` ended with
an error for it alone::

    FAIL: [Errno 2] No such file or directory: 'build/signoff/function_top/bench/run.test=latency.log'
    link latency: FAIL (no log)

The check read the log of the separate function run that CI makes, which a
whole run never writes. Run by hand afterwards in the same checkout on the
latency run of this sign-off's bench, it passed::

    $ make check-latency CHECK_LATENCY_LOG='build/signoff/top_full/bench/run.test=latency.log'
    ready to data: 4 core cycles (limit 5)
    link latency: PASS (4 cycles)

Commit b70e264 makes ``make signoff`` take that check last, on that log. The
changed target has not yet been run end to end.

Release bars at the lane
------------------------

As a probe of the release, ``signoff run signoff/dfe_lane.toml -j 6
--release`` ran on commit b70e264 (run L10) with the lane's routed files of
this run, whose sources are those of b70e264 but for the bench's unused
case. It gave ``SIGNOFF PASS dfe_lane: 28 passed``, its record check
comparing 18 figures with the file written here. The top's release run takes
as long as W7 and was not made.
