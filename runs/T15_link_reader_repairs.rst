T15: the link reader's held-port repairs, laid out and signed off
==================================================================

T15 is a new layout of the top for two faults of the link reader, both seen
only while a link's ready is held (commit 1a09c7f). The lane's RTL, netlist
and DEF are those of W8 and L13 (DEF SHA-256 c854350bdb06...). Its GDS was
merged again on this machine, because a fresh checkout dates the merge script
after the old GDS, and KLayout stamps the date into the file, so the lane was
signed off again (L14). The top's final DEF has SHA-256 782e4157e61a6b5f...

The faults
----------

A slot that lost its lane or its position (a take-over, a lane leaving, a
restart, an early close) was cleared and searched for at the lane's next tag.
While ready was held no beat was assembled, so the new lane was found before
the next beat, and that beat had the slot unmasked. With LANE_CFG4 written
to 0x211 60 to 260 cycles into a hold of link 1, slot 2 passed from a sample
of lane 5 to one of lane 4 in consecutive unmasked beats. The reader now sets
a flag for a slot that stops being active other than by a start, a stop or
an overrun, and the next assembled beat masks the slot and clears the flag.
With ready high a masked beat is always assembled before the next tag, so
nothing changes there.

A running link that lost every slot while 7 or more blocks behind its writers
kept that lag in its masked beats. Every search at a new tag then found the
placement overwritten (the slot finder's limit from review item N9) and
reported it lost, which the reader acted on only while searching. The link
ran on with every slot masked. The reader now takes such a result, in a
running link with no active slot, as a lost round of searches is taken: the
link skips 512 samples along its grid, the lag of its masked beats follows
the jump, and every used slot is searched for again. The slot finder is
unchanged.

Testbench cases (``test=link_repairs``, each pair from a start of its own),
run in the simulator's two-state build:

==============================================  ========================  ===================
Case                                            5d8c59d                   after 1a09c7f
==============================================  ========================  ===================
held_take_over, move at 60 / 160 / 260 cycles   fail, fail, fail (no      pass
into holds of 1,400 / 1,700 / 2,000             masked beat before lane
                                                4)
lost_lag, holds of 2,600 / 2,900 / 3,200,       fail, fail, fail (lanes   pass, back 3,189 to
resets of 5 / 15 / 25 cycles                    not back in 6,000         3,744 cycles after
                                                cycles)                   the hold
==============================================  ========================  ===================

The other 33 runs (the bench list, ``make link-repairs``, ``make
start-runs``, ``make check-mask-taps``) pass with the new reader.

The layout
----------

From scratch at 8 threads. The new netlist has 44,548 cells at synthesis.
The first layout missed the own clock check: the register block's clock came
out at 381.6 to 386.6 ps routed, because the trim buffers stopped one step
short of the 390 ps goal, and its ``clk_core`` neighbours reached 443 ps
(+61.4 ps, limit 60). The trim now stops within half a step of the goal
(commit 552ce66), and the tree step and those after it were run again.

=====================================  ==================  ==================
Figure                                 T14 (6b66308)       T15 (552ce66)
=====================================  ==================  ==================
Cells (synthesis, top)                 44,290              44,548
Cells (final, top)                     74,014              74,179
Cell area (final)                      9,993.3 um2         10,104.9 um2
Flow's slack, routed (setup / hold)    +17.3 / +4.0 ps     +12.4 / +5.4 ps
Sign-off slack run (setup / hold)      +22.8 / +4.7 ps     +49.7 / +5.2 ps
Flat timing, setup at func SS          +22.8 ps            +48.4 ps
Flat timing, hold at func FF           +4.7 ps             +11.0 ps
Flat timing, hold at shift FF          +7.9 ps             +5.2 ps
clk_core skew across the hierarchy     53.7 ps             42.6 ps
clk_cfg registers                      397.2 to 399.6 ps   399.6 to 403.7 ps
Register block to core neighbours      +23.2 to +46.3 ps   +10.1 to +42.7 ps
SRAM clocks, early of the mean         96.5 to 98.4 ps     124.8 to 127.0 ps
HB cells (top, own check)              5.31%               4.20%
SLVT share (top)                       7.9%                12.9%
Router markers                         0                   0
=====================================  ==================  ==================

The SRAM tap came out earlier than at T14. No tree net with an arrival
between 129 and 163 ps lay within the tap's reach, so the SRAM pins stand
about 125 ps early of the register mean instead of the 100 ps goal, inside
the 150 ps limit. The flow adds leaf buffers only beyond 140 ps.

Runs
----

::

    make THREADS=8 gds-lane views-lane             lane DEF c854350bdb06... (as W8), GDS merged again
    make THREADS=8 gds-top                         top, then again from the tree step with 552ce66
    make THREADS=3 handoff
    make -k THREADS=3 checks-top check-top         every own check of the top PASS
    make THREADS=12 SIGNOFF_FLAGS=--record signoff-lane
    make THREADS=3 slack-top                       slack, electrical PASS
    make THREADS=10 SIGNOFF_FLAGS=--record signoff-top
    make THREADS=4 HANDOFF_CHECK_LANE=build/signoff/lane_full check-handoff-sdc
    make check-latency CHECK_LATENCY_LOG='build/signoff/top_full/bench/run.test=latency.log'

The lane's own checks ran on the same lane layout earlier in the session
(scan shift 2 of 2 chains, four-state reset, hold buffers 4.39%, Vt mix 9.9%
SLVT, clock tree, stamp window 49.1 ps, flat timing), all PASS.

Lane (run L14): ``SIGNOFF PASS dfe_lane: 27 passed`` in 5,452 s, partly
beside the top's layout checks. Mutants 28 of 30 (18 of 20 in control logic;
survivors 12, 21, 90 and 105), coverage 99.6% lines and 98.7% branches, IR
0.32%, 11.44 mW. Its record rows came out equal to L13's, so
``runs/signoff.csv`` did not change for the lane. The first attempt of the
run failed at every simulation check, because the sign-off's simulator build
did not compile the ``wait fork`` of the new held_take_over case (commit
7639d30 replaced it).

