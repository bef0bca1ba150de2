Design review
=============

The plan of hanksite-dfe, eight converter lanes filtered in hardened
partitions and read out of a shared SRAM ring by three time-aligned links, was
reviewed against the requirements before design work began. Each finding below
gives the failing case, its severity, the fix now in *Plan* and *Interface*,
the bench run (``+test=``) or flow run that covers it, and its status. Rows R1
to R13 and M1 to M5 come from the review of the first plan, and rows S1 to S5
from a second review of the specification. Rows N and C come from a review of
the changed start control and of the ``clk_cfg`` divider. Rows D1 to D5 are
faults that the testbench and the first top synthesis found in the design. The
fixes of D1 to D3 changed the architecture, the fix of D4 came after RTL
freeze, for its failing bench run, and D5 was found by the bench on the RTL of
the changed start control. Row N9 was found by a start control case on the RTL
of the N6 fix, and row D6 on release 1.0. Flow runs are named as in the run
table, and a bench status is that of the latest run of all ten bench runs on
the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two 320 MHz links each rounded to their own sample grid, with tags off
       by a cycle in opposite directions, and ended 1.5 to 1.6 samples apart.
       Offsets from the nominal period added 2.5 cycles more.
     - serious
     - Rounding happens once per link against the links already started, tags
       average a whole block, and positions use the measured period. A
       reference is taken only at most 128 samples past its tag (0.3075
       cycles), which bounds three links at 320 MS/s to 3.13 cycles against
       3.32. A pick in the open block (0.51) gives 3.54 and left three links
       resting on the model.
     - bandwidth_mix, workload, every pair of links at different converter
       phases; the model's self-test recomputes the bound for every code mix
     - passes with closed-block references (run B5): align_corners worst
       pair 0.735 of a sample, start_control 0.710
   * - R2
     - Converter clocks 0.6% apart drifted one sample apart after 169 beats.
     - serious
     - Every converter clock comes from the one sampling PLL, and each reader
       re-checks every slot at every new tag.
     - workload, 20 blocks per lane, alignment checked at every block
     - passes
   * - R3
     - A boundary 6 cycles after a bitmap write left taps 0 to 5 new and 6 to
       11 old for a packet. A second boundary swapped back, and a new lane ran
       on the reset set.
     - serious
     - A pending flag set by a completed build, a swap only with it set and
       only at a fold start, and a direct load into the active set at lane
       start.
     - coefficients
     - passes
   * - R4
     - A converter reset in block 3 gave 88 stale samples, then put the lane
       232 samples off, or stalled the link.
     - serious
     - A block closed early carries its word count, the slot is masked while
       its lane is in reset or re-finding, and the other slots carry on.
     - resets, each ``adcN_rst_n`` alone in mid-traffic
     - passes
   * - R5
     - With ready low for 3,100 cycles at 320 MHz the writer lapped the reader
       and stale data went out with no flag.
     - serious
     - A lap test per block, and on overrun the reader drops valid, sets a
       sticky flag, skips to the block being written and re-finds. The longest
       lossless hold from a link's first beat is 647 samples (2,148 cycles at
       320 MS/s, row N1).
     - ready_hold, 2,100 and 3,600 cycles
     - passes
   * - R6
     - The divider held by the ``clk_cfg`` reset synchronizer stopped the clock
       that synchronizer needed to release, and AXI outputs kept stale values
       through reset.
     - serious
     - The divider is never held and is cleared by a core-synchronized copy of
       ``rst_cfg_n``. Handshake outputs are gated by the synchronized reset.
     - resets, ``rst_cfg_n`` alone with an access in the first cycle after
       release, and the four-state reset simulation
     - passes
   * - R7
     - A core reset alone left the FIFO write side running, so it filled, set a
       false overflow and released 8 stale beats.
     - serious
     - ``rst_core_n`` is carried into every adc domain and clears the write
       side too.
     - resets, ``rst_core_n`` alone in mid-traffic
     - passes
   * - R8
     - Two beats reaching the 3-cycle fold 2 cycles apart lost a sample.
     - serious
     - The FIFO pops only when the filter chain can take a beat, and stamps are
       taken when a beat becomes visible.
     - lanes, lane held and released, converter valid gaps, and overload,
       beats arriving faster than the fold
     - passes
   * - R9
     - The writer's pointer ran ahead of its write pipeline, longer for lanes 0
       and 1, so a reader that caught up read the last lap's word.
     - serious
     - The pointer the readers compare against is published by the bank after
       the write has landed.
     - lanes, every reader started at its writer, lanes 0 and 1 included
     - passes
   * - R10
     - 320 ps of top tree and 240 ps in a lane put the late accumulators at 710
       ps against 595.
     - serious
     - The base tree is held to 480 ps (260 and 220), the accumulators close
       with no offset, and their offset is capped at 585 ps less the measured
       base.
     - insertion-delay check on the routed trees of both levels
     - met in T10: every clk_core sink within 445 ps at SS, accumulator
       groups -12 to +20 ps from the base
   * - R11
     - Leaf buffers can only delay, so the early SRAM offset came out late and
       the SRAM input hold needed the whole top hold budget.
     - serious
     - The SRAM clock pins are driven from an early branch of the top trunk and
       then trimmed.
     - routed skew schedule and the top's hold-buffer share
     - met in T10: SRAM pins 116 to 120 ps early of the register mean in
       the routed skew schedule, HB cells 8.48% of the top's cell area
       against 10%
   * - R12
     - A complex product took about 860 ps derated against 823 ps.
     - serious
     - Real products are registered uncombined and combined in the accumulate
       stage, sized for 16 taps.
     - L2 (16 taps, +8.2 ps), L3 (12 taps, +29.1 ps) and the lane's routed
       layout
     - met
   * - R13
     - At nominal clocks a lane takes 1.2047 samples per cycle, below 1.21, and
       the power check forbids faster converter clocks.
     - serious
     - The workload runs ``clk_core`` 0.6% slow (0.9468 ns).
     - workload figures (1.2118 samples per cycle, 3.30 cycles per beat) and
       the power check
     - figures met; power check not run yet
   * - M1
     - The accumulate stage grows from 9 operands at 12 taps to 13 at 16.
     - minor
     - Sized for 13 with R12.
     - as R12
     - met
   * - M2
     - The swap lands up to 3.2 us after the boundary in air time.
     - minor
     - Stated in *Interface*. It stays inside the 16 us inter-frame gap.
     - coefficients, swap checked against the model's sample index
     - passes
   * - M3
     - With synchronous resets a beat could pass at the first edge after a
       reset asserted.
     - minor
     - Handshake outputs are gated by the synchronized reset, and a transfer
       before they fall is complete.
     - resets with ready held high
     - passes
   * - M4
     - A 400 by 286 um die gave 53.7 to 55% at the top.
     - minor
     - The die is reworked from measured areas by the same rule.
     - utilization check, T2 (52.9% top) and L3 (59.3% lane)
     - met at placement
   * - M5
     - ``clk_cfg`` registers at 420 ps against core registers near 480 ps left
       a skew gap on every crossing.
     - minor
     - The registers on both sides are kept within about 60 ps.
     - hold-buffer share check, and the own clock check on every pair of a
       ``clk_cfg`` and a ``clk_core`` register with a path between them
     - met in T10: the 3,174 pairs are -6.8 to +10.7 ps apart (T9 failed at
       +70.3 ps, with the block's reset synchronizer off the block)
   * - S1
     - Resets assert asynchronously, so a gated handshake output could change
       inside the far side's setup window, and the divider clear could cut a
       runt ``clk_cfg`` pulse.
     - serious
     - Every reset synchronizer ends in two plain flops, and the gates and the
       divider clear take their output.
     - resets and the four-state reset simulation
     - fixed in the RTL, passes
   * - S2
     - A 20 MHz link and a 320 MHz link could not start at one air time. A 20
       MS/s block closes every 6.4 us, while the 320 MS/s ring holds 3.2 us.
     - serious
     - Links start fastest first, and each pick waits for the block that holds
       it to close, so no target is older than about one block of its own
       link. Before, positions in an open block were extrapolated from the
       last closed tag, and a start waited for every mapped lane.
     - bandwidth_mix, a 20 MHz link started first and a 320 MHz link aligned
       to it with the start inside an open block (4.1 ns against 50 ns)
     - fixed in the RTL, passes (run B5)
   * - S3
     - A converter that paused without a reset stalled every lane of its link
       until the others overran.
     - serious
     - A lane with no beat for 64 core cycles is flushed (block closed early,
       mask clear) and restarts with a fresh tag.
     - lanes, converter 2 paused
     - fixed in the RTL, passes
   * - S4
     - After a core reset alone the links waited for a stale start time up to
       minutes away.
     - serious
     - After a core reset the stored start time is ignored, and enabled links
       restart from the current time once their lanes have closed two blocks.
     - resets
     - fixed in the RTL, passes
   * - S5
     - A bitmap change just after a boundary could leave the lanes of one link
       with different filters.
     - serious
     - A boundary with the pending flag set latches a swap request, and the
       builder leaves the shadow set alone until that swap is done. The lane
       map holds a bitmap three cycles behind a boundary.
     - coefficients, a bitmap written at the boundary
     - fixed in the RTL, passes
   * - N1
     - Two links at 320 MS/s. The first decides at position 0 of its block
       when that block closes, 127 samples behind its writer. Its time falls at
       position 122 of an already closed block of the second, which decides at
       once. At the second's first beat its writer is 249 samples and the
       searches (about 40 samples) past the base of its block, so a hold of 768
       samples (2,550 cycles) from that beat overruns after 735.
     - serious
     - The lossless hold is 1,024 samples less D, the newest written sample
       less the base of the reader's block at the first beat, and D is at most
       2 × 128 samples plus the samples written during 400 cycles of queued
       searches (377 at 320 MS/s, a hold of 2,148 cycles). The model reports D
       for every pick of its sweep (375 at most).
     - model self-test (D against its bound, which fails on a bound of 256);
       ready_hold, its hold under the limit shortened to 2,100 cycles
     - specified, the model checks it, ready_hold passes (run B5)
   * - N2
     - A 20 MS/s link has a ready lane when the start begins and a 320 MS/s
       link becomes ready 0.1 us later. Were the faster link taken into the
       start, it would aim at a time at least one 20 MS/s block (6.4 us) old,
       already out of its 3.2 us ring, and skip 512 samples.
     - serious
     - The links of a start and their order are fixed when the start time is
       converted. A link with no ready lane then is deferred and joins after
       the start.
     - start_control (a converter held in reset, a silent converter and a
       dead reference lane at the start, and a link enabled alone)
     - fixed in the RTL, passes (run B5)
   * - N3
     - A 20 MS/s converter that starts 12.8 us before the start is not ready
       at it, because its second block closes the lane's pipeline delay later.
     - minor
     - A lane is ready two blocks plus its pipeline delay for its code and the
       FIFO crossing after its converter starts.
     - text only
     - specified
   * - N4
     - The error budget counts 8 of 128 beats stamped late (50 ps), but the
       model swept with an aperture of 0.1 cycle (13 of 128), which gives a
       pick error of 0.42 and a third link at 3.36 cycles against 3.32.
     - minor
     - The window is stated with its reason and used in the budget (0.0625,
       e = 0.3075, three links at 3.13 of 3.32 cycles), and the model sweeps at
       that aperture.
     - model self-test and sweep at aperture 0.0625
     - specified, model checks it
   * - N5
     - The promise of one sample between links did not say which beats pair.
       Paired by nearest time, any two grids meet it.
     - minor
     - Beats pair by count from the common start, scaled by rate, and after a
       join from the beat of R that carries T.
     - alignment corner and start control bench runs check pairs this way
     - specified
   * - N6
     - A join whose target was overwritten, repeated only at the joining lane's
       next tag, never catches up when R lags by a ring: T gains 128 samples
       per 128 written.
     - minor
     - The join is launched again at once with T moved on by 128 samples of R,
       and a join waits while R is overrun, searching or has its reference
       masked.
     - start_control cases join_overwritten (a 320 MS/s link joins a 20 MS/s
       link whose next beat is 5.6 us behind the joining lane) and join_wait
       (a link enabled while the reference lane of the running link is in
       reset), outside the bench list. Planted faults in check-align-faults,
       T not moved on and T taken without waiting for R's reference, fail
       them. No run makes a join wait for an R that is overrun or searching
       after an overrun. A target in the ring's oldest block is row N9.
     - fixed in the RTL, the overwritten target passes (run B10) and the wait
       for a masked reference passes (run B11)
   * - N7
     - With the first link of a start deferred after its search was launched,
       neither the next link's target nor the base of the join offsets was
       defined.
     - minor
     - Only links that decide their reference count. The next link aims at the
       start time as the first, and offsets count from the first link that
       decided.
     - start_control case deferred_first (the first link's only ready lane
       reset after its launch), outside the bench list. A planted fault in
       check-align-faults, the deferred link counted as decided, fails it.
     - fixed in the RTL, passes (run B7)
   * - N8
     - The reader took its grid period from the search of any slot, so the
       periods summed over the beats did not telescope to one lane's tags and
       the grid could drift by up to 0.2 cycles a block under irregular ready.
       The join bound assumed no drift.
     - minor
     - The grid takes its period only from searches of the reference slot's
       lane. Its drift over a long run is still not derived, so joins are left
       out of the alignment promise.
     - text; join bench runs check pairs at the join
     - fixed in the RTL, joins not promised
   * - N9
     - A 320 MS/s link joins a 20 MS/s R whose next beat T lies 952 samples
       behind the joining lane's writer, in the oldest block of its ring,
       which the writer is overwriting. That block's tag from the last lap is
       still valid and at or before T, so the join is not launched again and
       decides there. In its first running cycle the reader sees its writer 8
       blocks ahead and overruns (``STATUS`` 0x00020000), skips 936 samples
       and starts 23.3 ns off R's grid. T already overwritten, with the
       block's old tag still valid, is decided the same way.
     - minor
     - A pick counts as overwritten when its block is 7 or more blocks
       behind the block its lane is writing, so that a join moves T on by 128
       samples of R. The finder takes the lanes' write pointers for this test,
       which holds for every placement, and *Interface* names it in the join
       rule.
     - start_control case join_tail with T's block 8, 7 and 6 blocks behind the
       writer at the enable (``make start-runs``). The first two move T on and
       the third takes it, so a limit one block off either way fails one run.
     - fixed in the RTL, passes
   * - D1
     - With one word read at a time per slot, the two-cycle read left the link
       short of one beat per 3.32 cycles at 320 MS/s.
     - serious
     - Each slot reads the word after its current one ahead of use.
     - workload (3.30 cycles per beat)
     - passes
   * - D2
     - Three tag file read ports, one per reader, each with its own search
       logic, made the top's own logic 46,733 cells.
     - serious
     - One read port and one slot finder serve all three readers, one search of
       about 30 cycles at a time, granted round-robin. A re-find can wait about
       60 cycles more.
     - T0 (39,995 cells), bandwidth_mix and resets
     - passes
   * - D3
     - All four lanes of a link restart within a few tens of cycles. The link
       stops, and a later search extrapolates into the unwritten tail of a
       block closed early, so a word one lap old is delivered with its mask
       bit set.
     - serious
     - A slot is found only past every block its lane closed early, and a link
       that loses every slot keeps running with masked beats so its time
       keeps moving.
     - resets (staggered converter resets), lanes (two converters paused)
     - passes
   * - D4
     - Links started with a start time a little in the past while the
       converter of link 2's reference lane is reset early in a block, before
       the 128 beats that make the block's tag. The block is closed early with
       the tag of the block two before, the slot finder sees an early-closed
       block ahead of its best one and reports the slot lost, and link 2 skips
       512 samples. At code 2 its slots are found 6,656 cycles after the start
       instead of within 4,000, and it starts 6.4 us after links 0 and 1. The
       specification allows that skip only for an overwritten time.
     - serious
     - A block closed before its window is summed takes the last tag plus the
       span measured between the last two (twice the last less the one before)
       when its lane has closed two blocks since its restart, and otherwise the
       stamp of its own first beat plus the lane delay, within about a core
       cycle. A counter of summed windows that no close has taken tells whether
       the window is done, also at 20 MHz where the next block's window can end
       first. The finder reports a loss at an early-closed block as a hole, and
       an anchor search that ends in a hole keeps the link's target as its time
       and grid instead of skipping 512 samples; the reference slot is found
       again at its lane's next tag. The first-beat stamp (an early close
       before two blocks since a restart) and the case of two summed windows at
       an early close are reached by the ring writer's module-level bench only,
       not by a run of the top's bench.
     - start_reset at restart beats 64 (the target inside the early-closed
       block) and 16 (the target before it, in data written before the lane's
       restart); each failed on the RTL before the fix. A sweep of restart
       beats 0 to 504 in steps of 8 passed. ``make check-ring-tags`` checks
       every kind of close against its first beat's time, and fails on the
       close time before the fix and on the fix without its window count.
     - passes (commit 1947589)
   * - D5
     - Converter 2 reset for 260 cycles in a running link at 320 MS/s. A reader
       that has caught up with its writers reads about 156 samples past a tag
       when that tag's search runs, so under closed-block picks the restarted
       lane's slot was never found again (7 tags in a row at 156 past).
     - serious
     - Closed-block picks apply while a link starts or joins. A slot found
       again in a running link may lie in the open block, as a re-check may,
       because neither sets the link's time.
     - resets (converter reset, short and staggered resets), which failed on
       the RTL with closed-block picks for every search
     - fixed in the RTL, passes (run B5)
   * - D6
     - Lane 0 disabled and enabled again 2\ :sup:`17` cycles less 1,442 later.
       Its tags from before the disable looked recent, and a start from a
       stale time skipped 512 samples or placed slot 0 on data 131,072 cycles
       old. A link held while its lane restarted was placed on the lane's data
       from before the reset, and a search that spanned a short silence was
       applied after the restart and read the previous lap.
     - serious
     - Tag entries carry a fresh bit, cleared while their lane is flushed, and
       the finder takes only fresh tags. A target older than every fresh tag,
       with older entries left, is a hole, not an overwritten time. A search
       whose lane is flushed or restarts, or whose slot changes lanes, before
       its result is dropped.
     - link_repairs cases tag_wrap, overrun_restart, overrun_flush and
       short_silence (``make link-repairs``), each of which failed on release
       1.0
     - fixed in the RTL, passes
   * - C1
     - The clock gate divider removes the buffer on which the constraints
       defined ``clk_cfg``, so that definition matches nothing, and a division
       by 2 gives a 0.94 ns high phase that the gate never produces.
     - minor
     - ``clk_cfg`` is defined on the gate's output pin with edges 1, 2 and 5
       of ``clk_core``, and ``clk_cfg_out`` from it.
     - early constraint checks on the synthesized top, the flow through
       placement
     - passes (early checks: sdc 29 of 29, constrained 19 of 19)
   * - C2
     - The toggle register near 480 ps launches into the gate's enable, clocked
       near 150 ps. If the skew target counted every timed ``clk_core`` pair,
       this pair alone would break the 100 ps limit, as the old divider did.
     - serious if counted
     - The gate is an element of the ``clk_core`` tree and no register
       endpoint, so the skew target does not count it. Its enable path is a
       clock-gating check with about 436 ps of setup slack, timed by the timer
       and sign-off at both corners.
     - own clock check and the gating check's slack on the routed top
     - met in T10: skew across the hierarchy 52.1 ps, enable setup slack
       +609 ps and hold +178 ps at SS
   * - C3
     - The connection of the gate's test enable was not given. With the mux
       ahead of the gate, ``clk_cfg`` would follow the chain data in the
       toggle register during shift.
     - question
     - The register block's clock mux comes after the gate, so ``scan_clk``
       clocks the block in shift and capture, and the test enable is tied low.
       ``clk_cfg_out`` stays low while ``test_mode`` is 1.
     - scan shift through every chain, four-state reset simulation
     - passes (20 of 20 chains on T10)
