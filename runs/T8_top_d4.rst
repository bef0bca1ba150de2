T8: the top with the D4 fix
===========================

Bench run ``start_reset`` failed on review item D4: a converter reset early in
a block of link 2's reference lane, while the links restart from a start time
a little in the past, closed the block with the tag of the block two before.
The slot finder then saw an early-closed block ahead of its best one, reported
the anchor lost, and link 2 skipped 512 samples (slots found after 6,656
cycles against 4,000).

The RTL change after freeze (commit 1947589) has two parts:

* The ring writer counts the summed windows that no close has taken. A block
  closed before its window is summed gets twice the last tag less the one
  before (the last tag plus the measured span) when its lane has closed two
  blocks since its restart, and else the stamp of its first beat plus the lane
  delay. With only that part, a restart at beat 16 of the block still failed:
  link 2's target then lies before the early-closed block, in data the lane
  wrote before its restart, and the finder reported the anchor lost.
* The finder reports such a loss as a hole, and a reader whose anchor search
  ends in a hole keeps its target as the link's time instead of skipping 512
  samples, which the interface allows only for an overwritten time.

``start_reset`` now restarts at beat 64 and at beat 16 of lane 6's block.
Both fail on the RTL of a76c8a4 and pass now (slots found after 1,904
cycles). A sweep of the restart beat from 0 to 504 in steps of 8 passed at
every point, and the other nine runs pass. Sign-off's ``bench`` and
``coverage`` pass on it (22 of 22 and 3 of 3, run W5).

Synthesis gives 41,976 cells (41,248 before): 153 more registers, the first
beat's 17-bit stamp and a 2-bit count in each lane. The floorplan sizes the
top from the netlist, so the outline grew from 472.284 by 337.230 um to
472.716 by 337.770 um (``doc/plan.rst``, Floorplan). T8 is the top laid out
with the flow of T6 from that RTL, in a clean checkout of commit 7e38d62 with
``make gds-top THREADS=8`` after the lane (run L7), in 9 minutes.

=========================================  ==============  ==============  ==========
Figure (flow, SS unless named)             T6              T8              Limit
=========================================  ==============  ==============  ==========
Setup, func                                +32.9           +16.2           0
Hold, func SS / FF                         +25.4 / +9.8    +21.0 / +6.2    0
Hold, shift SS / FF                        +25.4 / +9.8    +13.0 / +6.2    0
clk_core registers                         411 to 456 ps   425 to 460 ps   595
Lane clock pins                            202 to 237 ps   227 to 230 ps
clk_cfg registers                          399 to 407 ps   389 to 395 ps   420
clk_cfg_out at its pin                     447 ps          465 ps
SRAM pins, early of the register mean      78 to 84 ps     102 to 104 ps   150
Hold buffers from hold repair              5.38%           4.88%
All HB cells, share of cell area           9.13%           9.67%           10%
SLVT share of cells                        11.9%           15.0%           35%
Cells, cell area                           70,012          73,114          
Utilization, by the specification's rule   53.0%           53.1%           53% +- 2
Router markers, antenna violations         0, 0            0, 0
=========================================  ==============  ==============  ==========

The worst setup path of T8 runs inside the start control
(``u_link_start.step_q`` to ``target_q``), which the fix did not touch.

The project's own checks on T8 (``make -k checks`` in the same checkout): scan shift 20 of 20 chains, four-state reset,
hold buffers (9.67% of cell area in HB cells), Vt mix (15.0% SLVT) and the
floorplan check (53.1%) pass. The clock check fails as on T6 and for the same
reason: the divider's two flops sit on their early tap at 154 ps, which gives
298.2 ps of skew across the hierarchy. The SRAM clock pins are 108 to 110 ps
early of the register mean by that check's count, and clk_cfg is at 381 to 390
ps.