Top (run T15): ``SIGNOFF PASS dfe_top: 29 passed`` in 10,484 s, alone on
the machine for most of it, with the levels check reading L14's PASS. Slack
45 of 45 (setup +49.72 ps, hold +5.20 ps), bench 24 of 24, gatesim 24 of 24,
coverage 96.05% lines and 95.31% branches, drc 3 of 3, lvs 7 of 7, ir 2 of 2
(VDD 1.74%), power 190.19 mW, goals 4 of 4. Its figures were written to
``runs/signoff.csv`` with ``--record``. The latency check on its bench log
passed (4 cycles, limit 5), and the alignment corners gave a worst pair of
0.735 of a sample.

Mutants 27 of 30 (18 of 20 in control logic, two more proven equivalent).
The survivors are 5 and 19 as at T14, 103 (a search's dropped-result flag
inverted at launch), and two on the new register that lets the masked beats'
lag follow a jump: 27 (its reset held) and 97 (its output inverted). The
bench list has no held-port case. With each planted by hand, ``make
link-repairs`` fails on 97 (link_emptied: 633 masked beats in 1,900 cycles
against 572) but passes on 27, because after the jump every slot is searched
for at once and found, so the lag is not used before a slot is active again.

The hand-off SDC check failed (``make check-handoff-sdc``): the top's func
port slacks in a plain session lie up to 1.61 ps from sign-off's at SS (1.15
at TT, 1.14 at FF), over its 1.0 ps. The hand-off names one reference register
for all corners, and no register of this tree lies nearer than 1.61 ps to
sign-off's choice at every corner. The lane stays within 0.88 ps. Separate
references for early and late arrivals were tried in the writer of the
hand-off SDC and gave gaps of 3.84 ps whichever way they were assigned, so
the writer was left as it was. The miss stands in ``signoff/pending``.

Not rerun for this layout: ``make check-handoff-sdc-fault`` and the lane's
flat-timing fault checks (their scripts did not change).
