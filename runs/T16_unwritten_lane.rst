T16: a lane with no tag since rst_core_n, laid out and signed off
==================================================================

T16 is a new layout of the top for a fault of the slot finder, seen when a
running link that has lost every slot is given a lane that has not run since
``rst_core_n`` (commit cf5ab95). The lane's RTL, netlist and DEF are those of
W8 and L14 (DEF SHA-256 c854350bdb06...). Its GDS was merged again on a new
machine, with a new date in the file, so the lane was signed off again (L15).
The top's final DEF has SHA-256 2171ece20de84488...

The fault
---------

The slot finder reported a time older than every fresh tag as a hole only
when it had seen a tag from before the lane's last flush. A lane that had not
run since ``rst_core_n`` has no tag at all in the blocks it has not written
yet, so a time before its first sample came back as lost without a hole, the
finder's report of an overwritten time. A running link with no active slot
takes that report as a reason to skip 512 samples along its grid (T15). With
the link 200 to 450 samples behind, the skip put its time 100 to 300 cycles
ahead of the current cycle: its masked beats stated times in the future, and
every later search found the time past the lane's newest tag, so the lane was
not found in two of the three settings within 5,000 cycles. The same report
reached the skip of a reference search at a start.

The finder now takes any block without a fresh tag (none since
``rst_core_n``, or one from before the lane's last flush) as a sign that the
lane has not filled its ring since its restart, so such a time is a hole. A
running link then keeps its lag, and the lane is found at its tags once the
link's time reaches the lane's samples. A round of searches after a start or
an overrun that ends with no slot found still skips 512 samples on a hole as
on a loss, because a searching link's time stands still; no beat is
delivered before a slot is found in written data, so no stated time lies
ahead of the current one there.

Testbench case (``test=link_repairs``, each setting from a start of its own),
run in the simulator's two-state build:

==============================================  ========================  ===================
Case                                            5086721                   after cf5ab95
==============================================  ========================  ===================
unwritten_lane: holds of 800 / 1,150 / 1,500,   fail, fail, fail (time    pass, lane 7 found
lane 6 off 60 / 110 / 160 cycles before the     steps of 512 samples,     1,109 / 1,531 /
end, lane 7 on 100 / 300 / 500 cycles after     times ahead of the TSF,   2,008 cycles after
                                                lane 7 not found in the   its enable
                                                first two)
==============================================  ========================  ===================

The other runs outside the bench list pass with the new finder: the 10 other
cases of ``make link-repairs``, the 12 of ``make start-runs`` and ``make
check-mask-taps``. The bench list ran in the top's sign-off run.

The layout
----------

From scratch at 8 threads, with the flow of T15 unchanged.

=====================================  ==================  ==================
Figure                                 T15 (552ce66)       T16 (cf5ab95)
=====================================  ==================  ==================
Cells (synthesis, top)                 44,548              44,467
Cells (final, top)                     74,179              72,067
Cell area (final)                      10,104.9 um2        9,884.2 um2
Flow's slack, routed (setup / hold)    +12.4 / +5.4 ps     +20.5 / +8.1 ps
Sign-off slack run (setup / hold)      +49.7 / +5.2 ps     +26.4 / +8.4 ps
Flat timing, setup at func SS          +48.4 ps            +26.4 ps
Flat timing, hold at func FF           +11.0 ps            +9.4 ps
Flat timing, hold at shift FF          +5.2 ps             +8.9 ps
clk_core skew across the hierarchy     42.6 ps             38.1 ps
clk_cfg registers                      399.6 to 403.7 ps   385.1 to 388.2 ps
Register block to core neighbours      +10.1 to +42.7 ps   +21.6 to +40.8 ps
SRAM clocks, early of the mean         124.8 to 127.0 ps   123.5 to 126.4 ps
HB cells (top, own check)              4.20%               4.85%
SLVT share (top)                       12.9%               11.0%
Utilization (own check)                53.3%               53.2%
Router markers                         0                   0
=====================================  ==================  ==================

Runs
----

::

    make THREADS=8 gds-lane views-lane             lane DEF c854350bdb06... (as W8), GDS merged again
    make THREADS=8 gds-top                         top from synthesis
    make THREADS=3 handoff
    make -k THREADS=2 checks-top check-top         every own check of the top PASS
    make THREADS=3 link-repairs start-runs         23 of 23 PASS
    make THREADS=2 check-mask-taps                 PASS
    make -k THREADS=2 checks-lane check-lane         every own check of the lane PASS
    make THREADS=12 SIGNOFF_FLAGS=--record signoff-lane
    make THREADS=10 SIGNOFF_FLAGS=--record signoff-top
    make THREADS=4 HANDOFF_CHECK_LANE=build/signoff/lane_full HANDOFF_CHECK_TOP=build/signoff/top_full \
        check-handoff-sdc
    make check-latency CHECK_LATENCY_LOG='build/signoff/top_full/bench/run.test=latency.log'

The lane's own checks ran on the same lane layout beside its sign-off (scan
shift 2 of 2 chains, four-state reset, hold buffers 4.39%, Vt mix 9.9% SLVT,
clock tree, stamp window 49.1 ps, flat timing +48.4 / +11.3 / +9.3 ps), all
PASS.

Lane (run L15): ``SIGNOFF PASS dfe_lane: 27 passed`` in 5,448 s, beside the
top's own checks and the first hour of its sign-off. Mutants 28 of 30 (18 of
20 in control logic; survivors 12, 21, 90 and 105), coverage 99.6% lines and
98.7% branches, IR 0.32%, 11.44 mW. Its record rows came out equal to L14's,
so ``runs/signoff.csv`` did not change for the lane.

Top (run T16): ``SIGNOFF PASS dfe_top: 29 passed`` in about 11,160 s, with
the levels check reading L15's PASS. Slack 45 of 45 (setup +26.38 ps, hold
+8.36 ps), bench 24 of 24, gatesim 24 of 24, coverage 96.05% lines and 95.31%
branches, drc 3 of 3, lvs 7 of 7, ir 2 of 2 (VDD 1.69%, VSS 1.13%), power
189.74 mW, goals 4 of 4. Its figures were written to ``runs/signoff.csv`` with
``--record`` (synthesis 44,443 cells in sign-off's count). The latency check
on its bench log passed (4 cycles, limit 5), and the alignment corners gave a
worst pair of 0.735 of a sample.

Mutants 26 of 30 (18 of 20 in control logic, two more proven equivalent),
the least that the limit takes. The survivors are 5, 19, 27 and 97 as at T15,
and 15, the new hole flag of the slot finder held clear (``unfilled_q <=
1'b1`` inverted). The bench list has no held-port case. Planted by hand,
mutant 15 fails ``make link-repairs`` in unwritten_lane (all three settings,
as on 5086721) and in lost_lag (two of three), and passes overrun_restart.

The hand-off SDC check passed on this layout (``make check-handoff-sdc`` with
the whole sign-off runs of L15 and T16): the widest gap between a plain
session's port slack and sign-off's is 0.98 ps (top func SS and FF), within
its 1.0 ps, and 0.88 ps at the lane. The pending row of T15 for it is closed.
