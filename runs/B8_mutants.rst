B8: tests for the top's surviving mutants
=========================================

The mutation check of W6 (function checks on 4b5bd0c) caught 26 of the 30
mutants drawn over all modules and 19 of the 20 in control logic. Its
survivors were::

    0    rtl/dfe_link_start.sv:171: '13'd425 << code_first' made 424 << code_first
    5    rtl/dfe_hb_engine.sv:199: u_lane4.u_hb_engine.grant_count[1] stuck at 1
         in 'COUNT_BITS'(i) <= grant_count'
    19   rtl/dfe_clock_gate.sv:9: clock inverted at pin CLK of
         u_ring_writer.u_tags.g_entry[61].u_entry_gate.u_icg
    24   rtl/dfe_sync.sv:20: u_lane3.u_fifo.u_read_pointer_sync reads stage 0
         instead of stage 2
    111  (control) rtl/dfe_regs.sv:307: TIME_HI snapshot never taken

Two of them now get a check in a run that already existed, so the bench keeps
its twelve runs. The other three cannot be reached by any test, as explained
below.

Mutant 24: equal drops in the overload run
------------------------------------------

Mutant 24 takes lane 3's read pointer to the write side through one flop
instead of three. The write side then sees free space two converter cycles
sooner, so an overloaded FIFO holds more beats before it drops and keeps a
beat or two more each time it fills again. The earlier checks could not see
this, because every beat is still lost whole.

We now run lane 3 at lane 4's converter phase in ``overload`` and map both
lanes 350 cycles before the converters start, so that both are built before
their first beat. The two lanes then get the same stream at the same phase
and must drop the same beats. After the pause, and before the resets of
converter 4, every impulse must be kept by both lanes or by neither, and each
kept response must start within one output of the same distance from the
first response that both lanes kept. On clean RTL 13 impulses are compared.

The first version of the check asked for equal distances and waited 300
cycles. Clean RTL passed it there, but a sweep of the wait showed one
response of lane 4 one output after lane 3's at 225 and 425 cycles, since
the lanes are enabled one register write apart. One output of difference is
now allowed. The same sweep showed that at 300 cycles the resets of
converter 4 no longer met a stale read pointer that looks full, so mutant 12
survived the mutation check on 5d8fb12 (it had been caught since B6). At 350
cycles it is caught again.

=======================  =========  ====================  ====================
Wait before converters   Clean RTL  Mutant 24 (lane 3)    Mutant 12 (lane 4)
=======================  =========  ====================  ====================
225 cycles               pass       fail (impulse 13)     fail (STATUS)
300 cycles               pass       fail (impulse 14)     pass
350 cycles               pass       fail (impulse 13)     fail (STATUS)
425 cycles               pass       fail (impulse 14)     fail (STATUS)
=======================  =========  ====================  ====================

Each mutant was applied by hand to a copy of the RTL in which ``u_lane3`` (or
``u_lane4``) is built from copies of ``dfe_lane`` and ``dfe_async_fifo`` that
carry the change, so the other lane stays clean. With mutant 24 the run gives::

    BENCH FAIL 5891897: overload: impulse 13 kept by lane 4 alone
    BENCH FAIL 5891897: overload: impulse 18 kept by lane 3 alone

Mutant 0: the window edge case in bandwidth_mix
-----------------------------------------------

The third link of a start aims at the middle of its window. Mutant 0 makes
the first window edge 424 << code instead of 425 << code in 1/128 cycles, so
at code 4 the middle moves by 1/16 cycle. The pick changes only when the
middle lies that close to the midpoint of two samples of the third link's
reference lane.

The code 4 phase of ``bandwidth_mix`` now places the middle there on
purpose. Lane 3 starts 3 beats after lane 0 and lane 6 starts 9 beats after
it. Lane 6 runs at a converter phase of 2.218 ns instead of 2.35 ns, which is
the only phase change for the other phases of the run. Every lane is built
before its first beat, so its samples start at its beat 0. Link 1 then picks
lane 3's sample 10.485 ns after link 0's sample, the middle lies 5.243 ns
after it, and lane 6 has samples 25.029 ns before and 24.971 ns after the
middle (P = 50 ns at code 4). Link 2 must take the later one.

The run checks, in true time from the monitors, that link 2's first sample
lies within half a sample of the middle of the first samples of links 0 and
1. With ideal clocks the tags carry only their rounding of 1/128 cycle, well
inside the 1/32 cycle margin. It also checks that the middle lies within 1/16
cycle of a midpoint of two lane 6 samples, because a lane that lost its first
beats would move its samples by whole beats and the case would test nothing.

