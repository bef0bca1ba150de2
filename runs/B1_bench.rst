B1: bringing the testbench to pass
==================================

The testbench was written from the specification while the RTL was written,
and its first full run found most of the top's faults. Each failing run was
traced to its cause, and the cause was fixed where it lay: in the RTL, in the
bench or in the vectors.

========================  ===========================================  ==========================================
Run                       First result                                 Cause and fix
========================  ===========================================  ==========================================
workload                  FAIL, 7.30 cycles per beat, repeated         reader held one word per slot, so a slot
                          samples                                      waited for both samples; one word read
                                                                       ahead per slot (RTL). A search could start
                                                                       as a result landed and apply its shift
                                                                       twice (RTL)
bandwidth_mix             FAIL, samples in no expected stream          the vectors held one decimation phase;
                                                                       every phase is now written (vectors)
resets                    FAIL, converter reset mask stayed set        the lane's flush now clears its slot at
                                                                       once (RTL); records from before a core
                                                                       reset were compared after it (bench)
coefficients              FAIL, links started after 8,500 cycles       a future start time was converted through
                                                                       an empty history entry (RTL); a bitmap
                                                                       could overtake a boundary (RTL)
ready_hold                PASS
lanes                     FAIL, samples wrong on gap lanes             a re-found slot jumped with its mask set;
                                                                       it is now masked for one beat (RTL)
latency                   FAIL, 8 cycles                               time conversion started only at assembly;
                                                                       it now runs ahead of the beat (RTL)
axi                       PASS
========================  ===========================================  ==========================================

With the fixes all eight runs pass in Verilator through the sign-off command
(commit e332f26), in 22 s together.

::

    FIGURE lane_samples_per_cycle 1.2118
    FIGURE link_cycles_per_beat 3.3001
    FIGURE link_latency_cycles 5

The first mutant run on that commit caught 17 of the 30 mutants drawn over all
modules (26 are needed) and 15 of 20 in control logic. The lane's own draw
passes. The top's survivors are listed in ``signoff/pending`` and get better
tests next.
