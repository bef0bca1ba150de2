B6: an overload run, and the bench's time
==========================================

Before this run the top's mutation check caught 25 of the 30 mutants drawn
over all modules (26 needed) and 19 of 20 in control logic. The survivors were
those of W5, on commit e6a2a3c::

    0   rtl/dfe_link_start.sv:146: bit 0 of a constant inverted in '13'd425 << code_first'
    5   rtl/dfe_hb_engine.sv:199: u_lane4.u_hb_engine.grant_count[1] stuck at 1
    12  rtl/dfe_async_fifo.sv:97: u_lane4.u_fifo.read_gray_write_side[2] stuck at 0
        in 'read_gray_write_side == '0'
    19  rtl/dfe_clock_gate.sv:9: clock inverted at pin CLK of
        u_ring_writer.u_tags.g_entry[61].u_entry_gate.u_icg
    24  rtl/dfe_sync.sv:20: stage_q[STAGES-1] reads stage 0 in
        u_lane3.u_fifo.u_read_pointer_sync
    111 (control) rtl/dfe_regs.sv:307: TIME_HI snapshot never taken

Mutant 12
---------

After a converter reset the FIFO's write side waits until its synchronized
copy of the read pointer shows zero, because the read side clears a little
later than the write side. Mutant 12 drops Gray bit 2 from that test, so a
stale read pointer of 7 (Gray 0100) passes as zero. If the next stale value
is 8 (Gray 1100), the cleared write pointer sees a full FIFO and a false
overflow is flagged. Two stale values reach the write side only when the read
side clears more than one converter period after the write side, which needs
three core cycles to exceed one converter period, and a converter reset
shorter than a clock period. Neither happens in a run at the specification's
clocks, so the earlier runs could not show it.

The new run ``overload`` slows ``clk_core`` to a 1.2 ns period. Lanes 3 and 4
then receive a beat every 3.125 ns and pop one every 3.6 ns, so both FIFOs
fill and each lane keeps about 87% of its beats. The run checks:

* both overflow bits of ``STATUS`` rise, stay set through a pause that drains
  the FIFOs, and do not return after a clear while the lanes' own flags are
  still set;
* every beat is lost whole. The converters send the model's impulse stream
  (an impulse beat every 64 beats, ``tests/cases/overload_adc.hex``), whose
  19-output response a lane gives unchanged however many zero beats it drops.
  Every response at the link port must be complete and exactly the model's,
  impulses must come in order, and there may be no more outputs between two
  responses than there are beats between their impulses, so no beat is torn
  or repeated;
* 48 resets of converter 4, each shorter than a clock period and spaced so
  that the read pointer stands near 8 or 24 as the write side leaves reset,
  leave no overflow bit behind. ``STATUS`` is read while the lane still builds
  its coefficients, when no real overflow can occur. After the build, lane 4
  overflows again and its bit is set again.

A first attempt at 1.6 ns with 24 pulses spaced 10 to 33 beats apart did not
catch the mutant in a copy of the RTL with it applied. A lane-level trace
showed that the read pointer stood at about the spacing less 6 at the
release, so spacings of 12 to 15 and 28 to 31 beats were chosen. With those,
64 pulses gave 7 false overflows at 1.6 ns and 12 at 1.2 ns, and none without
the mutant.

The ``latency`` run now also starts its links with lane 4 a quarter and lane 6
an eighth of a sample after lane 0, and checks the sample that each link
picks (link 1 at P/4 and link 2 at P/8 after link 0, within 1.5 core cycles).
It measures 0.941 ns and 0 ns, against 0.781 ns and 0.391 ns.

Each new check was seen to fail on a bad input: the overflow check after the
pulses on the copy of the RTL with mutant 12 (``STATUS 0x00000010, expected
0x00000000``), the response check on vectors with one output of impulse 20
changed (``output 5 of a response is 0xfe3bfee2, which no impulse gives``),
and the repeat check on a converter stream with 20 extra zero beats after
impulse 15 (``73 outputs between impulses 15 and 16, more than their
beats``), and the pick check with link 2 expected at the next sample of lane 6
(``link 2 starts -3.516 ns from its expected pick``).

Bench time
----------

Converter clocks of the lanes that a run leaves idle are now stopped after
power-up, in the ``axi``, ``coefficients``, ``ready_hold``, ``silence`` and
``overload`` runs. Waits for a re-found slot were shortened to about twice the
time a re-find takes, and the ``bandwidth_mix`` phases end soon after their
alignment and data checks are made, with the same holds. Shortening the
``lanes`` run moved a re-check of gapped lane 4 to just after converters 4
and 5 paused, and its stale check failed on a sample that the lane may still
deliver until it is flushed, so that check now starts 100 cycles after the
pause.

The time depends on the machine's load, so the two sets of runs were also
measured side by side:

=======================================  =========  ===============
Measure                                  Before     After
=======================================  =========  ===============
Runs                                     10         11
Core cycles simulated, all runs          242,600    214,700
CPU time, runs side by side              38.1 s     29.3 s
CPU time in the sign-off bench check     46.4 s     24.5 s, 35.7 s
=======================================  =========  ===============

The bench check's figure (``rtl_simulation_s``) moves with the machine's load.
The two checks after the change ran on one commit half an hour apart, and the
unchanged ``workload`` run took 1.55 s in one and 2.03 s in the other (2.53 s
before). Scaled from the 43.5 s of W5 by the side-by-side ratio, the runs
take about 33.5 s, which leaves about 6 s of the 40 s aim for further runs.

Result
------

The function checks on commit d6a480b (``signoff run signoff/dfe_top.toml
--only lock,design,bench,coverage,mutants -j 4``) gave::

    PASS  bench        23 of 23 items passed, 666 s
    PASS  coverage     3 of 3 items passed, 670 s
    FAIL  mutants      2 of 3 items passed, 1670 s
            fail pending/all: nothing fails under the pending row dfe_top:mutants:all: remove the row

so the pending row was removed. The same checks on commit 0e73d09 then gave
``PASS mutants 2 of 2 items passed`` with bench and coverage passing, and
``SIGNOFF PARTIAL`` because only those checks ran. The counts, with the
survivors:

=========================  ====================  ====================
Draw                       Before (e6a2a3c)      After
=========================  ====================  ====================
All modules (26 needed)    25 of 30              26 of 30
Control (14 needed)        19 of 20              19 of 20
Survivors                  0, 5, 12, 19, 24      0, 5, 19, 24
Coverage, lines/branches   97.5% / 96.7% (W5)    98.2% / 97.5%
=========================  ====================  ====================

Mutant 12 is caught by ``test=overload``. Mutant 9 now hangs the ``silence``
run instead of failing ``latency``, and 25 fails ``axi`` instead of hanging
``latency``, since the runs now end sooner. Both count as caught.

The survivors that stand:

* 24 lets the write side see the read pointer two converter cycles sooner.
  That changes only which beats an overloaded lane drops, never whether one
  is torn or repeated, and the overload run has no figure for the drop
  pattern that does not follow from this one synchronizer's depth.
* 0 moves the third link's target by 2^code/256 cycle. It changes a pick only
  when the target lies that close to the midpoint of two samples, about one
  start in 850 at random phases, and a directed case would have to set the
  lanes' tags to 1/128 cycle.
* 19 clocks one tag entry on the falling edge. The entry then holds the same
  value half a cycle early, which shows only when the slot finder reads that
  entry in the cycle it is written.
* 5 changes no output, and 111 (control) only after 2.1 s of time.

Not checked here: the gate-level runs of the new run and the rest of the
sign-off, which were not repeated.
