B11: a join whose target lies in the ring's oldest block
========================================================

A join is launched again only when the joining lane has no tag at or before T
(review row N6). We wanted to know what happens when T lies just inside the
ring's tail, in the oldest block, which is the block that the writer is
overwriting. We added two cases to ``start_control``. ``join_tail`` places T
there, and ``join_wait`` makes a join wait for a masked reference, the other
half of the N6 fix that had no run.

The join_tail case
------------------

Link 0 runs at 20 MS/s on lanes 0 and 1 and link 1 at 320 MS/s on lanes 4 and
5, as in ``join_overwritten``. Link 0's port is held from its start. Once link
0 runs, its port is released for as many beats as bring its next beat, the
join target T, to six blocks behind lane 4's writer, and held again. Link 1 is
enabled when lane 4's writer is one lap past T's block and ``+tail_writer``
samples into its own block (16 by default). T then lies in the block that is
being written over. Link 0's port is released 24 cycles after the enable, once
T has been taken, and link 1's port is never held, so that any overrun comes
from the placement alone.

The bench works out T's place in lane 4's ring from the converter beat times.
Sample i of lane 4 has the air time of converter beat i − 8 and is written
about 3 beats after beat i, and it sits at ring sample i modulo 2,048 (two
laps with the lap bit). The case checks that

* the writer is 8 blocks past T's block at the enable (7 for a negative
  ``+tail_writer``),
* link 1 runs and starts at T, 0 to 4 samples of link 0 past the beats that
  link 0 delivered before the enable, within half a sample of link 1 and 1.5
  cycles of link 0's grid,
* link 1 delivers eight blocks, every slot of both links is found once, and
  ``STATUS`` is clear.

What the RTL does
-----------------

The RTL overruns. We ran the case once more on a copy of the start control and
the link reader with display lines added (not committed). The join found lane
4's tag at or before T, decided at ring position 1,368 (lane 4 sample 5,464),
and the reader overran in its first running cycle, 8 blocks behind its
writer::

    join in the ring's tail: T at lane 4 sample 5464 (block 42, position 88), writer at 6416 (block 50, position 16), 952 samples on
    PROBE 20511000 start: join takes T 0000242f32 from link 0
    PROBE 20549000 start: link 1 decided at 0000242ffb
    PROBE 20583000 reader lane 4 RUN pos 1368 1368 ptr 146 lapblocks 8
    PROBE 20584000 reader lane 4 LAP lapped 0011 lapblocks 8 pos 1368 ptr 146
    PROBE 20661000 reader lane 4 RUN pos 256 256 ptr 159 lapblocks 0

The cause is in the tag file and the slot finder. A block's tag entry stays
valid until the block is closed again, so while the writer fills a block, its
entry still describes the previous lap. The finder takes the newest valid tag
at or before the wanted time and has no view of the write pointer, so it
places T in that block, inside the closed-block rule. The start control
relaunches a join only on a search that finds no tag at all. The reader's lap
test runs only once the link runs, and then sees the writer 8 blocks ahead.
It skips to the base of the writer's block, 936 samples on (lane 4 sample
6,400), and link 1 starts there, on its own grid but not on link 0's.

The specification allows this. Its ready hold bounds D at a joined link's
first beat only when R has caught up with its writers, and here D is 8 blocks
plus the writer's place in its block, more than the 1,024 samples of the ring.
The copy with the step of T taken in samples of the joining link (B10)
overran in the same way, with the same ``STATUS``. The fault is review row N9.
It is open, and the RTL is unchanged.

With the writer 96 samples into its block at the enable, T (position 88) was
already overwritten, 1,032 samples behind the writer, and the join still
decided on it. With the enable 100 samples earlier, T lay in the second oldest
block, the reader ran 7 blocks behind its writer, and the case passed, which
shows that its checks hold for a good placement.

The join_wait case
------------------

