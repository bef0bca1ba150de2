T11: the top with the new start control, the divider gate and HB cells for hold alone
=====================================================================================

T11 is the first layout of the top with every change of this round together:
the start control that waits for no lane (run B5), the ``clk_cfg`` divider as
a clock gate (T10), HB cells kept for hold repair (H2), and the overload run's
bench (B6). It was built from a clean checkout of commit e81d3aa on an empty
build folder, the lane with ``make gds-lane views-lane THREADS=8`` (7
minutes) and the top with ``make gds-top THREADS=8`` (10 minutes). The lane
came out byte for byte as in L7, since its RTL and layout are unchanged and the
fixed outline gives the same floorplan.

The routed top met timing at both corners in both modes, with no repair in the
ECO stage::

    final: scene ss setup WNS 19.8 TNS 0.0 hold WNS 21.1 TNS 0.0 ps
    final: scene ff setup WNS 245.7 TNS 0.0 hold WNS 7.8 TNS 0.0 ps
    final: scene shift_ff setup WNS 5370.9 TNS 0.0 hold WNS 7.8 TNS 0.0 ps
    eco: hold buffers 6421, 391.1 um2, 3.99% of cell area (limit 10%)
    eco: HB cells 6426, 391.6 um2, 4.00% of cell area
    eco: SLVT cells 6226, 8.8% (limit 35%)

The synthesized top has 43,469 cells (41,976 in T8), most of the growth from
the start control's offsets and join state. The SRAM pins came out 74 to 76 ps
early of the register mean, against the goal of 100 ps, because the tap that
the clock script found on the trunk sat later than in T10.

The sign-off command's structure check failed on T11, and that decided the
next run::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*

The scan stitcher sorts the top's flops by the ports their clock traces back
to. With the divider as a register, the trace of a register block flop stopped
at it and found only ``scan_clk``, so those flops went first in each chain,
behind a lockup latch. With the divider a clock gate on ``clk_core``, the
trace passes through the gate and finds ``clk_core``, so the 253 register block
flops were stitched among the core flops with no latch, and each chain passed
between the two trees several times. Shift hold still passed (+7.8 ps at FF),
because the flow balances the two trees in shift mode, but the plan puts a
lockup latch wherever a chain passes from one tree to another. The trace now
stops at the divider gate (commit 260fc4c), which gave one latch a chain again
at global placement::

    scan: chain 16 has 3052 flops (63 on the divided clock, 2989 on clk_core) and 1 lockup latch

The other sign-off groups on T11 were stopped when the cause was found, and T12
is the top laid out again from the same checkout with that commit.
