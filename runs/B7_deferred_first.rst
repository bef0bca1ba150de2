B7: a first link deferred after its launch
==========================================

Review row N7 changed the start control so that only links that decide their
reference count. A link deferred after its search was launched leaves the
start time as the next link's target, and the join offsets count from the
first link that did decide. No bench run reached that path, so we added the
case ``deferred_first`` to ``start_control``.

The case
--------

All three links run at 320 MS/s with the mapping of the other start control
cases. Converters 1 to 3 never send, so lane 0 is link 0's only ready lane and
link 0 leads the start order. The start time is 1 us ahead, which keeps link
0's pick waiting for its target to be written. The bench polls ``LINK_STATE``
until link 0 searches and then puts converter 0 in reset. Link 0 has no ready
slot left, so it is deferred, and links 1 and 2 start without it. Converter 0
is released 500 cycles after links 1 and 2 have found their slots. Lane 0 is
ready again two blocks later, and link 0 joins the running links. The case
ends once link 0 has delivered ten blocks.

Besides the alignment checker and the link monitors, which check every pair at
the start and at every block, every slot against its reference, and every beat
and ``linkN_time`` step of each running link, the case checks that:

* link 0 delivers no beat while deferred, ``LINK_STATE`` shows links 1 and 2
  running and link 0 neither running nor searching, and ``CONTROL`` bit 0 has
  cleared,
* link 1, the first link that decided, starts within half a sample and 1.5
  cycles of the start time,
* link 0's first ``linkN_time`` lies between link 1's beat at the release
  and five samples past link 1's beat once link 0 has been found,
* links 1 and 2 keep every slot through the join (no slot found again),
* no sample of lane 0 from before its reset reaches link 0.

The case is not in the full set of ``start_control``, because the bench
list's run ``+test=align_corners +start_control`` is at its time aim. It runs
with ``+case=deferred_first`` and in ``make start-runs``.

To see that the case reaches the path, we ran it once on a copy of the start
control with two display lines added (not committed). Link 0 was launched at
1.203 us and left out as deferred 24.5 ns later with no link started, and
link 1 was then launched at the same target::

    DEBUG 1203394 start control: launch link 0 join 0 started 0 target 462c0
    DEBUG 1227864 start control: link 0 left out, enable 1 deferred 1, started 0, target 462c0
    DEBUG 1229746 start control: launch link 1 join 0 started 0 target 462c0
    DEBUG 2351628 start control: launch link 2 join 0 started 1 target 46292
    DEBUG 3993980 start control: launch link 0 join 1 started 2 target 8061d

Results
-------

Both targets were run with ``THREADS=2`` on commit 752459d, whose RTL is that
of cb8a223 unchanged. The case passes on the RTL as it stands.

::

    PASS  test=start_control,case=deferred_first   2.689 s
    deferred first link: link 1 starts -0.941 ns from the start time, link 2 0.941 ns after link 1
    start control: worst pair 0.526 sample, worst slot 0.393 cycles from its reference, times 0.041 cycles apart
    80569 checks, 0 failures, 8543 core cycles

``make check-align-faults`` now plants a fourth fault, in which the start
control counts a link deferred after its launch as one that decided. Link 1
then takes its offset from a base that no decision set, and link 2 aims at a
window built on that offset, 1,057 ns from link 1. The case fails on its pair
check at every block, and after the join on link 0 against both others::

    align deferred: 30 failures, first:
    BENCH FAIL 3654686: links 2 and 1: reference samples 1056.990 ns apart, one sample is 3.125 ns

======================================  ======================  ======================
deferred_first                          RTL as it stands        planted fault
======================================  ======================  ======================
result                                  BENCH PASS              BENCH FAIL
failures                                0 of 80,569 checks      69 of 90,472 checks
worst pair of references                0.526 sample            338.237 samples
link 2 against link 1 at the start      0.941 ns                1,057.412 ns
simulation                              2.689 s                 3.708 s
======================================  ======================  ======================

``make start-runs`` passed all five cases in 24.3 s, build included, and
``make check-align-faults`` saw each of its four faults fail on its own check
in 61 s. ``+test=align_corners +start_control`` still passes (9.2 s).

Not checked
-----------

* The case runs only in the simulator's compiled build of the bench (``make
  start-runs``). It is not in the bench list, so sign-off's bench, coverage
  and mutants do not run it.
* Link 0 is deferred by a converter reset. A deferral by a flush after
  converter silence takes the same path in the reader but was not run.
* Link 0 carries one slot after its join, so the slot checks inside link 0
  have nothing to compare. Only one converter phase set and one bandwidth
  code (320 MS/s) were run.
* The join check is loose (from the release to five samples past link 1's beat
  once link 0 is found), because the bench cannot see when lane 0 becomes
  ready. The alignment checker holds the join to the running links only to
  within whole samples, as for every join.
