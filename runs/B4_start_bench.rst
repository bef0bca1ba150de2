B4: bench runs for the start control and three-link alignment
=============================================================

Two runs were added to the top's testbench. ``align_corners`` starts three
links at 320 MS/s with each reference lane at the edge of its window, and
``start_control`` starts links with a lane or a link missing. Both use a new
checker (``tb/dfe_align_checker.sv``) that measures alignment by the
reference slot of each link, which is what ``linkN_time`` stands for.

The runs follow the revised start rules. A start goes ahead without a lane
that is in reset, flushed, or has not yet closed the blocks a start needs, and
that slot stays masked until it is found at its next tags. A link whose
reference lane never produces a sample does not hold up the other links. A
link enabled while the others run starts by itself against their time, and the
running links see no gap and no jump.

Checks
------

The checker takes each accepted beat after the link monitor has matched its
samples to the model's streams, so every slot has a true air time from the
converter edges.

======================  ==================================================  ==================================
Check                   Rule                                                Limit at 320 MS/s
======================  ==================================================  ==================================
reference step          the reference sample moves on by one sample a beat  within 0.01 ns
slot to reference       every other unmasked slot against the reference     half a sample plus 2 x 0.31 cycles
                        of its own link, at every beat
link pair               air time of each link's reference at its first      one sample of the slower link
                        beat, found at the start and again at every block
                        (128 beats), against every other link
link time               reference air time less ``linkN_time``, averaged    2 x 0.31 cycles
                        over 32 beats at the start and over every block,
                        against every other link
join time               ``linkN_time`` of a joining link's first beat       one sample either side, and one
                        against link 0's beats from the enable to 40        core cycle for the conversion
                        cycles after it
======================  ==================================================  ==================================

The 0.31 cycles are the error of one lane's estimate of a sample at most one
block past its tag (0.10 for the tag and 0.20 for the period over the block)
and the 1/128-cycle rounding. ``linkN_time`` is rounded to a core cycle, and
its fraction runs through every phase in 32 beats, so the averages drop the
rounding. We convert ``linkN_time`` with the edge at which each ``tsf_tick``
is seen, not with a nominal 1,000 ns microsecond, because the tick is seen
at alternating phases of the core clock and that error would not cancel between
links. A link started on its own (``late_start``) is paired with the running
links at the beat that puts its first reference nearest the middle of their
window, and the pair check then holds it there at every block. At one rate
some beat always puts it inside that window, so the join itself is checked by
its first time instead. It must lie near the beat that link 0, the slowest
running link, assembles as the join begins, which link 0 delivers within its
four buffered beats of the enable.

In ``align_corners`` the converter phases follow the model's corner cases.
Relative to lane 0, link 0's reference, lanes 1 and 2 sit half a sample away
less and more 0.05 core cycle, and lanes 3 and 4 three quarters of a sample
away less and more the same. Four starts put link 1 and link 2 on these
lanes (references 1 and 2, 2 and 1, 1 and 3, 2 and 4), and lanes 5 to 7 fill
other slots.

``start_control`` has four cases, each from power-up, with lanes 0 to 3 on
link 0, lanes 4 and 5 on link 1 and lanes 6 and 7 on link 2:

==================  ===========================================================================
Case                What happens
==================  ===========================================================================
held_reset          converter 2 (link 0, slot 2) held in reset through the start, released
                    500 cycles after the other slots are found
silence             converter 5 (link 1, slot 1) silent from 100 cycles before the start until
                    500 cycles after the other slots are found
dead_reference      converter 0 (link 0, slot 0) sends nothing until the links have run 500
                    cycles, so link 0 starts on slot 1, its lowest slot with a ready lane, and
                    keeps it as its reference when lane 0 joins
late_link           link 2 enabled through ``LINK_CFG2`` alone after links 0 and 1 have run
                    ten blocks
==================  ===========================================================================

Each case checks that the other links start within 3,000 cycles, that the
missing slot is masked and zero meanwhile, that it is found within 3,000
cycles (4,000 for the reference) once its lane runs, and that every slot
found before keeps its place. The checker's rules above hold throughout.

Results on the design
---------------------

The runs were made on the RTL of e6a2a3c.