Link 0 runs alone at 320 MS/s on lanes 0 to 3, with every converter sending.
After two blocks of link 0, converter 0 (its reference lane) is put in reset
and link 1 is enabled 200 cycles later. Link 0 runs on with its reference slot
masked. For 1,500 cycles the case polls ``LINK_STATE`` and checks that link 1
neither runs nor searches. Converter 0 is then released, and the case checks
that link 1 starts after link 0's time at the release and no later than 5
samples past link 0's time at link 1's first beat, within half a sample of
link 0's grid, that link 0's other slots keep their places, that link 1's
slots are found once, and that ``STATUS`` is clear.

The case passes. The display copy shows T taken 4.835 us into the run, once
lane 0 had been found again, and link 1 decided at 5.167 us, one tag of lane 4
later, because its first search found the target's block still open::

    PROBE 4835000 start: join takes T 000009cc04 from link 0
    PROBE 4874000 reader lane 4 anchor found 0 lost 0 valid 0 pos 0 ptr 729 lapblocks 11 time 000009cc04
    PROBE 5167000 start: link 1 decided at 000009cccd
    join behind a masked reference: link 1 starts 689.412 ns after link 0's time at the release, -0.904 ns off link 0's grid

``make check-align-faults`` now plants a sixth fault, in which the join takes
T without waiting for R's reference. The join's reload still waits for the
reference, so link 1 stays off during the reset, but it aims at a beat of link
0 from before the release::

    align masked: 1 failures, first:
    BENCH FAIL 4928568: join behind a masked reference: link 1 starts at 1939.294 ns, link 0 was at 3775.529 to 4534.588 ns

Results
-------

Every run was made with ``THREADS=2`` on commit b03ffca, whose RTL is that of
cb8a223 unchanged.

==========================  ============  =======================  ===============  ========  ==========
Run                         Result        Link 1 after link 0's    Off link 0's     STATUS    Simulation
                                          first beat               grid
==========================  ============  =======================  ===============  ========  ==========
join_tail (writer at 16)    FAIL, 3 of    130 samples (T at 67     −23.294 ns       0x20000   7.045 s
                            42,504        to 71)
join_tail, writer at 56     FAIL, 3       130 samples              −23.294 ns       0x20000   6.546 s
join_tail, writer at 96     FAIL, 3       130 samples              −23.294 ns       0x20000   6.241 s
join_tail, writer at −100   PASS, 39,373  71 samples (T at 67      1.059 ns         0         6.452 s
                            checks        to 71)
join_wait                   PASS, 32,070  689.412 ns after the     −0.904 ns        0         2.258 s
                            checks        release
join_wait, planted fault    FAIL, 1       before the release       none checked     not read  2.5 s
==========================  ============  =======================  ===============  ========  ==========

The three failing join_tail runs fail on the same three checks::

    BENCH FAIL 20691384: join in the ring's tail: link 1 starts 130 samples of link 0 after its first beat, T is 67 to 71
    BENCH FAIL 20691384: join in the ring's tail: link 1 starts -23.294 ns off link 0's grid
    BENCH FAIL 23686606: join in the ring's tail: STATUS 0x00020000, expected 0x00000000

``make start-runs`` ran the eight cases in 38.4 s, build included. Seven
passed and join_tail failed, as listed. ``make check-align-faults`` saw each
of its six faults fail on its own check in 76.2 s. The bench list's run
``+test=align_corners +start_control``, whose case set is unchanged, still
passes (8.3 s).

Not checked
-----------

* Both cases run only in the simulator's compiled build. They are not in the
  bench list, so sign-off's bench, coverage and mutants do not run them.
* No fix of N9 was tried.
* join_tail was run with R at 20 MS/s and a 320 MS/s joining link only, at one
  converter phase set.
* join_wait makes the join wait for a masked reference only. A join that
  waits for an R that is overrun or searching after an overrun, and an R that
  stops during the join and is picked again, were not run.
