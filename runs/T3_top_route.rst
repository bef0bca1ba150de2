T3: the top through clock tree and routing
==========================================

The top was taken from placement to a routed GDS with the routed lane's
views, its own four scan chains, and the SRAM clock pins on an early branch of
the trunk. The netlist is that of the RTL at commit f15b218, synthesized to
40,736 cells. The RTL of the link readers has changed since, so this layout
is not the one to sign off. Figures are the flow's own, at SS and FF.

======================================  ==============  ==========
Figure                                  Result          Limit
======================================  ==============  ==========
Setup WNS, func SS                      +12.5 ps        0
Hold WNS, func SS / FF                  +20.0 / +4.4    0
Hold WNS, shift SS / FF                 -34.9 / -27.5   0
Top registers, clk_core insertion       454 to 489 ps   595
Lane clock pins                         235 to 261 ps
Lane registers, estimated               449 to 491 ps   595
clk_cfg registers                       486 to 496 ps   420
SRAM clock pins, early of the mean      86 to 91 ps     150
Hold buffers, share of cell area        5.55%           10%
SLVT share of cells                     11.4%           35%
Utilization                             53.7%           53% +- 2
Router markers, antenna faults          0, 0
======================================  ==============  ==========

The first routed layout had six M4 spacing markers between SRAM pairs that
stood back to back, so the pairs now have a 4 um gap. A sign-off run on that
first layout also showed the DRC classes M4.S.2 around the array and
GCUT.AUX.1 in the logic west of it, and was stopped before it ended.

``clk_cfg`` misses its insertion limit by about 70 ps. The divider sits 124 ps
down the tree and its own path (clock to output, a tree buffer on its output,
the toggle inverter, the clock buffer and the mux) costs about 190 ps. The
branch from the north edge to the register block in the north-west adds about
175 ps. Moving the register block beside the ``clk_core`` pin, with a root
buffer for ``clk_cfg`` beside it, is the next change. The shift-mode hold miss
is on ``u_clk_div.divide_q`` to ``clk_cfg_out``, and the two slew misses are
on the ``scan_clk`` port net.
