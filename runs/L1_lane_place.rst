L1 to L3: lane placement at 12 and 16 taps
==========================================

The lane was placed with scan flops swapped in after the floorplan, two
chains stitched by location after global placement, clock gates, 5% derates
and 3% setup uncertainty, with ideal clocks. The core is sized from the
synthesized area at 58% and the plan's 37 to 160 aspect.

=====  =========  ======  ===========  ==========  ==============================================
Run    MASK_TAPS  Cells   Utilization  Setup WNS   Worst path
=====  =========  ======  ===========  ==========  ==============================================
L1     12         28,174  58.0%        +41.0 ps    u_mask_fir coefficient operand to product_q
L2     16         30,539  59.2%        +8.2 ps     u_mask_fir product_q to acc_re_q (accumulate)
L3     12         25,346  59.3%        +29.1 ps    u_mask_fir operand to product_q
=====  =========  ======  ===========  ==========  ==============================================

At 16 taps the accumulate stage (13 operands in carry-save form, the 30-bit
add and the clear mux) closes by 8 ps before the clock tree, with 23 levels of
logic and 731 ps of cell delay. It must close without the late accumulator
clock, so 16 taps has no margin left for the tree's skew. At 12 taps the same
stage has 41 ps.

L1 also showed that the behavioural clock mux was mapped to a consensus gate
that a constant select does not block, which turned the idle clock's input
delay into clock-gating checks (-51 ps in func, -363 ps in shift). The mux is
now built from an inverter and an AO22 cell.
