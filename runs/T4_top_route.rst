T4: the top rebuilt from the current RTL
========================================

T3 missed the ``clk_cfg`` insertion limit by about 70 ps, mostly on the long
branch from the ``clk_core`` pin at the middle of the north edge to the
register block in the north-west. For T4 the register block's registers are
held in a 17 by 12 um box just west of the ``clk_core`` pin during global
placement, the divider and its gates are moved beside the pin, and the
buffers the tree builder put on the divider's output are taken out after the
tree. The ``scan_clk`` port got a strong buffer for its two slew misses. The
netlist was synthesized from the RTL of commit 1ca3f33.

=========================================  ==============  ==============  ==========
Figure                                     T3              T4              Limit
=========================================  ==============  ==============  ==========
Setup, func SS (flow / sign-off)           +12.5 ps        +14.3 / +24.6   0
Hold, func SS / FF (flow)                  +20.0 / +4.4    +25.7 / +9.7    0
Hold, shift SS (flow / sign-off)           -34.9 ps        -106.2 / -57.6  0
clk_core registers                         454 to 489 ps   416 to 459 ps   595
Lane clock pins                            235 to 261 ps   216 to 227 ps
clk_cfg registers                          486 to 496 ps   369 to 394 ps   420
clk_cfg_out at its pin                     455 ps          371 ps
SRAM pins, early of the register mean      86 to 91 ps     105 to 109 ps   150
Hold buffers, share of cell area           5.55%           5.27%           10%
SLVT share of cells                        11.4%           13.7%           35%
Utilization                                53.7%           53.6%           53% +- 2
Router markers, slew and load faults       0, 2            0, 0
=========================================  ==============  ==============  ==========

Sign-off's slack and electrical checks on T4 (``make slack-top``): electrical
passes 13 of 13, slack 42 of 45. The three misses are one endpoint at three
corners, ``u_clk_div.divide_q`` to ``clk_cfg_out`` in shift mode (-57.6 ps at
SS). In shift the divider runs on ``scan_clk``, and its forwarded output is
timed as data against the core registers' mean, which now lies 62 ps after
``clk_cfg_out`` because ``clk_cfg`` was pulled forward to meet its limit and
``clk_cfg_out`` stays balanced to the register block for the AXI budgets.
Delaying ``clk_cfg_out`` would break those budgets in func, so this miss stays
open until the shift constraints can treat the forwarded clock as a clock.

A DRC run with the sign-off command was stopped after 58 of its 326 windows.
In those, the markers left were GCUT.AUX.1 in the window margins and M4.S.2
between the SRAM's own pin and supply shapes, both of which sign-off leaves
out of its count. The other windows were not checked.