The copy of the RTL with mutant 0 fails::

    window edge: links 1 and 2 start 10.485 and -19.787 ns after link 0, the middle -0.0313 cycles inside
    BENCH FAIL 63562892: window edge: link 2 starts -25.029 ns from the middle of its window, more than half a sample

The corner check was seen to fail with lane 6's phase moved so that the
middle lies 1/8 cycle inside (``the middle lies 0.1248 cycles from the
midpoint of two lane 6 samples``).

Survivors that stand
--------------------

* 5 is equivalent. The mutated netlist shows that the compare is the one for
  window entry 4, and ``4 <= x`` of a 4-bit count depends on bits 3 and 2
  alone, so bit 1 stuck at 1 changes nothing. The prover did not finish within
  its time at this size. The compares of entries 0 and 8 would behave the same
  way, while those of the other entries would unmask stale line entries in the
  first outputs after a clear.
* 19 makes entry 61 (lane 7, block 5) of the tag file take its value on the
  falling edge, half a cycle early but with the same data. Only a scan of lane
  7 that reads block 5 at the edge ending its write cycle sees it. Lane 7's own
  searches follow its tag events, which come at least three cycles after the
  write. A start search would have to be timed to one core cycle against the
  block close. Even then, and with the wanted time inside block 5, the clean
  design gives no result for a starting slot and repeats the search at block
  5's own tag event with the same pick, so
  only the cycle in which the slot is placed would change. No check of data,
  masks or times sees that, and a sweep of start times would not fit in the
  bench's time.
* 111 leaves ``TIME_HI`` at zero. It holds ``tsf_us`` bits 21 and up, which
  stay zero for 2^21 microseconds (2.1 s) after the core reset, and a
  microsecond lasts at least 531 core cycles.

Results
-------

The function checks ran as ``signoff run signoff/dfe_top.toml --only
lock,design,bench`` on 74ea863 and with ``coverage,mutants`` added on 5d8fb12
and 44bfd56, each with ``-j 3``:

==================================  =================  =================  =================  =================
Measure                             W6 (4b5bd0c)       74ea863            5d8fb12            44bfd56
==================================  =================  =================  =================  =================
Bench                               24 of 24           24 of 24           24 of 24           24 of 24
Core cycles simulated, all runs     262,154            262,312            262,464            262,512
Simulation time (rtl_simulation_s)  41.0 s             42.7 s             40.7 s             39.6 s
Coverage, lines / branches          96.97% / 95.65%                       96.97% / 95.65%    96.97% / 95.65%
All modules (26 needed)             26 of 30                              27 of 30           28 of 30
Control (14 needed)                 19 of 20                              19 of 20           19 of 20
Survivors                           0, 5, 19, 24, 111                     5, 12, 19, 111     5, 19, 111
==================================  =================  =================  =================  =================

On 5d8fb12 the sign-off's own mutant runs failed as the copies did::

    0:  BENCH FAIL 63562892: window edge: link 2 starts -25.029 ns from the middle of its window, more than half a sample
    24: BENCH FAIL 5834297: overload: impulse 14 kept by lane 3 alone

The new checks add 202 core cycles to ``overload`` (the longer wait before
the converters start, at 1.2 ns) and 156 to ``bandwidth_mix``, about 0.15% of
the bench. The time figure moves with the machine's load by more than that.
The unchanged ``align_corners`` run took 4.69 s in W6, 4.97 s on 74ea863 and
3.52 s on 5d8fb12.

On 44bfd56 the mutation check caught 28 of 30 over all modules and 19 of 20
in control logic, with ``PASS mutants 2 of 2 items passed``. Its mutant runs
failed on 0, 12 and 24 as the copies did (``impulse 13 kept by lane 4
alone`` for 24, ``STATUS 0x00000010`` for 12). The survivors are 5, 19 and
111, none of which a test can reach, as explained above.

The lock check of every run gave N/A, because no lock folder lies beside the
work tree. The limits files were compared with the locked ones by hand and are
identical. Gate-level runs of the changed runs were not repeated.

On the main line
----------------

The same checks ran again on commit aac8214, which carries these bench changes
beside the ``deferred_first`` case of the start control (run B9,
``signoff run signoff/dfe_top.toml --only lock,design,bench,coverage,mutants
-j 6`` from a clean checkout, while the top's whole sign-off of W7 ran)::

    PASS  bench        24 of 24 items passed, 1044 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 2542 s

The mutation check caught 28 of 30 over all modules (survivors 5 and 19) and
19 of 20 in control logic (survivor 111). The bench took 41.9 s under that
load. The lane's function checks (bench, coverage, mutants) and the gate
simulation of both levels on the routed netlists of W7 ran on this bench
without the ``deferred_first`` case, which no run of the list selects. They
passed: 13 of 13 bench items at the lane, and 24 of 24 gate simulation items
at the top and 16 of 16 at the lane.
