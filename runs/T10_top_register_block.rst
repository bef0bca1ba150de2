T10: the register block's reset synchronizer joins the block
=============================================================

T9 left the ``clk_cfg`` registers 44 to 70 ps early of the ``clk_core``
registers they exchange data with, against about 60 ps (review item M5). The
widest pairs were the lane map's registers fed from ``u_regs.lane_link_q`` (38
pairs), the read data from link reader 2 (8) and one read word into link
reader 0's prefetch buffer (70.3 ps). The cause was the five flops of
``u_cfg_reset_sync``, placed beside the ``rst_cfg_n`` pin 90 um west of the
block. Their clock leaf ran 16 ps behind the block's and set the latest
``clk_cfg`` arrival, at which the trim loop stops.

The clock script now moves that synchronizer to the middle of the register
block before the tree is built, and the ``clk_cfg`` goal goes from 400 to
410 ps (commit 0706ec3). Routing had moved ``clk_cfg`` by 4 to 5 ps in T9,
which leaves about 5 ps to the limit. The longer wire from the pin to the
synchronizer's first stage sits inside its one-period bound. T10 is the top
laid out from T9's placement with that script, with ``make gds-top
THREADS=6``, in 9 minutes::

    clock: 18 clock mux, divider and register block reset cells moved
    clock: divider gate on a tap at 79.149 ps behind 10 trim buffers, clk_cfg registers 399.5 to 401.6 ps

The own clock check passes every item on T10::

    clk_core skew across the hierarchy: 52.1 ps over 58148 registers (limit 100)
    clk_cfg neighbours: 3174 register pairs, 441 clk_core registers at 396.0 to 412.0 ps,
      clk_cfg registers at 401.0 to 404.3 ps
    clk_cfg neighbours: core minus cfg arrival -6.8 to +10.7 ps (limit 60)
    divider gate u_clk_div.u_clock_gate.u_icg: enable setup slack 609.2 ps (clock-gating check)
    clock tree dfe_top: PASS (0 faults)

The tree came out different from T9's in other ways too. After routing the
top's registers are 25 ps earlier than the tree builder's estimate, and the
SRAM tap landed on a net at 134 ps, so the SRAM pins are 116 to 120 ps early
of the register mean instead of 79 to 82 ps. The skew across the hierarchy
grew from 41.2 to 52.1 ps, because the lanes' registers now arrive up to
25 ps after the top's. ``clk_cfg_out`` reaches its pin at 486 ps, 77 ps after
the register block's mean, since its trim loop can only add delay.

=========================================  ==============  ==============  ==========
Figure (SS unless named)                   T9              T10             Limit
=========================================  ==============  ==============  ==========
Setup, func (flow)                         +12.7           +19.0           0
Hold, func SS / FF (flow)                  +22.2 / +7.0    +27.4 / +9.5    0
Hold, shift SS / FF (flow)                 +8.1 / +7.0     +20.2 / +9.5    0
clk_core skew across the hierarchy         41.2 ps         52.1 ps         100
clk_core skew in a lane, worst             15.9 ps         15.9 ps         80
clk_core registers, insertion              423 to 465 ps   393 to 445 ps   595
clk_cfg registers                          382 to 399 ps   401 to 404 ps   420
clk_cfg against its neighbours             +44 to +70 ps   -7 to +11 ps    about 60
Divider gate enable, setup / hold slack    +550 / +242     +609 / +178 ps
SRAM pins, early of the register mean      79 to 82 ps     116 to 120 ps   150
Accumulator groups, offset                 -11 to +15 ps   -11 to +18 ps   150
adc_clk registers, insertion               175 to 194 ps   175 to 194 ps   595
Hold buffers from hold repair              5.13%           4.47%
All HB cells, share of cell area           8.92%           8.48%           10%
SLVT share of cells                        9.0%            8.6%            35%
Cells                                      70,952          70,349
Utilization, by the specification's rule   53.7%           53.6%           53% +- 2
Router markers, antenna violations         0, 0            0, 0
=========================================  ==============  ==============  ==========

Setup and hold are the flow's figures, the clock figures the own clock
check's. No accumulator offset was built, since the lane closes its
accumulate stage on the base tree (run L7). The scan shift check passed all 20
chains, and the hold-buffer, Vt mix and floorplan checks passed. Flat timing
across both levels (``make check-flat-top``) passed with func setup +30.0 ps
at SS, func hold +11.6 ps at FF and shift hold +9.6 ps at FF. The clock check's
planted fault (``make check-clock-top-fault``), the toggle register clocked
from the gate's tap in a copy of T10's netlist, failed on the skew across the
hierarchy alone (165.8 ps), as it must.
``doc/skew_schedule.rst`` is generated from T10's check.
