W8: release 1.0
================

W8 is the release run. It is one literal ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit 51dec8f, with an
empty build folder, and it took 3 h 6 min here (11:28 to 14:34 UTC). Both
levels gave SIGNOFF PASS with their figures compared to the record of W7, and
every own check passed, the link latency check included. Commit 51dec8f is
release 1.0, and the tag v1.0 marks it.

===============================================  =================  ================
Step                                             Time               Result
===============================================  =================  ================
``gds-lane views-lane`` (lane from the sources)  1 min              run L11
``signoff-lane`` beside ``gds-top``              51 min and 3 min   L11: SIGNOFF PASS
``handoff``                                      1 min              every view
``signoff-top`` beside ``checks-layout``         2 h 7 min          SIGNOFF PASS
``check-latency`` on the run's latency log       1 s                PASS, 4 cycles
===============================================  =================  ================

The sources of 51dec8f differ from those of W7 (cb8a223) in the testbench and
the own checks only, so the layouts were expected to come out as W7's. Every
figure that both runs print is equal, down to the clock arrivals of the own
clock check. W7's files are not on the machine of W8, so the two were not
compared byte for byte. The routed DEF files of W8 have these SHA-256 sums::

    c854350bdb063016f3796721451527039e8cfc9292d9ac3e9c1df1db54c17337  dfe_lane/final.def
    dacbbb533f07f3687e2c4a5d59d6b01b8063a5aa165e17d0f865265bf729aac2  dfe_top/final.def

Sign-off
--------

Lane, run L11::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top::

    PASS  bench        24 of 24 items passed, 2568 s
    PASS  gatesim      24 of 24 items passed, 2800 s
    PASS  lvs          7 of 7 items passed, 2964 s
    PASS  mutants      2 of 2 items passed, 3712 s
    PASS  drc          3 of 3 items passed, 4048 s
    PASS  slack        45 of 45 items passed, 4702 s
    PASS  power        11 of 11 items passed, 5909 s
    PASS  ir           2 of 2 items passed, 7559 s
    PASS  routing      5 of 5 items passed, 7606 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in both runs, because the command looks for
the locked limits beside the checkout and the clean checkout had none there.
With them in place, the lock check alone was run on the same checkout
afterwards (``signoff run signoff/dfe_lane.toml --only lock`` and the same for
the top), and both passed with 2 of 2 items. The limits of 51dec8f are
therefore those that are locked, but the release runs themselves did not
compare them.

==========================  ==============  ===============
Figure                      dfe_lane (L11)  dfe_top (W8)
==========================  ==============  ===============
Setup, worst (func SS)      +34.8 ps        +12.4 ps
Hold, worst (FF)            +8.3 ps         +7.6 ps
Static IR drop              0.32%           1.75% (VDD)
Power                       11.44 mW        189.3 mW
Synthesized cells           25,346          43,445
Wire length                 117,656 um      523,808 um
Bench items                 13 of 13        24 of 24
Bench simulation time       13.4 s          18.5 s
Mutants, all modules        28 of 30        28 of 30
Mutants, control logic      18 of 20        19 of 20
Coverage, lines / branches  99.6% / 98.7%   97.0% / 95.7%
DRC markers judged          0               0
==========================  ==============  ===============

The top's mutant survivors are 5, 19 and 111, as in B8.

Own checks
----------

Every own check that ``make signoff`` runs beside the top's sign-off passed
with W7's figures. Skew across the hierarchy is 44.2 ps over 58,347
registers, skew within each lane 16.1 ps, ``clk_cfg`` arrives at 409.1 to
412.9 ps and ``clk_core`` at 328.8 to 464.5 ps. The register block lies
+12.0 to +40.4 ps from its neighbours, and the SRAM clock pins are 110.3 to
111.7 ps early. Flat timing gives +12.4 ps setup and +10.7 / +9.2 ps hold.
Hold buffers take 4.47% (top) and 4.39% (lane), SLVT cells 9.1% and 9.9%,
and utilization is 53.1% and 59.2%. Scan shift passed 20 of 20 and 2 of 2
chains, the four-state reset passed at both levels, and the ring tags bench,
the stamp window (49.1 ps of 50) and the floorplan checks passed. The link
latency check, taken last on the latency run of the top's own bench as the
target now does, gave::

    ready to data: 4 core cycles (limit 5)
    link latency: PASS (4 cycles)

``doc/skew_schedule.rst`` was written again from this run's clock check, and
the README's picture of the routed top was drawn from this run's DEF.

Not part of W8
--------------

An earlier release run on commit c3903f9 passed at the lane and was stopped
during the top's sign-off when its machine stopped. Nothing of it is kept.
The start control cases of ``make start-runs`` are outside the sign-off
bench, so W8 did not run them, and join_tail stays a listed miss (review item
N9, run B11).
