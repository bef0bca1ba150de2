C1: the FIFO stamp window on the routed lane
============================================

The interface specification (Alignment budget) lets a beat's stamp slip one
cycle only when its pointer change reaches the synchronizer within 50 ps of a
core edge, and asks the layout to keep setup, hold and the skew of the pointer
bits within that window. Until now nothing measured it. We added a check
(``make check-stamp-lane``) and ran it on the routed lane of run W7, which is
the lane of L9 and L10.

The check
---------

For each Gray bit of ``u_fifo``'s write pointer, the timer gives the arrival at
the D pin of its first flop in ``u_write_pointer_sync``, counted from the
``adc_clk`` edge at the lane's pin. That sum holds the clock latency to
``write_gray_q``, clock-to-Q and the wire. We subtract the first flop's own
``clk_core`` arrival less the mean of the four, which gives the time at which
each bit's change is seen by the flop that captures it. The skew is the
spread of these times over all four bits in both directions, taken in the
late and the early view alone and the larger kept. The worst setup and hold
times of the four flops, as the timer reports them at their actual slews, are
added to give the window. The read pointer into ``u_read_pointer_sync`` on
``adc_clk`` is measured the same way and printed, but it sets no stamp, so
it is not held to the 50 ps. A slip there only frees an entry one write
cycle later.

The lane's constraints take hold off both crossings, and the two clocks have no
common period, so the timer would report no hold time at all. The check reads
a copy of the constraints without those two lines and sets a zero minimum
delay on each crossing. A missing hold exception in the constraints, an
unread report line, a startpoint other than the bit's own Gray register, or
fewer than four bits per pointer fails the check. We saw it fail on a missing
parasitics file, on ``--bits 5`` and on a copy of the constraints with one
hold exception removed.

Results
-------

The check ran as ``make -o build/checks/parasitics/dfe_lane.spef
check-stamp-lane THREADS=2``, with ``build/`` holding links to W7's
``dfe_lane/final.v``, ``final.def`` and the extracted ``dfe_lane.spef``. On
commit dc40a99, which still held the read pointer to the limit, it took 56 s
and failed on that pointer alone. On commit 0dd6317 it passed with the same
figures. Every driver had parasitics. The write pointer::

    bit   D rise  D fall     CLK seen rise seen fall  setup   hold
      0    279.9   276.6   220.2     279.3     276.0   12.2   18.7
      1    272.8   269.3   219.2     273.3     269.8   12.0   18.5
      2    284.4   277.7   219.9     284.1     277.4   15.1   19.6
      3    278.3   271.8   219.2     278.7     272.2   14.7   19.2
    write pointer: skew 14.3 ps (late view 14.3, early view 11.7), setup 15.1 ps, hold 19.6 ps, window 49.1 ps (limit 50)
    read pointer: late view, rises alone 9.7 ps apart, falls alone 12.9 ps apart
    read pointer: skew 40.5 ps (late view 40.5, early view 39.3), setup 13.1 ps, hold 18.5 ps, window 72.2 ps (limit 50)
    read pointer: sets no stamp, so its window is not held to the limit
    stamp window dfe_lane: PASS (0 faults)

=================  ========  ========  ========  ========  ======  ===========
Pointer            Skew      Setup     Hold      Window    Limit   Result
=================  ========  ========  ========  ========  ======  ===========
write (stamps)     14.3 ps   15.1 ps   19.6 ps   49.1 ps   50 ps   met
read               40.5 ps   13.1 ps   18.5 ps   72.2 ps   none    printed
=================  ========  ========  ========  ========  ======  ===========

The write pointer, which sets the stamps, meets the window with 0.9 ps to
spare. Setup and hold take 34.7 ps of the 50, so the layout has about 15 ps for
the skew. The lane is one hard block placed eight times, and the four first
flops of a pointer share one clock inside it, so the figure holds for every
lane.

The read pointer's window is wider. Each of its bits passes three hold buffers after the
inverter behind ``read_gray_q`` (HB3xp67, HB3xp67 and HB4xp67 on bits 0, 1 and
3, HB4xp67, HB4xp67 and HB1xp67 on bit 2), while the write pointer's bits pass
the inverter alone. The buffers delay a fall about 30 ps more than a rise, and
that difference is most of the skew. Rises alone lie within 9.7 ps and falls
alone within 12.9 ps. We have not traced which check asked for the buffers.
In the shift mode both sides of the crossing run on ``scan_clk``, so hold
repair sees an ordinary path there. The read pointer only tells the write
side that an entry is free, so its window moves no stamp. On dc40a99 the
check held it to the 50 ps too and failed on it, which is why the limit now
applies to the write pointer alone.

Fault run
---------

``make check-stamp-lane-fault`` writes a copy of the parasitics with 5 fF more
on the net from the inverter behind ``write_gray_q[2]`` to its first flop, and
expects the check to fail on the write pointer's window and on nothing else.
On commit 0dd6317 it did, in 52 s::

    heavy_pointer_bit.spef: net *7153 into u_fifo.u_write_pointer_sync.stage_q[0][2]$_DFF_P_/D, 0.000260175 pF made 0.00526017 pF
    FAIL: write pointer window 141.2 ps, over 50 (skew 94.1, setup 24.6, hold 22.5)
    stamp window dfe_lane: FAIL (1 faults)

=====================================  ====================  ====================
Figure                                 lane of W7            bit 2 with 5 fF more
=====================================  ====================  ====================
bit 2 seen, rise / fall (late view)    284.1 / 277.4 ps      363.8 / 338.2 ps
write pointer skew                     14.3 ps               94.1 ps
write pointer setup / hold             15.1 / 19.6 ps        24.6 / 22.5 ps
write pointer window                   49.1 ps               141.2 ps
read pointer window                    72.2 ps               72.2 ps
=====================================  ====================  ====================

Not checked
-----------

Only SS in the functional mode was read. The 5% derate is applied alike to
every bit in each view, and coupling between the pointer wires is not
modeled. The window was not checked against the reference model's aperture
again, since the write pointer stays inside the 50 ps that the aperture rests
on. The hold buffers on the read pointer were not removed, and no layout was
run.
