B12: repairs of the link readers, slot finder, start control and lane tables
==========================================================================

Release 1.0 (4f5b543) delivered wrong or misplaced samples on its link ports
in seven cases, each with every input legal. Each repair has a case of its
own in the top-level testbench, and each case was run on the release RTL
(``REPLACE_DIR`` holding ``rtl/`` of 4f5b543) and on the repaired RTL. The
repairs are in commits 6485eee, b472ce5, 0980ec2, da45bdf and bb2bd98 (link
reader, slot finder, tag file), 38cac03 and a7f3a23 (start control) and
0ad7aaa (lane tables), merged on main up to b115bf7, and 681c488 mends the
bench after the merge.

=========================================  ===========================================  =================================================
Case                                       Fault of 4f5b543                             Release RTL
=========================================  ===========================================  =================================================
``link_repairs`` take_over                 slot taken over keeps the old lane's place   lane 4 appears with no masked beat, -5.880 ns off
``link_repairs`` take_over_loser           the same, second form                        -23.520 ns from slot 0's
``link_repairs`` link_emptied              link with no lane stops delivering           0 beats in 1,900 cycles, expected 572
``start_control`` start_in_join            start written during a join                  link 1 -408 ns from link 0's new reference
``start_control`` bandwidth_change         new code of a running link                   link 0 steps at 3.32 cycles at code 1
``link_repairs`` tag_wrap                  tag from before a restart, 2\ :sup:`17` old  first beat 1,603 ns from the start
``link_repairs`` overrun_restart           tag from before a converter reset            lane 5 sample from before its reset
``link_repairs`` overrun_flush             search spanning a flush                      lane 7 sample from before its reset
``link_repairs`` short_silence             search spanning a silence restart            slots 3,199.6 ns apart (previous lap)
``start_control`` join_tail (3 places)     pick in the block being overwritten (N9)     overrun, 23.294 ns off link 0's grid
``link_repairs`` late_pick                 rounding wraps 511 to 0                      first beat 207 ns before its time
``mask_taps`` at ``MASK_TAPS`` 16          12-tap basis at every size                   12 non-zero taps peaking on tap 5
=========================================  ===========================================  =================================================

Every case passes on the repaired RTL. On main after the merge, one build of
the bench ran the 12 runs of the bench list, the 12 start control runs of
``make start-runs`` (join_tail with T's block 8, 7 and 6 blocks behind the
writer), the 8 runs of ``make link-repairs`` and ``mask_taps``, and all 33
passed. The longest were bandwidth_mix (13.2 s) and tag_wrap (11.8 s).

Planted faults were each seen to fail a case: the overwrite limit at 8 blocks
fails join_tail at 7 behind, the limit at 6 fails it at 6 behind, the 9-bit
rounding sum fails late_pick, and without the lane-change clear, the paced
masked beats, the fresh tags or the dropped search result, take_over,
link_emptied, tag_wrap and overrun_restart, and take_over and short_silence
fail in turn. The release ``dfe_link_start.sv`` fails start_in_join and
bandwidth_change. The release ``dfe_pkg.sv`` with the new tables fails
``mask_taps`` on the lane delay alone (-4.643 cycles against 1 to 3).

What stays unchecked: a bandwidth change during a start or join, with no other
link running, or between codes 4 and 7; item 6's second form (mixed codes,
ready low one cycle in 16); a converter silent for 2\ :sup:`17` cycles without
a restart, which the lane's 64-cycle silence restart rules out except for a
lane whose valid is low on most edges without a 64-cycle pause (*Interface*,
Internal time). ``mask_taps`` checks the lane delay at code 0 only. The new
cases run outside the sign-off bench list, so the coverage of the bench list
does not count them (the finder's early-close hole path is now reached by no
run, see review item D6), and mutant 102 (a search's spoiled flag inverted at
launch) survives the bench list, since only take_over and short_silence drop a
search.
