Integration
===========

hanksite-dfe is the receive front end between the chip's eight converters and
its three baseband receivers. It is delivered as one routed top level
(``dfe_top``, 472.716 by 337.770 um, wide side south) that holds eight placed
copies of one hardened lane partition (``dfe_lane``, 43.632 by 181.440 um), 16
SRAM macros and the top's logic. Converters enter on the south edge, the
links, AXI, resets and ``clk_core`` leave or enter on the north edge, and the
scan ports sit on the west edge. Signals are routed on M1 to M7, and M8 and M9
carry only power.

These notes give what the chip needs from the block and what it can expect at
the block's pins. Port functions and registers are specified in *Interface*
and the floorplan and clocking in *Plan*. Whether the current release is
signed off is stated in the README. Figures below are named with the run that
measured them, as in the run table. Release 1.0 is commit 51dec8f (tag v1.0).
Its release run W8 passed at both levels, and every figure that it prints
equals that of the whole run W7, whose layouts were those of T12 and L8.


Clocks
------

=============  ============  ============  ========================================================
Clock          Period        Uncertainty   Source and use
                             (setup)
=============  ============  ============  ========================================================
clk_core       0.941176 ns   28.2 ps       chip PLL, 1,062.5 MHz. Clocks everything but capture
                                           and AXI.
adc_clk0 to 7  3.125 ns      93.8 ps       forwarded by each converter, 320 MHz. Clocks capture and
                                           the FIFO write side of lane N.
clk_cfg        1.882353 ns   56.5 ps       internal, ``clk_core`` with every other pulse removed.
                                           Clocks the register block.
clk_cfg_out    1.882353 ns   56.5 ps       ``clk_cfg`` forwarded to its port. Clocks the AXI master.
scan_clk       10 ns         300 ps        shift mode only, 100 MHz
=============  ============  ============  ========================================================