=======================  =======  ==========================  ==============================================
Run                      Result   Simulated, wall (sign-off)  First failing check
=======================  =======  ==========================  ==============================================
align_corners            pass     7 us, 1.6 s
start_control            fail     28 us, 5.3 s                held_reset, at 4.03 us
  held_reset             fail                                 start with converter 2 in reset, at 4.03 us
  silence                fail                                 start with converter 5 silent, at 4.59 us
  dead_reference         fail                                 start without converter 0, at 4.03 us
  late_link              fail                                 link 2 enabled alone, at 8.07 us
=======================  =======  ==========================  ==============================================

::

    corner 2: references on lanes 0, 1 and 3, 45 pair checks, worst pair 0.735 sample
    alignment corners: worst slot 1.379 cycles from its reference, 6155 slot checks, times 0.054 cycles apart
    BENCH FAIL 4025980: start with converter 2 in reset: slots not found within 3000 cycles
    BENCH FAIL 4590686: start with converter 5 silent: slots not found within 3000 cycles
    BENCH FAIL 4025980: start without converter 0: slots not found within 3000 cycles
    BENCH FAIL 8067390: link 2 enabled alone: slots not found within 3000 cycles

The corners pass with the worst pair at 0.735 of a sample, against 0.76 in the
model's corner sweep. The worst slot lies 1.379 cycles from its reference
(limit 2.28), and the links' times agree to 0.054 cycle (limit 0.62).

Every start control case fails at its first check. The design's start waits
until every lane mapped to an enabled link has closed two blocks, so a
converter held in reset, a silent converter or a dead first lane holds up
every link. Once the lane runs, its two blocks close and the start goes ahead,
and every later check of those cases passes. A link enabled alone waits for
the next ``CONTROL`` start, so in late_link link 2 never starts, while links 0
and 1 run on undisturbed. In dead_reference the design takes lane 0 as link
0's reference once it runs, where the revised rules keep slot 1, so the link
time check there compares lane 1 with a grid set by lane 0 (0.446 cycle,
within its 0.62).

Each case also runs alone under ``make start-runs``. The run time above is
taken on the failing design, in which four waits of 3,000 cycles time out.
Where every start goes ahead the run should take about 18 us, or 3.5 s, and
both runs together about 5 s of the bench's 40.

Enabling the start runs
-----------------------

``start_control`` stays out of the bench list while it fails, because a
failing run stops CI. Once the design passes ``make start-runs``, the line
``"+test=start_control"`` goes after ``"+test=align_corners"`` in the bench's
``plusargs`` of ``designs/dfe_top.json``. The bench allows twelve runs, and if
the list is full by then, ``"+test=align_corners"`` is replaced by
``"+test=align_corners +start_control"``, which runs the four cases after the
corners in one run.

Faults
------

``make check-align-faults`` builds the bench on three planted faults, and
``align_corners`` must fail on each at the right check:

=======================================================  ================================================================
Fault                                                    First failure
=======================================================  ================================================================
third link aims one sample past the middle of its        links 2 and 0: reference samples 4.735 ns apart, one sample is
window (``dfe_link_start``)                              3.125 ns
``link1_time`` two cycles late (``dfe_top``)             links 1 and 0: reference samples 1.867 ns apart at equal link
                                                         time
every slot but slot 0 placed one sample late             link 0 slot 1: 3.906 ns from the reference slot 0, limit
(``dfe_link_reader``)                                    2.142 ns
=======================================================  ================================================================

The join time check cannot be reached on the design, because link 2 never
joins. It was seen to fail once on a copy of late_link in which the links were
stopped after the enable and started again through ``CONTROL`` 2 us ahead::

    BENCH FAIL 7382214: link 2 enabled alone: first time 6999.529 ns, link 0 was at 4856.470 to 4860.235 ns

That copy also showed a fault of the bench, since fixed. A link left disabled
had no bitmap, so its lanes filtered with bitmap 0 from their start, and the
bitmap written with the enable waited for a boundary. Link 2 then delivered
samples that are in no expected stream. The set-up now writes the bitmap of a
disabled link too.

Not checked
-----------

The runs are at 320 MS/s only, so the start order by bandwidth and the windows
of mixed codes are left to ``bandwidth_mix``. Gate-level simulation, coverage
and mutants were not run with the new runs. No limit is set on the time between beats of a
running link while another link joins: data and time continuity are checked
beat by beat, but the spacing is not. In late_link, link 0 delivered 128 beats
in one stretch of 400 cycles where its lanes gave 120, a catch-up that the
specification neither asks for nor forbids.
