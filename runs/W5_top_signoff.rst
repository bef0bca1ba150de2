W5: whole sign-off of T8, with the record
=========================================

A clean checkout of commit 7e38d62 on an empty build folder, in the order
that ``make signoff`` takes, with the steps started by hand so that the lane's
sign-off and the top's layout could run side by side:

1. ``make gds-lane views-lane THREADS=8``: the lane from its sources to GDS
   and its three timing views, each corner in a session of its own (6 minutes),
   with the top's synthesis (`make synth-top`) beside it.
2. ``make signoff-lane`` (run L7, 33 minutes) beside ``make gds-top
   THREADS=8`` (run T8, 9 minutes).
3. ``make signoff-top THREADS=8 SIGNOFF_FLAGS=--record``, which is
   ``signoff run signoff/dfe_top.toml -j 8 --record``: 3 h 48 min (its
   peak memory was not recorded), beside ``make -k checks`` and two
   runs of the test command for most of its first two hours.

L7 gave SIGNOFF PASS (27 checks), with L4's figures: setup +34.8 ps, hold
+8.3 ps, 11.385 mW, 25,346 synthesized cells, and record passed against the
lane's row. T8's layout is that of the same RTL and flow before, figure for
figure (``runs/T8_top_d4.rst``), and its placed picture is the same file.

Verdict: **SIGNOFF OPEN**::

    SIGNOFF OPEN dfe_top (not signed off): 28 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, faults, record

* ``mutants``: 25 of 30 caught over all modules (26 needed), 19 of 20 in
  control logic (14 needed), on its pending row. The survivors are the six of
  W2: 5 changes no output, 111 holds the ``TIME`` high word at its reset value,
  which stays right for 2.1 s after reset, 12 and 24 change a FIFO pointer
  synchronizer that no converter reset or rate within the specification can
  expose, and 0 and 19 move the third link's window by 2^code / 256 cycle and
  clock one tag entry on the falling edge.
* ``record``: not applicable in a run that writes the figures. The 16 rows it
  wrote for ``dfe_top`` are committed in ``runs/signoff.csv``, so a later run
  is compared with them.

Every other check passed: bench (22 of 22 items, 43.5 s of simulation),
coverage (lines 97.5%, branches 96.7%), gate simulation of both netlists (20
of 20), equivalence, crossings, slack in both modes at every corner (45 of 45:
setup +23.4 ps at func SS, hold +5.4 ps at FF in both modes), electrical (13 of
13), DRC (0 violations), LVS, power (189.1 mW, 170.8 of it the SRAMs' stated
power), static IR drop (1.87% against 2%), routing, the constraint audits and
levels (the lane's run L7 on the same GDS and RTL). The figures it printed::

    bench_lane_samples_per_cycle=1.2115 bench_link_cycles_per_beat=3.3001
    bench_link_latency_cycles=4 synth_cells=41952 die_area_um2=1.5967e+05
    core_area_um2=1.5967e+05 cell_area_um2=9769.2 wire_length_um=5.3826e+05
    power_mw=189.12 period_ns=0.94118 setup_slack_ns=0.023366
    hold_slack_ns=0.005361 timed_endpoints=52969 exceptions=9
    excepted_endpoints=52 max_delays_ns=0.94118

The checks in the order they ended (messages cut short)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 174 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  structure    7 of 7 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 580 s
    PASS  rtl          6 of 6 items passed, 771 s
    PASS  bench        22 of 22 items passed, 800 s
    PASS  coverage     3 of 3 items passed, 1109 s
    PASS  crossings    5 of 5 items passed, 1471 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      20 of 20 items passed, 1886 s
    PASS  lvs          7 of 7 items passed, 2245 s
    PASS  placement    4 of 4 items passed, 2645 s
    OPEN  mutants      1 of 2 items passed, 3707 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  power        11 of 11 items passed, 3992 s
    PASS  drc          3 of 3 items passed, 5101 s
    PASS  grid         7 of 7 items passed, 6089 s
    PASS  electrical   13 of 13 items passed, 6502 s
    PASS  parasitics   3 of 3 items passed, 6506 s
    PASS  slack        45 of 45 items passed, 6510 s
    PASS  corners      11 of 11 items passed, 6511 s
    PASS  macros       11 of 11 items passed, 9180 s
    PASS  exceptions   3 of 3 items passed, 11907 s
    PASS  clocks       13 of 13 items passed, 11908 s
    PASS  constrained  19 of 19 items passed, 11910 s
    PASS  sdc          29 of 29 items passed, 11911 s
    PASS  routing      5 of 5 items passed, 12829 s
    PASS  ir           2 of 2 items passed, 13322 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The project's own checks on the same checkout (``make -k checks``) passed but
one: the clock check of the top, on the divider's two flops at 154 ps, 298.2 ps
of skew across the hierarchy (33 ps without them). Its other figures, the flat
timing (setup +25.4 ps, hold +10.0 ps func FF and +6.8 ps shift FF), scan shift
(20 of 20 chains), hold buffers (9.67%), Vt mix (15.0% SLVT), utilization
(53.1%), link latency (4 cycles) and four-state reset, are those of T8's
record.