Hold uncertainty is 8 ps on every clock, and OCV is 5% on every path (10% on
the SRAM macros' arcs and on their setup and hold checks, see `Figures and
estimates`_).

Converter clocks
~~~~~~~~~~~~~~~~

All eight converter clocks must come from the one sampling PLL. Their phases
may differ freely, but their frequencies must be equal, because the
link alignment relies on it. A link's slots are aligned once at the start and
then re-checked at every block, and positions inside a block use the period
measured between block tags. If two converters ran at different frequencies,
their lanes would drift apart (0.6% apart gives one sample in 169 beats), and
the links using them would lose their common air time. Each ``adc_clkN`` is
otherwise asynchronous to ``clk_core`` and crosses into it only through the
lane's dual-clock FIFO and synchronizers.

clk_cfg and clk_cfg_out
~~~~~~~~~~~~~~~~~~~~~~~

``clk_cfg`` is made inside the block by a clock gate on ``clk_core`` that a
toggle register opens every other cycle. It rises with every second rising
edge of ``clk_core``, stays high for one high phase of ``clk_core`` (0.47 ns)
and is then low for 1.41 ns. Its period is 1.882 ns and its duty cycle 25%.
``clk_cfg_out`` is the same gate's output forwarded to the port. It has the
same waveform, and it is balanced by hand against the register block. Only
the rising edges of ``clk_cfg`` are used.

The constraints define ``clk_cfg`` at the gate's output as a clock generated
from the ``clk_core`` port with its edges 1, 2 and 5, and ``clk_cfg_out`` as a
copy of it at the port. A chip-level timing run should define them the same
way, because a division by 2 would give a high phase of 0.94 ns, which the
gate never produces.

The AXI master must be clocked by ``clk_cfg_out``, or by a clock with its
phase, on its rising edges. The AXI budgets in `Ports and budgets`_ are counted
from ``clk_cfg_out`` at the block's pin. Any delay of the clock between that
pin and the master's registers makes the master launch later and comes out
of the 0.94 ns that the block's AXI inputs allow.

``clk_cfg_out`` runs whenever ``clk_core`` runs, including through
``rst_cfg_n``. The toggle register is cleared in the first core cycle of that
reset and in the first core cycle after it. Each clear can stretch one low
phase by one core cycle (from 1.41 to 2.35 ns), and it never shortens a phase
or cuts a pulse. ``clk_cfg_out`` is held low while ``test_mode`` is 1,
because the register block then runs on ``scan_clk`` through its clock mux,
and a toggling output would leave the block as data with no hold margin
against the scan registers.

Until run T8 the divider was a divide-by-2 register clocked from an early
tap of the ``clk_core`` tree. Its two flops sat 154 ps early and gave 298.2 ps
of ``clk_core`` skew across the hierarchy against the specification's 100 ps,
which is why the gate replaced it. The figures below come from run T12, the
first routed top with the gate and the scan chains behind their lockup
latches.


Ports and budgets
-----------------

Every budget is given at the block's pins. An input delay is the time after
the reference edge by which the chip's signal settles (max) and the earliest
time at which it may change (min). An output delay is the time that the chip
needs between the block's pin and its capture edge (max) and the hold
that it needs (min, 0 on every port). Every input is characterized as
driven by a ``BUFx4_ASAP7_75t_L`` and every output as loaded with 10 fF, in
both modes.

The reference edge differs by interface. Converter data is counted from the
``adc_clkN`` edge at its pin and AXI from the ``clk_cfg_out`` edge at its pin.
Link and scan ports are counted from the mean arrival of their clock at the
block's port registers, which the hand-off SDC gives as the arrival at one
named register (see `Hand-off`_). The chip's registers at the other end should
see the same insertion delay as the block's port registers.

South edge
~~~~~~~~~~

Each converter's ports sit directly below its lane, with ``adc_clkN`` at the
lane's centre (x = 21.80 um in the lane).

========================  ===  ==========  ========================================  ==================
Ports                     Dir  Clock       func                                      shift
========================  ===  ==========  ========================================  ==================
adc_clkN                  in               clock, 3.125 ns                           plain input, 4 ns
adcN_valid,               in   adc_clkN    settles by 1,250 ps after the launching   4 ns in
adcN_data[95:0]                            edge, holds until 150 ps after the next
adcN_rst_n                in   async       941 ps from the pin to the synchronizer,  4 ns in
                                           no hold check
========================  ===  ==========  ========================================  ==================

The converter data gives a valid window of 2,025 ps in each 3,125 ps period,
and the lane captures it on the falling edge of ``adc_clkN``. The budget holds
at the block's pins, so any skew that the chip's routing adds between a
converter's clock and its data must be taken from the converter's
margins.

North edge
~~~~~~~~~~

Link ports run along the north edge above the SRAM array, link 0 to the west.
AXI, ``clk_cfg_out``, the resets and ``tsf_tick`` sit on the north edge west
of the links, and ``clk_core`` at its middle.

========================================  ===  ===========  ===================================  =================
Ports                                     Dir  Clock        func                                 shift
========================================  ===  ===========  ===================================  =================
clk_core                                  in                clock, 0.941176 ns                   plain input, 4 ns
linkN_data[127:0], linkN_valid,           out  clk_core     output delay 425 ps, min 0           4 ns out
linkN_lane_mask[3:0], linkN_time[39:0]
linkN_ready, linkN_boundary               in   clk_core     input delay 375 ps, min 0            4 ns in
axi_awaddr, axi_awvalid, axi_wdata,       in   clk_cfg_out  input delay 940 ps, min 0            4 ns in
axi_wstrb, axi_wvalid, axi_bready,
axi_araddr, axi_arvalid, axi_rready
axi_awready, axi_wready, axi_bresp,       out  clk_cfg_out  output delay 940 ps, min 0           4 ns out
axi_bvalid, axi_arready, axi_rdata,
axi_rresp, axi_rvalid
clk_cfg_out                               out               forwarded clock, 1.882 ns            held low
rst_core_n, rst_cfg_n, tsf_tick           in   async        941 ps from the pin to the           4 ns in
                                                            synchronizer, no hold check
========================================  ===  ===========  ===================================  =================

``tsf_tick`` is synchronized by three flops and may arrive at any phase. Its
pulse widths and what a missed, early or late tick does are given in
*Interface*, section TSF format.

West edge
~~~~~~~~~

Scan ports sit on the west edge above the keep-out.

================  ===  ==========  ==================================  ==================
Ports             Dir  Clock       func                                shift
================  ===  ==========  ==================================  ==================
scan_clk          in               held low                            clock, 10 ns
test_mode         in   static      held at 0                           held at 1
scan_en           in   scan_clk    held at 0                           held at 1
scan_in[19:0]     in   scan_clk    376 ps (40%) against ``clk_core``   4 ns in
scan_out[19:0]    out  scan_clk    376 ps (40%) against ``clk_core``   4 ns out
================  ===  ==========  ==================================  ==================

In shift mode every port is timed against ``scan_clk`` with 40% of its period
(4 ns) each way and a minimum of 0, and the functional clock pins are plain
inputs. In func mode the scan ports carry no test data. They are timed against
``clk_core`` only so that no path is left without a bound.


Resets
------

Each clock domain has a separate active-low reset input. A reset is asserted
asynchronously and released through a synchronizer in its own domain, which
ends in two plain flops. The handshake outputs of that domain fall by the
second edge of its clock after the reset input falls, and rise no earlier than
the fifth edge after it rises. A transfer at an edge before they fall is
complete, and no port accepts a transfer while the logic behind it is in
reset. The clock of the domain must run while its reset is applied and
released, and ``clk_core`` must run before ``rst_cfg_n`` is released, because
``clk_cfg`` is made from it. The bench applies each reset alone in
mid-traffic and makes an access in the first cycle after each release.

=================  ===========================================  ===============================================
Reset              Applied alone                                First cycles after the release
=================  ===========================================  ===============================================
``rst_core_n``     Lanes, ring writer, link readers and time    Internal time and the TSF time restart from 0.
                   base clear, and the capture side of every    ``linkN_ready`` may be high from the first
                   lane clears with them. ``linkN_valid`` is    cycle, and no beat is offered until the links
                   low and ``linkN_ready`` and                  restart. Every enabled link restarts by itself
                   ``linkN_boundary`` are ignored. The          from the current time, and the stored start
                   registers keep their values.                 time is ignored.
``rst_cfg_n``      Registers return to their reset values, so   An AXI request presented in the first cycle
                   every lane and link is disabled and the      waits, with its valid held, until the ready
                   links stop. AXI ready and valid outputs are  output rises (no earlier than the fifth
                   low. ``clk_cfg_out`` keeps running, and the  ``clk_cfg`` edge), and is then handled normally.
                   core logic and time base run on.
``adcN_rst_n``     Lane N's capture and FIFO clear and its      The lane builds its coefficient set and drops
                   core side is flushed. The ring writer        beats, without an overflow, until the first
                   closes lane N's block early, and lane N's    kept beat 218 to 225 core cycles after the
                                                                release at 12 taps. Its slot is normally
                   slot is masked (its ``linkN_lane_mask`` bit  found again at the first or second block the
                   clear, its data zero). Other lanes and       lane closes, each of 128 output samples (0.4 us
                   links carry on.                              at 320 MS/s, 6.4 us at 20 MS/s).
=================  ===========================================  ===============================================

Converter beats that arrive while a lane's capture side is held by either
reset are dropped without an overflow. The full effect of each reset is given
in *Interface*, section Resets.

At power-up we hold every reset low, start ``clk_core`` and the converter
clocks, and then release the converter resets, ``rst_cfg_n`` and
``rst_core_n``, in any order. Software then programs ``LANE_CFG`` and
``LINK_CFG``, writes ``START_TIME`` and sets ``CONTROL`` bit 0.


Starting and aligning the links
-------------------------------

Links start through ``CONTROL`` bit 0 at the time in ``START_TIME``, which
uses the TSF format of ``linkN_time``. Starting a link means choosing its
reference sample, and ``linkN_time`` then carries the air time of that sample
and moves on by the measured sample period with every beat. A link's
``linkN_valid`` stays low until its reference is decided. A start time in the
future is waited for, and a stale one is replaced by the current time.

Only ready lanes take part in a start. A lane is ready once it is enabled,
mapped to its slot and not flushed, and has closed two full blocks since its
last restart (0.8 us at 320 MS/s, 12.8 us at 20 MS/s). No lane holds up a
start. A lane that is not ready leaves its slot masked until it is found at
its later tags, and a link with no ready lane, or one enabled later, joins the
running links by itself without disturbing them. For every slot to be found at
the start itself, each converter should therefore have delivered beats for two
blocks before ``CONTROL`` is written, plus the lane's pipeline delay for its
code (``LANE_DELAY_X128``, about 0.4 us at 20 MS/s) and the FIFO crossing. A pick waits for its block to close, so
a start decides its last link within about one block of the slowest link after
the start time (0.4 us at 320 MS/s, 6.4 us at 20 MS/s).

The reference samples of every pair of links lie within one output sample of
the slower link of the pair, for all three links together, after a common
start. A link that joins running links is placed by the same rule, but its
alignment is not promised, because the drift of a running link's time over a
long run is not derived. The other slots of a link lie within half an output
sample of its reference plus the lanes' estimate errors, because the lanes
sample at different phases. Both promises hold only while every converter
clock has the one frequency.

The rules are given in *Interface*, section Start rules, and the bound for
three links with its start delay in *Interface*, section Alignment budget. The
baseband's side of the link port (valid, ready, latency and the longest ready
hold that loses nothing) is given in *Interface*, section Link port.


Lane partition and its abstract
-------------------------------

The lane is hardened once and placed eight times at the top, as ``u_lane0``
to ``u_lane7``, all in R0. Every copy therefore sees the same pins and the
same clock latency, and one set of views serves all eight. Its RTL stays in
the top's file list and is instantiated without parameter overrides.

The lane's abstract is written from its routed database:

* A LEF of the 43.632 by 181.440 um outline. Its converter pins are on the
  south edge and every other pin on the north edge, all on M5, with
  ``adc_clk`` and ``clk_core`` at the middle of their edges. Its supply pins
  are its M6 straps, and it is obstructed on M1 to M6.
* Liberty timing views at SS (0.63 V, 100 C), TT and FF, from the lane's
  functional constraints with extracted parasitics. Each corner is written in
  a separate session, because a view written with several corners loaded
  takes the slow clock-to-output into its fast arcs too.

The Liberty views model func mode only. The scan inputs' checks are cut in
them, since no scan flop captures its scan input while ``scan_en`` is 0. Shift
timing across the lane boundary is covered by the flat timing check on both
levels' routed netlists and parasitics instead. In shift each lane's registers
take ``scan_clk`` from the lane's ``scan_clk`` pin through its own clock mux,
which no arc of the views shows, so timing by the views counts the lane's
outputs from ``clk_core`` in that mode too. At FF that places a lane's
``out_valid`` about 140 ps later than the flat netlists do. The enables of the
ring writer's clock gates, which ``out_valid`` drives and whose clocks come
late in the top's tree, are the thinnest such paths: each of the 16 has an HB
cell ahead of it from the top's ECO stage.

At the top the lanes stand in one row along the south edge, from x = 48.048
um at a pitch of 51.6 um (an 8 um channel), on a 6 um strip for the converter
input buffers. The top's tree brings ``clk_core`` to the middle of each lane's
north edge, and the lane builds its trees from there and from its
``adc_clk`` pin. The top's signals cross the lanes on M7 only, and its M7
power straps land on the lanes' M6 supply pins.

=========================================  ==================  ============
Clock figure                               Measured            Run
=========================================  ==================  ============
``clk_core`` at the lane pins, top's tree  207.5 to 233.3 ps   T12
``clk_core`` inside the lane               214.5 to 230.6 ps   L4, L8
``clk_core`` at the top's registers        414.6 to 456.7 ps   T12
``clk_core`` skew inside the lane          16.1 ps             L4, L8
``adc_clk`` inside the lane                160.7 to 180.0 ps   L4, L8
SRAM clock pins, scheduled early           105.8 to 107.7 ps   T12
``clk_cfg`` at its registers               406.9 to 410.4 ps   T12
``clk_cfg_out`` at its pin                 519.4 ps            T12
=========================================  ==================  ============

These are the flow's figures at SS, and the limits are 595 ps of insertion for
``clk_core`` and each ``adc_clk`` and 420 ps for ``clk_cfg``, and at most
150 ps for a scheduled offset. The project's clock check, on the routed
netlists and parasitics of both levels, counts the SRAM offset as 110.3 to
111.7 ps early of the mean register arrival, ``clk_cfg`` at 409.1 to 412.9 ps
and the skew across the hierarchy as 44.2 ps, and the accumulator groups
needed no offset (-11.5 to +16.6 ps). *Routed skew schedule* lists every
group (T12).
At sign-off the mean ``clk_core`` arrival at the top's port registers is 410,
306 and 247 ps at SS, TT and FF, and at the ``clk_cfg`` port registers 358,
255 and 198 ps (W5).


Floorplan and keep-out
----------------------

The SRAM array is centred above the lanes and the north band holds the link
output stage and port buffers. The register block and the ``clk_cfg`` gate sit
just west of the ``clk_core`` pin.

A 40 by 40 um keep-out at the south-west corner (0 to 40 um in both x and y) is
left for the sampling PLL's reference buffer. It holds no cells and no signal
routing. The top's rows are cut back to its east edge, which keeps taps out,
and M1 to M7 are obstructed over it. The M8 and M9 power mesh crosses it, and
a VDD bump lies over it. The chip may place the PLL's reference buffer there,
with its routing on M1 to M7.


Power
-----

The block has one supply pair, VDD and VSS. It is fed from bumps through an
M8 and M9 mesh of 1.6 um straps on a 10 um pitch. The bumps in our model stand
on a 40 um grid of 12 by 9, VDD and VSS alternating, so each supply sits on a
staggered pitch of about 40 um (54 bumps of each). Each bump is modelled as
the M9 points of its net under a 16 um pad. Below the mesh, M7 straps land
on the lanes' M6 supply pins and on the top's M5 and M6 straps, and the
M5 straps drop onto the SRAM macros' M4 supply pins. Each lane has M1
and M2 rails with M5 and M6 straps.

The specification's 3% static IR drop is shared out between the levels,
because a lane's drop adds to the top's drop at its supply pins. The top takes
the larger share, since its mesh carries every lane's current and the macros,
each counted at 2.0 mW.

==============================  =====  ======================  ==========
Level                           Share  Measured (worst rail)   Run
==============================  =====  ======================  ==========
lane, from its M6 supply pins   1%     0.32% (2.2 mV, VSS)     L4, L7
top, from the bumps             2%     1.75% (12.3 mV, VDD)    W6
==============================  =====  ======================  ==========

The top's figure holds for this bump model. With the chip's bump map it
has to be checked again by sign-off's IR check.

The workload run gives 189.3 mW for the top (W7; 189.1 mW in W5, with 170.8
mW of it the SRAMs' stated power) and 11.4 mW for each lane, at TT (L7, L9). Activity comes from a
simulation without cell delays, so glitch power is left out.


Scan
----

================  ===  ============================================================================
Port              Dir  Use
================  ===  ============================================================================
test_mode         in   1 in shift mode, static. Selects ``scan_clk`` at every clock root, holds every
                       reset synchronizer output inactive and ``clk_cfg_out`` low. 0 in func mode.
scan_en           in   1 while shifting, 0 in func mode
scan_clk          in   shift clock, 100 MHz, held low in func mode
scan_in[19:0]     in   chain inputs
scan_out[19:0]    out  chain outputs
================  ===  ============================================================================

Every register except synchronizer stages and the reset synchronizers' reset
flops is a scan flop. Each lane has two chains, and chains 2N and 2N+1 of the
top run through lane N. Chains 16 to 19 are the top's own. A lockup latch is
placed wherever a chain passes from one clock tree to another, which is from
``adc_clk`` to ``clk_core`` in a lane and from ``clk_cfg`` to ``clk_core`` at
the top. No chain ends on a synchronizer's first stage.

In T12 and L8 each lane chain holds 3,404 or 3,406 flops and the top's
chains 3,052 to 3,054, each with one lockup latch after its register block
flops. One load takes about 3,400 ``scan_clk`` cycles
(34 us at 100 MHz). The scan shift check passed through every chain, 2 of 2
in the lane and 20 of 20 at the top (L8 and T12). Only shift is timed. Capture
is a ``scan_clk`` pulse with ``scan_en`` low at the shift rate, and no
at-speed capture is provided.


Hand-off
--------

``make handoff`` writes the views below from the routed databases and GDS of
both levels, which ``make gds-lane gds-top`` builds, and lists every file with
its SHA-256 sum.

==================  ==========================================================================
View                Contents
==================  ==========================================================================
GDS                 the routed top with the lane's routed layout in its eight copies, and the
                    lane alone
netlists            Verilog of both levels as routed, one without the fill and tap cells for
                    simulation and timing, and one with every placed cell and its supply pins
                    for LVS
lane LEF            the lane's abstract as described in `Lane partition and its abstract`_
lane Liberty        the lane's timing views at SS, TT and FF
SPEF                extracted parasitics of both levels, one file per corner. The kit has one
                    set of extraction rules, so the three files hold the same extraction.
SDC                 the constraints of both levels, one file per mode (func, shift), which stand
                    alone as described below
==================  ==========================================================================

The hand-off SDC is the project's constraints with their port references
written in, so a timing session needs nothing outside the hand-off. Every
budget that the constraints count from the mean clock arrival at the registers
(the link and scan ports of the top, the lane's north-edge ports, and every
port in shift mode) names one register clock pin of the routed tree as its
``-reference_pin``, and the file propagates every clock. ``make handoff`` runs
the project's constraints on each routed level in one session per mode and
corner, as sign-off times them, and takes the register whose early and late
arrivals stay nearest those of the register nearest the mean at each corner.
A comment above each reference gives the mean arrivals and that distance. On
the layouts of run K1 the distance was at most 0.88 ps, and a plain OpenSTA
session of the hand-off netlist, SPEF, Liberty and SDC gave every port slack
of sign-off within 0.88 ps at SS, TT and FF (``make check-handoff-sdc``). The
distance depends on the registers that the routed tree offers: on the top of
run T17 the port slacks lie within 0.90 ps of sign-off's (0.98 ps on T16),
inside the check's 1.0 ps, and on that of run T15 no register came nearer
than 1.61 ps.

Note that OpenSTA passes no clock through the kit's ICG cells while ENA or SE
is held at 1, and in shift mode ``scan_en`` holds SE at 1 on every clock gate
but the divider's. The registers behind those gates, in the lanes, the link
readers and the tag file, then lose their clock, and the lane's shift
reference register is one of them. Sign-off and our check read the kit's
sequential Liberty without the condition on the CLK to GCLK arc, and a
chip-level OpenSTA session needs the same.

The routed skew schedule, with every SRAM clock pin and accumulator group, its
measured offset and its reason, is written by the project's clock check
(``make checks``).

The ASAP7 kit has no layout for the SRAM macros. In the GDS they stay as
their LEF's pins and obstructions, and the chip must merge the macros'
layout. The kit's simulation model of the macro ORs a write into the old
word. Chip simulations must use the project's model of the macro, which
writes plainly and returns the old word on a write cycle, as the testbench
does.


Figures and estimates
---------------------

The SRAM macros have only a typical Liberty view, so their arcs are
derated by 10% in both modes, and their setup and hold checks of 50 ps are
raised by 10% to 55 ps. Every timing figure of the top rests on that view.
Sign-off times the top against the lane's Liberty views, and counts each
lane's power from the lane's run. Figures that rest on either are
estimates and are marked so below. The lane's figures rest on neither.

===============================================  ===================  ======  =========
Figure                                           Result               Run     Basis
===============================================  ===================  ======  =========
lane setup, func SS                              +34.8 ps             L4, L7  measured
lane hold, func FF                               +8.3 ps              L4, L7  measured
lane static IR drop                              0.32%                L4, L7  measured
top setup, worst of both modes and all corners   +12.4 ps (func SS)   W7      estimate
top hold, worst of both modes and all corners    +7.6 ps (FF)         W7      estimate
flat timing, setup func SS                       +12.4 ps             T12     estimate
flat timing, hold func FF / shift FF             +10.7 / +9.2 ps      T12     estimate
SRAM clock offset                                110 to 112 ps early  T12     measured
top static IR drop                               1.75%                W7      estimate
top power, workload at TT                        189.3 mW             W7      estimate
===============================================  ===================  ======  =========

The flat timing check reads both levels' routed netlists and parasitics, so
it does not rest on the lane's abstract, but it uses the same SRAM view.
