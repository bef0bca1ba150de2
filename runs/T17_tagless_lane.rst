T17: a lane that has closed no block since its restart, laid out and signed off
===============================================================================

T17 is a new layout of the top for a fault of the slot finder, seen when a
link searches after an overrun or a start while one of its lanes has not yet
closed a block since its restart (commit 1aacc50). The lane's RTL, netlist
and DEF are those of W8 and L15 (DEF SHA-256 c854350bdb06...). Its GDS was
merged again on a new machine, with a new date in the file, so the lane was
signed off again (L16). The top's final DEF has SHA-256 a1ef95c69b6ab84c...

The fault
---------

The slot finder ends its block scan with no fresh tag at or before the wanted
time by reporting the time lost, and as a hole as well while some block of
the ring has no tag of the lane's current run (T16). A lane that has closed
no block since its restart has no fresh tag at all, so every wanted time came
back as lost in a hole, a time in the block that the lane is still writing
included. A link in its search after an overrun takes such a result, like a
time before a lane's restart, as a reason to skip 512 samples at the end of
the round, and then searches every slot again at once. The tagless lane gave
the same answer in each round, so the link skipped 512 samples once a round
until that lane's first tag. With lane 0 reset as link 0 overran and lane 1
put on link 0 while it searched, the first beat after the overrun came about
two skips past the newest written sample at code 0 (1,004.9 samples past the
time at the overrun), or not within the case's limit at all.

The finder now notes whether its scan saw any fresh tag. Without one it
reports neither found nor lost, and the reader searches for the slot again
at the lane's first tag, as for any search that gives no result. With fresh
tags present, a time older than all of them is reported as before. The other
users of a lost or hole result were read against a lane with no tag:

- A start's or a join's reference is a lane that has closed two blocks since
  its restart, so its search always sees fresh tags; a reference that
  restarts before its result is dropped and handed on, as before.
- A running link with no active slot took a hole as no action already, and
  takes no result the same way.
- A searching link now ends a round with one skip at most for a time before a
  lane's restart, found at that lane's first tag.

Testbench case (``test=link_repairs``, each setting from a power-up of its
own), run in the simulator's two-state build:

===================================================  =====================  ======================
Case                                                 6460015                after 1aacc50
===================================================  =====================  ======================
tagless_lane: code 0, hold 500 cycles after          fail (1,004.9 samples  pass, first beat 492.9
the slots are found, converter 0 reset 10            past the time at the   samples past it
cycles, lane 1 on 30 samples after the overrun       overrun)
code 0, 1,000 / 20 / 130                             fail (no beat within   pass, 492.9
                                                     7,250 cycles)
code 1, 750 / 15 / 80                                fail (no beat within   pass, 496.7
                                                     11,500 cycles)
code 1, 600 / 12 / 55                                fail (no beat within   pass, 496.6
                                                     11,500 cycles)
===================================================  =====================  ======================

The case runs at codes 0 and 1 only: the bench's converter streams hold 8,192
beats, and its expected streams at codes 1 to 4 start at beat 2,048, so a
start, a hold past the ring and the search after it do not fit at codes 2 to 4.
The other runs outside the bench list pass with the new finder: the 11 other
cases of ``make link-repairs``, the 12 of ``make start-runs`` and ``make
check-mask-taps``. The bench list ran in the top's sign-off run.

The layout
----------

From scratch at 8 threads, with the flow of T16 unchanged.

=====================================  ==================  ==================
Figure                                 T16 (cf5ab95)       T17 (1aacc50)
=====================================  ==================  ==================
Cells (synthesis, top)                 44,467              44,458
Cells (final, top)                     72,067              72,002
Cell area (final)                      9,884.2 um2         9,884.0 um2
Flow's slack, routed (setup / hold)    +20.5 / +8.1 ps     +13.9 / +6.4 ps
Sign-off slack run (setup / hold)      +26.4 / +8.4 ps     +62.5 / +8.2 ps
Flat timing, setup at func SS          +26.4 ps            +48.4 ps
Flat timing, hold at func FF           +9.4 ps             +11.3 ps
Flat timing, hold at shift FF          +8.9 ps             +9.2 ps
clk_core skew across the hierarchy     38.1 ps             43.2 ps
clk_cfg registers                      385.1 to 388.2 ps   402.8 to 405.8 ps
Register block to core neighbours      +21.6 to +40.8 ps   +4.9 to +27.0 ps
SRAM clocks, early of the mean         123.5 to 126.4 ps   125.6 to 130.0 ps
HB cells (top, own check)              4.85%               4.46%
SLVT share (top)                       11.0%               13.0%
Utilization (own check)                53.2%               53.2%
Router markers                         0                   0
=====================================  ==================  ==================

