H1 to H3: HB cells at the top left to hold repair
=================================================

On T8 the hold-buffer check counted 9.67% of the top's cell area in HB cells
against the specification's 10%, but only 4.88 points of it were named by hold
repair. We counted the HB cells of every stage's DEF by instance name and
master, and took for each cell of the routed design the stage where it first
became an HB cell. Run H1 is the flow of e6a2a3c at 4 threads, and its DEF
files equal T8's byte for byte at every stage, so the counts below hold for both.

===================================================================  ========  =====  ======
Step that made the cell an HB cell (T8, H1)                          HB cells  um2    points
===================================================================  ========  =====  ======
Synthesis, buffers on constant outputs                               8         0.5    0.00
Global placement, timing-driven repair (``rebuffer*``)               4,118     240.2  2.46
Placement repair, buffers sized down (``rebuffer*``, ``input*``)     1,588     92.6   0.95
Clock stage, existing buffers resized                                427       24.9   0.26
Clock stage, hold repair (``hold*``)                                 5,210     340.0  3.48
Clock stage, delay chain on the scan clock                           5         0.5    0.01
Route stage, slew repair after hold repair (``load_slew*``)          1,582     92.3   0.95
Route stage, hold repair (``hold*``)                                 2,322     136.7  1.40
Route stage, existing buffers resized                                282       16.5   0.17
Placement and clock stages, slew repair                              2         0.1    0.00
Total                                                                15,544    944.2  9.67
===================================================================  ========  =====  ======

Timing-driven global placement keeps the buffers of its repair, and it took
HB1xp67 as the smallest buffer (5,312 HB cells in ``2_global_place``). The
repairs of the later stages sized more buffers down to HB cells and added
HB cells for slew. A resized buffer may come from setup repair or from hold
repair, which also slows existing buffers, so those two rows are not split.
In H2, where only hold repair may use HB cells, 10 cells were resized so, which
puts nearly all of the 709 on setup repair. The clock trims use BUFx2 and place
no HB cell, so ``clock.tcl`` is unchanged.

Fix
---

``delay_cells`` (``HB*``) is barred in global placement, placement, the
setup and slew repairs of the clock, route and ECO stages, and synthesis of
the top. ``repair_hold`` frees only the four LVT HB cells for hold repair and
bars them again before its slew repair. The ECO stage frees them whenever hold
misses. The flow's cell report now prints all HB cells beside the hold buffers.
The hold-buffer check still counts every HB cell.

H2 is the whole fix at commit 84e8cce. H3 is the same layout fix on T8's
netlist, with the synthesis bar taken out, to show the two parts apart. Both
ran with ``make gds-top THREADS=4`` in about 10 minutes. From H2's final
stage, the hold-buffer check and sign-off::

    final: hold buffers 7479, 463.2 um2, 4.81% of cell area (limit 10%)
    final: HB cells 7485, 463.8 um2, 4.82% of cell area
    final: SLVT cells 5541, 7.9% (limit 35%)
    HB cells 7485, 463.8 um2, 4.82% (limit 10%)
    hold buffers dfe_top: PASS (4.82%)
    figures: period_ns=0.94118 setup_slack_ns=0.017117 hold_slack_ns=0.004397

=========================================  ==============  ==============  ==============  ==========
Figure (flow, SS unless named)             T8, H1          H2              H3              Limit
=========================================  ==============  ==============  ==============  ==========
Synthesized cells                          41,976          42,505          41,976
Setup, func                                +16.2           +12.2           +12.3           0
Hold, func SS / FF                         +21.0 / +6.2    +5.3 / +3.8     +23.0 / +1.0    0
Hold, shift SS / FF                        +13.0 / +6.2    +9.5 / +5.4     +21.2 / +1.0    0
Sign-off slack, setup / hold               +23.4 / +5.4    +17.1 / +4.4    not run         0
Flat timing, setup / hold func FF          +25.4 / +10.0   +20.4 / +11.6   not run         0
Flat timing, hold shift FF                 +6.8            +6.3            not run         0
Lane clock pins                            227 to 230 ps   247 to 251 ps   226 to 234 ps
clk_cfg registers                          389 to 395 ps   389 to 397 ps   408 to 412 ps   420
SRAM pins, early of the register mean      102 to 104 ps   97 to 100 ps    78 to 81 ps     150
All HB cells, share of cell area           9.67%           4.82%           5.47%           10%
Named by hold repair, HB cells only        4.88%           4.81%           5.46%
Named by hold repair, every cell           4.90%           4.95%           5.58%
SLVT share of cells                        15.0%           7.9%            9.3%            35%
Cells, cell area (um2)                     73,114, 9,769   70,155, 9,631   70,404, 9,612
Utilization, by the specification's rule   53.1%           53.0%           53.0%           53% +- 2
Router markers, antenna violations         0, 0            0, 0            0, 0
=========================================  ==============  ==============  ==============  ==========

Sign-off's figures come from W5 for T8 and from ``signoff run --only
slack,electrical`` for H2 (45 of 45 slack items and 13 of 13 electrical items
passed, 40 minutes at 4 threads). The hold repair's own share is about the same
as before, and the 4.79 points of HB cells from the other steps are gone, but for
the delay chain on the scan clock. With
plain buffers in their place the cell area fell by 138 um2, and the SLVT cells
fell from 10,991 to 5,541.

The project's own checks on H2 (``make check-hold-top check-vt-top check-top
check-scan-top check-clock-top`` at 4 threads, and the flat timing script with
one session of 4 threads instead of the make target's two) pass but the clock
check. It fails as on T8 and for the same reason, the divider's two flops on
their early tap at 157 ps, which gives 316.3 ps of skew across the hierarchy
(T8 298.2 ps). By that check the SRAM clock pins are 119 to 123 ps early of the
register mean (T8 108 to 110 ps) and ``clk_cfg`` is at 382 to 391 ps.

What is open
------------

Timing is met at every corner in both modes, but with less margin than T8.
Sign-off setup is 6.3 ps lower and hold 1.0 ps lower. The worst setup path of
H2 is ``u_link_reader1.lap_blocks_q[14]`` to ``position_q[31]``, against T8's
``u_link_start.step_q`` to ``target_q``, and the netlist change in synthesis
moved every stage that follows. H3 keeps T8's netlist and still ends 3.9 ps
short of T8's setup, with its FF hold at +1.0 ps. The smaller margin comes
with the changed layout rather than with the new netlist, and it was not
recovered here.

Hold repair's buffers that later repairs resized to other cells went from 24
to 166 (0.14% of the cell area in H2), since these repairs may no longer
choose an HB cell. They are BUF cells and the check does not count them, so the
table gives the share by name as well.

The lane flow has the same repair steps and was not changed. Its synthesized
netlist holds two HB cells on constant outputs.
