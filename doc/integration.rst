Integration
===========

hanksite-dfe sits between the eight receive converters and the three baseband
receivers of the chip. It is delivered as a routed top level with eight placed
copies of one hardened lane partition. Port functions are given in
*Interface* and the floorplan in *Plan*.


Clocks
------

=============  ===================  =============================================================
Clock          Frequency            Requirement
=============  ===================  =============================================================
clk_core       1,062.5 MHz          from the chip PLL, balanced with the baseband's registers at
                                    the link ports
adc_clk0 to 7  320 MHz              forwarded by each converter, all eight from the one sampling
                                    PLL, any phase
clk_cfg_out    531.25 MHz           produced by the block, clocks the AXI master
scan_clk       100 MHz              shift mode only
=============  ===================  =============================================================

The eight converter clocks must share exactly one frequency, which means they
must all come from the one sampling PLL. The links are aligned once at the
start and then kept aligned by re-checking every block. If two converters ran
at different frequencies, their lanes would drift apart by one sample in a few
hundred beats (0.6% apart gives a sample in 169 beats), and links using them
would lose their common air time. Their phases may differ freely.

``clk_cfg`` is ``clk_core`` divided by 2 inside the block by a clock gate
that passes every second pulse, so it is high for 0.47 ns in every 1.88 ns.
``clk_cfg_out`` is the same gate's output forwarded to a port, balanced
against the register block. The AXI master must be clocked by
``clk_cfg_out``, or by a clock with its phase, and the AXI input and output
delays of 0.94 ns are counted from ``clk_cfg_out`` at the block's pin.
``clk_cfg_out`` runs whenever ``clk_core`` runs, including during
``rst_cfg_n``, and is held low while ``test_mode`` is 1. The first core
cycle of that reset and the first after it can each stretch one low phase by
one core cycle (from 1.41 to 2.35 ns), and never shorten a phase.


Port timing
-----------

==========================  =====================================================================
Interface                   Budget at the block's pins
==========================  =====================================================================
converter data and valid    settle by 1,250 ps after the launching ``adc_clkN`` edge and hold
                            until 150 ps after the next edge
link outputs                0.425 ns output delay against ``clk_core``
link ready and boundary     0.375 ns input delay against ``clk_core``
AXI4-Lite                   0.94 ns input and output delay against ``clk_cfg_out``
``tsf_tick``                asynchronous, see below
==========================  =====================================================================

The link port delivers the next beat at most 5 core cycles after
``linkN_ready`` rises, given that the beat's samples are in the ring and no
write contends for the bank. The baseband's skid buffer is sized on that
figure. A beat whose last sample is still being written follows about 8 core
cycles after that write.

``tsf_tick`` is synchronized inside the block and may arrive at any phase. Each
pulse must be high for at least 3 ns and low for at least 3 ns. The block
counts microseconds from the tick's rising edge, and it tolerates a missed,
early or late tick as *Interface* describes.


Resets
------

The three kinds of reset are independent, asserted asynchronously and
released synchronously inside the block. Each should be held low for at least
10 ns with its clock running, which covers three cycles of the slowest clock,
``adc_clkN``. ``clk_core`` must run before ``rst_cfg_n`` is released, because
``clk_cfg`` is derived from it.

At power-up we suggest this order:

#. Hold every reset low and start ``clk_core`` and the converter clocks.
#. Release ``rst_cfg_n``, ``rst_core_n`` and the ``adcN_rst_n`` in any order.
#. Program ``LANE_CFG`` and ``LINK_CFG``, write ``START_TIME`` and set
   ``CONTROL`` bit 0.

A start goes ahead as soon as one enabled link has a lane that has closed two
blocks since its restart, and it does not wait for the others. A converter
still in reset or silent at the start leaves its slot masked until its lane is
found at its later tags, and a link with no such lane yet joins the running
links by itself. Every slot is found at the start itself only if its lane is
ready when the start's links are fixed, a few cycles after ``CONTROL`` is
written. Its converter must by then have delivered beats for two blocks
(0.8 us at 320 MS/s, 12.8 us at 20 MS/s), plus the lane's pipeline delay for
its code (``LANE_DELAY_X128``, about 0.4 us at 20 MS/s) and the FIFO crossing.
A link whose lanes are not ready then joins after the start.
Any reset can later be applied alone, in mid-traffic, with the effects given
in *Interface*. A converter may also stop its clock or drop ``adcN_valid``
without a reset, and its lane is then flushed after 64 core cycles and
restarts when beats return.


Power
-----

The block is fed through an M8 and M9 mesh from VDD and VSS bumps on a
staggered pitch of about 40 um. The 40 by 40 um keep-out at the south-west
corner is left free of cells and signal routing for the sampling PLL's
reference buffer, and only the M8 and M9 mesh crosses it. Static IR drop is
held within 3% per rail from the bumps, shared as 2% at the top and 1% inside
each lane. Each SRAM macro is counted at 2.0 mW.


Scan
----

=============  ====  =============================================================================
Port           Dir   Use
=============  ====  =============================================================================
test_mode      in    1 in shift mode, static. Selects ``scan_clk`` at every clock root, holds
                     every reset synchronizer output inactive and ``clk_cfg_out`` low. 0 in
                     functional mode.
scan_en        in    1 while shifting
scan_clk       in    100 MHz shift clock
scan_in        in    20 chain inputs
scan_out       out   20 chain outputs
=============  ====  =============================================================================

Chains 2N and 2N+1 run through lane N and chains 16 to 19 through the top's
own logic. Lockup latches are placed wherever a chain crosses from one clock
tree to another. Synchronizer stages, the reset synchronizers and the clock
divider are not scanned. Only shift is timed. Capture is a ``scan_clk`` pulse
with ``scan_en`` low at the shift rate, and no at-speed capture is provided.
``test_mode`` and ``scan_en`` must be held at 0 in functional mode.


Hand-off
--------

=================  =========================================================================
View               Contents
=================  =========================================================================
GDS                the routed top with the lane merged in, and the lane alone
LEF                the lane abstract and the top's abstract
Liberty            timing views of the lane at the slow and fast corners
netlist            routed Verilog of both levels, with the scan chains stitched
SPEF               extracted parasitics of both levels
SDC                constraints of both levels in the ``func`` and ``shift`` modes
skew schedule      the routed offset of every scheduled endpoint, SRAM clock pins and
                   accumulator registers, with its group and reason
=================  =========================================================================

Every view is built by make from a clean checkout. Figures that rest on the
SRAM macros' typical-only model are estimates, and the README states whether
the release is signed off.
