T9: the top with the divider as a clock gate
============================================

On T8 the own clock check failed on one item, the ``clk_core`` skew across
the hierarchy::

    clk_core skew across the hierarchy: 298.2 ps over 58148 sinks (limit 100)
    FAIL: clk_core skew 298.2 ps across the hierarchy, over 100

The earliest sink was the divide-by-2 register itself. To bring ``clk_cfg``
within its 420 ps, the flow had moved the register's clock pin to a net of the
``clk_core`` tree at 154 ps, which made it a ``clk_core`` register 300 ps off
the balanced tree. The divider is now a clock gate opened every other cycle
by a toggle register (commit 8a1aa12), and only the gate's clock pin goes to
the early tap (commit 15a93d1). The toggle register is an ordinary scan flop
on the balanced tree, and ``clk_cfg`` is generated on the gate's output with
``clk_core`` edges 1, 2 and 5 (commit 0139b69). T9 is the top laid out from
that RTL and flow with ``make gds-top THREADS=6``, on the lane's routed views
of L7, in 8 minutes.

The tree builder now takes the gate as an element of the tree, 168 ps ahead
of the last register, and the clock script moves its clock pin to the early
tap::

    clock: divider gate on a tap at 76.871 ps behind 8 trim buffers, clk_cfg registers 378.0 to 391.5 ps

The own clock check (``make check-clock-top``) on T9 passes the skew and
insertion items and fails the new check of the register block against its
neighbours (review item M5)::

    clk_core skew across the hierarchy: 41.2 ps over 58148 registers (limit 100)
    clk_cfg neighbours: 3157 register pairs, 441 clk_core registers at 428.2 to 454.6 ps,
      clk_cfg registers at 381.6 to 399.2 ps
    clk_cfg neighbours: core minus cfg arrival +43.9 to +70.3 ps (limit 60)
    FAIL: clk_cfg and clk_core neighbours 70.3 ps apart, over 60

49 of the 3157 pairs are over 60 ps. The register block's registers sit at 381
to 386 ps, while the five flops of its reset synchronizer are at 399 ps. They
are placed beside the ``rst_cfg_n`` pin, 90 um west of the block, and their
clock leaf runs 16 ps behind. The trim loop stops when the latest ``clk_cfg``
register reaches its goal, so these five held the block itself 15 ps early of
where it could be. Run T10 moves them into the block and raises the goal.

=========================================  ==============  ==============  ==========
Figure (SS unless named)                   T8              T9              Limit
=========================================  ==============  ==============  ==========
Setup, func (flow)                         +16.2           +12.7           0
Hold, func SS / FF (flow)                  +21.0 / +6.2    +22.2 / +7.0    0
Hold, shift SS / FF (flow)                 +13.0 / +6.2    +8.1 / +7.0     0
clk_core skew across the hierarchy         298.2 ps        41.2 ps         100
clk_core skew in a lane, worst             15.9 ps         15.9 ps         80
clk_core registers, insertion              154 to 452 ps   423 to 465 ps   595
clk_cfg registers                          381 to 390 ps   382 to 399 ps   420
clk_cfg against its neighbours             not checked     +44 to +70 ps   about 60
Divider gate enable, setup / hold slack                    +550 / +242 ps
SRAM pins, early of the register mean      108 to 110 ps   79 to 82 ps     150
Hold buffers from hold repair              4.88%           5.13%
All HB cells, share of cell area           9.67%           8.92%           10%
SLVT share of cells                        15.0%           9.0%            35%
Cells                                      73,114          70,952
Utilization, by the specification's rule   53.7%           53.7%           53% +- 2
Router markers, antenna violations         0, 0            0, 0
=========================================  ==============  ==============  ==========

Setup and hold are the flow's figures. Skew, insertion, the neighbours, the
gate's enable and the SRAM offsets are the own clock check's, on the routed
netlists and extracted parasitics of both levels at SS. The scan shift check
passed all 20 chains, the toggle register now on one of the top's own, and the
hold-buffer, Vt mix and floorplan checks passed.

The SRAM tap found no net between 127 ps and 174 ps near the array, so the
SRAM pins came out 80 ps early against the flow's goal of 100 ps. That is
within the schedule's 150 ps and was left alone. Sign-off was not run on T9.
