B10: a join whose target was overwritten
========================================

Review row N6 changed the join so that a target missing from the joining
lane's ring (no tag at or before it) is moved on by 128 samples of the join
reference R and launched again at once. The row had no bench run, on the
assumption that the converter data of 25.6 us ends before such a join can
happen. We added the case ``join_overwritten`` to ``start_control`` and found
that it fits in 24.7 us.

Which join can lose its target
------------------------------

The target T is the time of R's next beat, and R is the slowest running link.
T is lost only when it lies before the oldest tag in the joining lane's ring,
which holds 1,024 samples of the joining link. A slow link joining a fast R
can never lose it. A 20 MS/s lane is ready only after two blocks (12.8 us),
while a 320 MS/s R overruns before it lags by more than its own ring (3.2 us).
The joining link must therefore be faster than R, with R more than the joining
lane's ring behind its writers. A 20 MS/s R lags about one of its blocks
(6.4 us) at its first beat anyway, because its pick waits for its block to
close. So a 320 MS/s link that joins it then aims at a time that lane 4 wrote
more than a ring ago.

The case
--------

Link 0 runs at 20 MS/s on lanes 0 and 1, and link 1 at 320 MS/s on lanes 4
and 5. Link 2 and the other lanes are off. Link 0's port is held from the
start. The start is written 13.5 us after the converters start, once lane 0
has closed two blocks, and link 0 is polled in ``LINK_STATE`` until it runs.
Link 1 is then enabled with its port held too, so that the alignment checker
has link 0's grid before link 1's first beat. Once link 1 runs, link 0's port
is released and then link 1's, and the case ends after ten blocks of link 1.

Besides the alignment checker and the link monitors, the case checks that:

* T (link 0's first beat plus the beats it delivered before the enable and
  the four that its reader holds) lies more than 1,168 samples of lane 4
  behind lane 4's newest sample at the enable. The oldest tag of a lane lies
  at most nine blocks behind its newest sample, and the lane's pipeline delay
  adds about 11 samples, so no tag of lane 4 is at or before T.
* link 1 runs within 60 polls of ``LINK_STATE`` after its enable,
* link 1's first ``linkN_time`` lies 128k + j + d samples of link 0 after link
  0's first, where d is the number of beats that link 0 delivered before the
  enable (none here), k is at least 1 and j at most 4. It must also lie within
  half a sample of link 1 and 1.5 cycles of that point.
* every slot of both links is found exactly once, and ``STATUS`` is clear.

To see that the case reaches the path, we ran it once on a copy of the start
control with three display lines added (not committed). Link 1's first
launch found its target overwritten and was launched again two cycles later
with T moved on by 870,400/128 cycles (6.4 us, 128 samples at 20 MS/s)::

    DEBUG 19775000 start control: join takes T 00001d3b82 from link 0
    DEBUG 19778000 start control: launch link 1 join 1 started 1 target 00001d3b82
    DEBUG 19793000 start control: link 1 target 00001d3b82 overwritten, T 00001d3b82 moved on to 00002a8382
    DEBUG 19795000 start control: launch link 1 join 1 started 1 target 00002a8382

Results
-------

Every run was made with ``THREADS=2`` on commit 3c410ed, whose RTL is that of
cb8a223 unchanged. The case passes on the RTL as it stands::

    PASS  test=start_control,case=join_overwritten 5.759 s
    join behind an overwritten target: T at 14141.755 ns or earlier, lane 4 at 19765.110 ns at the enable, 5.623 us on
    join behind an overwritten target: link 1 starts 132 samples of link 0 and 1.883 ns after its first beat
    start control: worst pair 0.030 sample, worst slot 0.393 cycles from its reference, times 0.049 cycles apart
    48316 checks, 0 failures, 26203 core cycles

Link 1 started 128 samples of link 0 past T, which was link 0's first beat
plus its four held beats, 1.883 ns off that point against a limit of
2.974 ns.

``make check-align-faults`` now plants a fifth fault, in which the start
control launches the join again without moving T on. Every launch then finds
the same overwritten target, and link 1 searches until the case gives up::

    align overwritten: 1 failures, first:
    BENCH FAIL 23726135: join behind an overwritten target: link 1 not running, LINK_STATE 0x00000201

======================================  ======================  ======================
join_overwritten                        RTL as it stands        planted fault
======================================  ======================  ======================
result                                  BENCH PASS              BENCH FAIL
failures                                0 of 48,316 checks      1 of 30,188 checks
link 1                                  runs after 18 polls     still searching after 60
link 1 after link 0's first beat        132 samples, 1.883 ns   none
simulated time                          24.66 us                23.77 us
simulation                              5.759 s                 4.926 s
======================================  ======================  ======================

``make start-runs`` passed all six cases in 25.0 s, build included, and
``make check-align-faults`` saw each of its five faults fail on its own check
in 60.2 s. ``+test=align_corners +start_control`` still passes (7.1 s).

Two more copies were run by hand and not kept. With the step of T taken as
128 samples of the joining link, link 1 started 114 samples of link 0 after
its first beat, 23.765 ns off link 0's grid, and overran (``STATUS``
0x00020000), which fails three checks. With link 0's port released for 2,000
cycles before the enable, T lay only 0.305 us behind lane 4, and the case
failed its check that the target was past lane 4's ring.

Not checked
-----------

* The case runs only in the simulator's compiled build. It is not in the
  bench list, so sign-off's bench, coverage and mutants do not run it.
* The join was launched again once. Two relaunches need link 0 more than
  9.6 us behind lane 4, which the 512 output samples that a 20 MS/s lane gets
  from the converter data do not leave room for.
* The other half of the N6 fix, a join that waits while R is overrun,
  searching or has its reference masked, and an R picked again because it
  stopped during the join, were not run.
* Joins are outside the alignment promise. The alignment checker places a
  joining link's first origin by whole samples of that link, so its worst
  pair (0.030 sample) checks only the fraction of a sample. The case's own
  check of 128 samples per relaunch is the one that holds link 1 to link 0's
  grid.
* Only one converter phase set and one pair of codes (4 for R, 0 for the
  joining link) were run.