The flat setup figure now comes from a path inside a lane, the masking
filter's accumulator (the lane's own flat check reads the same +48.4 ps).
Sign-off, which times the lanes by their views, reads +62.5 ps at the top.

Runs
----

::

    make THREADS=8 gds-lane views-lane             lane DEF c854350bdb06... (as W8), GDS merged again
    make THREADS=8 gds-top                         top from synthesis
    make THREADS=3 handoff
    make -k THREADS=2 checks-top check-top         every own check of the top PASS
    make THREADS=3 link-repairs start-runs         24 of 24 PASS
    make THREADS=2 check-mask-taps                 PASS
    make -k THREADS=2 checks-lane check-lane       every own check of the lane PASS
    make THREADS=6 SIGNOFF_FLAGS=--record signoff-lane
    make THREADS=8 SIGNOFF_FLAGS=--record signoff-top
    make THREADS=4 HANDOFF_CHECK_LANE=build/signoff/lane_full HANDOFF_CHECK_TOP=build/signoff/top_full \
        check-handoff-sdc
    make check-latency CHECK_LATENCY_LOG='build/signoff/top_full/bench/run.test=latency.log'

The lane's own checks ran on the same lane layout (scan shift 2 of 2 chains,
four-state reset, hold buffers 4.39%, Vt mix 9.9% SLVT, clock tree, stamp
window 49.1 ps, flat timing +48.4 / +11.3 / +9.3 ps), all PASS.

Lane (run L16): ``SIGNOFF PASS dfe_lane: 27 passed`` in about 9,200 s at six
jobs, beside the top's layout and sign-off. Mutants 28 of 30 (18 of 20 in
control logic; survivors 12, 21, 90 and 105), coverage 99.6% lines and 98.7%
branches, IR 0.32%, 11.44 mW. Its record rows came out equal to L15's, so
``runs/signoff.csv`` did not change for the lane. The run started before the
new case took its final form: its bench was built from the RTL of 1aacc50 and
a testbench that differed from 1aacc50's only inside the tagless_lane task,
which the bench list does not run.

Top (run T17): ``SIGNOFF PASS dfe_top: 29 passed`` in about 14,400 s at eight jobs,
with the levels check reading L16's PASS. Slack 45 of 45 (setup +62.5 ps, hold
+8.2 ps), bench 24 of 24, gatesim 24 of 24, coverage 95.95% lines and
95.17% branches, drc 3 of 3, lvs 7 of 7, ir 2 of 2 (VDD 1.69%, VSS 1.13%), power
189.81 mW, goals 4 of 4. Its figures were written to ``runs/signoff.csv`` with
``--record`` (synthesis 44,434 cells in sign-off's count). The latency check on
its bench log passed (4 cycles, limit 5), and the alignment corners gave
a worst pair of 0.735 of a sample.

Mutants 26 of 30 (18 of 20 in control logic, two more proven equivalent),
the least that the limit takes. The survivors of the whole draw are 5, 19 and
27 as at T16, and 13, which sets the slot finder's new fresh-tag flag to 0 in
the reset and abort cycle rather than holding it. That mutant changes no
output: no scan reads the flag in the reset or abort cycle, and the next
cycle writes it again from an empty response before a scan can begin. Planted by
hand, it passes tagless_lane, unwritten_lane, lost_lag and overrun_restart.
No test can catch it, and the sign-off command's proof did not settle it. The
control draw's survivors are 97, as at T16, and 103, reader 1's spoiled-result
flag left clear when its lane is flushed during a search (like B12's 102).
Planted by hand in reader 1 alone, 103 fails ``make link-repairs`` in
short_silence (link 1's slots 3,200 ns apart in air time), and passes the
other 11 cases.

The hand-off SDC check passed on this layout (``make check-handoff-sdc`` with
the whole sign-off runs of L16 and T17): the widest gap between a plain
session's port slack and sign-off's is 0.90 ps at the top (func TT), within
its 1.0 ps, and 0.88 ps at the lane.
