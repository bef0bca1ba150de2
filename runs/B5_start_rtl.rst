B5: the start control RTL on the bench
=======================================

The RTL of the new start rules (commit 51f4df0) replaces the start that waited
for every mapped lane. A start now waits for one link with a ready lane, fixes
its links when its time is converted, starts them fastest first, and defers the
rest, which join the running links later. Each reader keeps the reference slot
it chose at its launch and hands the search to the next ready slot if that lane
drops out before the pick. References are decided on closed blocks only.

What the bench found
--------------------

The first version held every placement to closed-block picks, as the
specification then had it. ``resets`` failed on it: a slot whose converter was
reset in a running link was never found again.

::

    find owner 0 lane 2 active 0 index 156 found 0 lost 0 hole 0 words 63 early 0
    (the same at each of the next 7 tags)
    BENCH FAIL 6988802: converter reset: slot 2 of link 0 not found again

A reader that has caught up with its writers reads about 156 samples past a
tag when that tag's search runs, so a pick at most 128 samples past it never
comes. We changed the rule (review row D5): only a starting or joining link
is held to closed blocks, from its launch until it runs, and a running link
may find a slot in the open block as a re-check may. Neither sets
``linkN_time``, so the alignment budget is unchanged.

The other failures were in the bench, which assumed the old start:

* ``workload``, ``resets``, ``latency``, ``align_corners`` and the 20 MS/s phase
  of ``bandwidth_mix`` wrote the start before every lane had closed its two
  blocks. The lanes mapped last finish their coefficient build after the
  converters start, so their links were deferred and joined a block later, and
  the check that links started together failed (``links 2 and 0 start
  54.588 ns apart``). The runs now write the start once the lanes are ready.
* In ``bandwidth_mix`` at codes 3/1/2, link 2's slot 0 first took lane 6's
  samples from before its restart, then its new samples in another decimation
  phase, which the monitor refused (``sample 0x12bbfb86 is not in the lane's
  stream``). The monitor now lets a slot change phase behind a masked beat
  after its lane restarts.
* ``start_control``'s second case mapped link times one microsecond late,
  because the first tick after that power-up started microsecond 1. The
  alignment checker now follows the design's rule for the first tick.

``ready_hold``'s hold under the limit went from 2,450 to 2,100 cycles, below
the new lossless hold of 2,148 cycles (review row N1).

Results
-------

Both runs are ``signoff run signoff/dfe_top.toml --only lock,design,bench
-j 4``. The first is the design before this change with its bench, the second
the tree of commit 3d0ee05 (the RTL above, the bench fixes and
``start_control`` in the list).

======================  ===============================  ===============================
Run                     fc3ba52                          3d0ee05
======================  ===============================  ===============================
bench items             22 of 22                         24 of 24
workload                pass, pairs within 1.154 ns,     pass, pairs within 1.360 ns,
                        3.3001 cycles per beat           3.1643 cycles per beat
bandwidth_mix           pass, 4/4/4 pairs within         pass, 4/4/4 pairs within
                        3.354 ns, start after            7.150 ns, start after
                        15,184 cycles                    5,664 cycles
resets, start_reset     pass                             pass
ready_hold              pass (2,450 cycles)              pass (2,100 cycles)
align_corners           not in the list                  pass, worst pair 0.735 sample
start_control           not in the list (failed in B4)   pass, worst pair 0.710 sample,
                                                         each missing slot found within
                                                         768 cycles of its lane's return
others                  pass                             pass
======================  ===============================  ===============================

The start delays of ``bandwidth_mix`` are counted from the write, which now
comes once the lanes are ready, so they are not comparable. ``make
check-ring-tags``, ``make check-reset-top``, ``make model-check`` and ``make
check-align-faults`` pass on the same tree, the last with each planted fault
failing ``align_corners`` (28, 30 and 30 failures).

Synthesis of the top (``make synth-top``) gives 43,933 cells against 41,976
(12,229 registers against 12,030, 17,284 against 17,092 um\ :sup:`2`), and its
layout estimate meets the clock with 5 ps to spare, against 0 before. The
start control's offsets, join time and reducer and the readers' reference
logic account for the growth, mostly small cells. The top was not laid out,
so the +16 ps of setup of T8 is not rechecked.

Not checked
-----------

* A join whose target was overwritten relaunching with T moved on, the first
  link of a start deferred after its launch, and a reference replaced while
  its search waits have no bench run. Directed runs outside the bench list
  showed the first and the last working: a 320 MS/s link joining two 40 MS/s
  links held 4.2 us behind relaunched twice and then joined within 3.6 ns of
  a 25 ns sample, and link 0's reference lane reset 1.1 us before its target
  was written handed the search to slot 1, with every pair within 1.0 ns.
* After a core reset the links restart as their lanes become ready. In
  ``resets`` they happen to be ready within the same few cycles, so the bench
  still sees them start together, but nothing holds them to that.
* ``workload``'s link rate (3.16 cycles per beat) now includes the reader
  catching up from one block behind its writers after the closed-block pick.
