T5 and T6: the top with clk_cfg_out held in test mode
======================================================

T4's only slack miss was shift-mode hold at ``clk_cfg_out``. In shift the
divider runs on ``scan_clk``, and its forwarded output was timed as data 57.6
ps short of hold against the scan registers. The forwarded clock has no use
in scan, so an AND gate behind the divider's clock buffer now holds it low
while ``test_mode`` is 1 (commit 329249e), and the path is gone under case
analysis. T5 is the top laid out from that RTL with the flow of T4.

Sign-off's slack and electrical checks on T5 (``make slack-top``) passed every
slack item, so the pending row for the shift hold was removed. The electrical
check failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_awvalid
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row dfe_top:slack: remove the row
    figures: period_ns=0.94118 setup_slack_ns=0.037465 hold_slack_ns=0.009425

Setup repair after placement takes out buffers it finds needless, and in T5
that included the port buffers of ``axi_awvalid`` and ``axi_arvalid``. The
placement script now notes which ports are buffered before repair and puts a
buffer back on any that lost it (commit a02ffc6). T6 is the top laid out with
that script.

=========================================  ==============  ==============  ==========
Figure (flow, SS unless named)             T5              T6              Limit
=========================================  ==============  ==============  ==========
Setup, func (flow / sign-off)              +31.1 / +37.5   +32.9           0
Hold, func SS / FF (flow)                  +26.0 / +9.8    +25.4 / +9.8    0
Hold, shift SS / FF (flow)                 +26.0 / +9.8    +25.4 / +9.8    0
Hold, sign-off, all modes and corners      +9.4 ps
clk_core registers                         445 to 489 ps   411 to 456 ps   595
Lane clock pins                            236 to 255 ps   202 to 237 ps
clk_cfg registers                          393 to 405 ps   399 to 407 ps   420
clk_cfg_out at its pin                     484 ps          447 ps
SRAM pins, early of the register mean      111 to 119 ps   78 to 84 ps     150
Hold buffers from hold repair              6.37%           5.38%
All HB cells, share of cell area                           9.13%           10%
SLVT share of cells                        10.5%           11.9%           35%
Utilization                                53.7%           53.7%           53% +- 2
Ports without a buffer (sign-off)          1               not yet run
=========================================  ==============  ==============  ==========

The T6 figures are the flow's own. ``clk_cfg_out`` now reaches its pin 40 to
80 ps after the register block's mean, since the gate and the wire to the
port add more than the trim loop can take back (it only adds delay). The AXI
budgets are counted from the pin, so this costs AXI input setup margin and
gives output hold margin, and both have room at 1.88 ns.
