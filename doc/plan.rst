Plan
====

hanksite-dfe is the receive front end of a tri-band Wi-Fi 7 access point. It
takes eight converter lanes at 1,280 MS/s on the south edge, decimates and
filters each lane in its own hardened partition, writes the results into a
ring of 16 SRAM macros at the top level, and delivers three time-aligned links
of 128-bit beats to the baseband receivers on the north edge. It is built in
ASAP7 and signed off at 1,062.5 MHz at SS, 0.63 V and 100 C with 5% OCV, with
hold also checked at FF.

What the ports and registers do is specified in *Interface*, and the filter
arithmetic (coefficients, widths and rounding) in *Lane data path arithmetic*.


Levels and units
----------------

=========  ========  ======  ==========================  ==============
Level      Module    Copies  Own cells (estimate)        Signal layers
=========  ========  ======  ==========================  ==============
top        dfe_top   1       15,000 and 16 SRAM macros   M1 to M7
lane       dfe_lane  8       26,000                      M1 to M5
=========  ========  ======  ==========================  ==============

The lane is hardened once and its abstract is placed eight times, all in R0,
as ``u_lane0`` to ``u_lane7``. Every copy then sees the same pins and the same
clock latency. Its RTL stays in the top's file list and is instantiated
without parameter overrides. M8 and M9 carry power only.

The lane contains, from its south edge to its north edge:

==================  ====================  ========  ==============================================
Unit                Module                Clock     Job
==================  ====================  ========  ==============================================
capture             dfe_capture           adc_clk   registers the converter beat on the falling
                                                    edge, then on the rising edge
dual-clock FIFO     dfe_async_fifo        both      8 beats of 96 bits, Gray pointers through
                                                    3-flop synchronizers, sticky overflow
HB1, HB2            dfe_halfband_fixed    clk_core  fixed halfbands, 1,280 to 640 to 320 MS/s
masking FIR         dfe_mask_fir          clk_core  ``MASK_TAPS`` complex taps folded over 3 cycles
coefficient build   dfe_mask_coef         clk_core  builds the shadow set from the puncture bitmap
halfband engine     dfe_hb_engine         clk_core  0 to 4 folded decimate-by-2 stages
lane control        dfe_lane_control      clk_core  start, flush, silence and the north outputs
==================  ====================  ========  ==============================================

The top contains:

==================  ====================  ==============================================================
Unit                Module                Job
==================  ====================  ==============================================================
lane map            dfe_lane_map          passes each lane its enable, bandwidth, bitmap and boundary,
                                          and resolves slot claims
ring writer         dfe_ring_writer       packs two samples per word, keeps the write pointers and
                                          computes the block tags
tag file            dfe_ring_tags         8 tags per lane, one read port
ring banks          dfe_ring_bank         the 16 macros, a write port per lane, a read port and read
                                          register per reader, the published write pointers
slot finder         dfe_slot_finder       one position search at a time for all three readers,
                                          closed-block picks for a starting or joining link
link readers        dfe_link_reader (3)   reference slot, slot positions, reads, beat assembly,
                                          prefetch buffer (``dfe_prefetch_buffer``), valid/ready
start control       dfe_link_start        ready lanes, start time conversion, start order, offsets
                                          of the running links and joins
registers           dfe_regs              AXI4-Lite slave on clk_cfg
time base           dfe_time              tsf_tick, linear time and TSF time
time conversion     dfe_time_convert      linear to TSF format, one per reader
==================  ====================  ==============================================================

Every synchronizer, reset synchronizer, clock gate, clock mux, clock divider
and SRAM is instantiated through its wrapper (``dfe_sync``,
``dfe_reset_sync``, ``dfe_clock_gate``, ``dfe_clock_mux``, ``dfe_clk_div``
and ``dfe_sram``). ``MASK_TAPS`` is defined once in ``dfe_pkg``. It is 12 now,
may be set from 8 to 16, and will be set after the first synthesis to bring the
lane nearest 26,000 cells.


Data flow
---------

A converter delivers one beat of four samples per 3.125 ns, which is
1,280/1,062.5 = 1.2047 samples per core cycle. The requirement is 1.21, so the
workload run keeps the converter clocks at 3.125 ns and runs ``clk_core`` 0.6%
slow (0.9468 ns), inside the 1% by which the main clock may differ from its
stated period. The lane then takes 1.2119 samples per core cycle.

==============================  ========================  ==========================
Stage                           Rate at 320 MHz           Capacity
==============================  ========================  ==========================
converter beats                 0.301 beats per cycle     FIFO pops up to 1 per cycle
HB1 output                      0.602 samples per cycle   2 per beat
HB2 output, masking FIR input   0.301 samples per cycle   1 per 3 cycles (0.333)
masking FIR output              one per 3.32 cycles       one per 3 cycles
ring writes, per lane           0.151 words per cycle     1 per cycle per lane
ring writes, per macro          one per 13.3 cycles       1 per cycle
reader reads, per link          0.60 words per cycle      1 per cycle
link beats                      one per 3.32 cycles       target at most 3.32
==============================  ========================  ==========================

The fold leaves 3.32/3 − 1 = 10% headroom at nominal clocks and 3.30/3 − 1 =
10% in the slow workload. The FIFO pops only when HB1 can take the next beat,
so a beat that arrives while the fold is busy waits in the FIFO rather than
being lost. Every beat is stamped in the cycle in which it becomes visible,
before any such wait.

Each lane has a write port of its own into its two macros, so the eight lanes
never compete with each other. Consecutive words of a lane alternate between
its two macros. A lane feeds one slot of one link, so a macro is read by at
most one reader, and the only contention is between a lane's write and one
reader. The write wins and the read is retried in the next cycle, which costs
a reader at most one cycle in 13.

The reader needs 0.60 reads per cycle at 320 MHz bandwidth and can issue one,
so after a hold it catches up at 1/0.60 = 1.66 times the arrival rate. A read
takes two cycles to the read register, so each slot reads the word after its
current one ahead of use. With one word at a time per slot the link fell
short of one beat per 3.32 cycles. At lower bandwidths every rate above falls
by the decimation.

Position searches are rare, at a start and once per block of each slot's lane
(one per 128 samples). The three readers share one slot finder and the tag
file's one read port, which cost less area than a read port per reader. A
search reads the lane's 8 tags, measures the period, divides and rounds, in
about 30 core cycles, and the finder grants waiting readers round-robin, so a
search waits at most about 60 cycles for the other two.


Clocks
------

===============  =========================================  ============  ===========================
Clock            Source                                     Period        Clocks
===============  =========================================  ============  ===========================
clk_core         port, chip PLL                             0.941176 ns   everything but capture
                                                                          and AXI
clk_cfg          ``u_clk_div``, clk_core gated every        1.882353 ns   register block
                 other cycle
clk_cfg_out      clk_cfg forwarded to a port                1.882353 ns   the AXI master outside
adc_clk0 to 7    ports, forwarded by the converters         3.125 ns      capture and FIFO write side
scan_clk         port                                       10 ns         every register, shift only
===============  =========================================  ============  ===========================

The converter clocks are asynchronous to the core and to each other in phase,
but they come from one sampling PLL and share its frequency. ``clk_cfg`` is
synchronous to the core and the paths between them are timed as ordinary
paths. There are two modes. In ``func`` the constraints hold ``test_mode`` and
``scan_en`` at 0. In ``shift`` both are 1, a clock mux at every clock root
selects ``scan_clk`` (``u_core_clock_mux`` and ``u_cfg_clock_mux`` at the top,
``u_core_clock_mux`` and ``u_adc_clock_mux`` in each lane), and only
``scan_clk`` is defined.

Resets
~~~~~~

Each domain has its own reset input, asserted asynchronously and released
through ``dfe_reset_sync`` in its own domain. The synchronizer has three reset
flops, which are the only flops with an asynchronous reset and are not scanned,
followed by two plain flops. Every synchronous reset, every handshake gate and
the divider clear is taken from the plain flops, so they change only just
after an edge of their own clock. Without them an asynchronous assertion could
drop a handshake output inside the far side's setup window, or cut a runt
pulse from the divider.

``rst_core_n`` is synchronized once at the top and the lanes receive the
retimed copy. Each lane carries it into its adc domain with another
synchronizer, so both FIFO pointers clear together. ``adc_rst_n`` is
synchronized in the lane on ``adc_clk`` and on ``clk_core``. ``rst_cfg_n`` is
synchronized on ``clk_cfg`` for the register block and on ``clk_core``
(``u_cfg_core_reset_sync``) for the divider. The divider is never held. Its
toggle register is cleared in the first core cycle of that reset and in the
first core cycle after it, and otherwise toggles, so ``clk_cfg`` keeps running
and the register block's synchronous resets get their edges. A clear can only
close the gate for one more cycle, so it stretches a low phase of ``clk_cfg``
by one core cycle and never shortens a phase or cuts a pulse. The clear at the
release also gives the toggle register a known state after power-up, when its
state before the reset is unknown. What each reset does alone is given in
*Interface*.

Divider
~~~~~~~

``u_clk_div`` is a clock gate on ``clk_core`` (a ``dfe_clock_gate``) whose
enable comes from a toggle register, so the gate passes every second
``clk_core`` pulse. ``clk_cfg`` is therefore high for one high phase of
``clk_core`` in every two periods. It rises with every second rising edge of
``clk_core`` and falls 0.47 ns later with the falling edge that follows, and
stays low for the next 1.41 ns. ``clk_cfg_out`` carries the same waveform.
Only rising edges of ``clk_cfg`` are used, so paths between ``clk_cfg`` and
``clk_core`` are ordinary single-cycle paths on the rising edges the two
clocks share.

=================  ===============  ==================================================
Cycle of clk_core  Toggle register  clk_cfg in that cycle
=================  ===============  ==================================================
n                  1                low (the gate's latch takes the 1 while clk_core
                                    is low)
n + 1              0                one pulse, the high phase of clk_core
n + 2              1                low
n + 3              0                one pulse
=================  ===============  ==================================================

The constraints define ``clk_cfg`` on the gate's output pin as a clock
generated from the ``clk_core`` port with edges 1, 2 and 5, and
``clk_cfg_out`` as a copy of it at its port. A definition with a division by
2 would give a high phase of 0.94 ns, which the gate never produces.

The toggle register is an ordinary ``clk_core`` register on the balanced tree
and a scan flop. It feeds only the gate's enable, so its scan mux is not in
the ``clk_cfg`` source path. Only the gate sits at an early tap of the
``clk_core`` tree (see *Insertion delay*). The gate is an element of the
tree, not a register endpoint, so the skew target, which is taken over
register clock pins, does not count it. Its enable is timed as a clock-gating
check against the gate's early clock. With the toggle register near 480 ps
and the gate's clock near 150 ps, the check is captured about 330 ps ahead of
the launch, which leaves about 436 ps of setup slack at SS. The timer and
sign-off check it at both corners. On the routed top (run T10) it has 609 ps
of setup slack and 178 ps of hold slack at SS.

The register block's clock mux (``u_cfg_clock_mux``) comes after the gate,
and the gate's test enable is tied low. In shift and capture the mux takes
``scan_clk``, so the gate's output clocks no register in test mode whatever
the toggle register holds, and a tie to ``test_mode`` would only add a load on
that net.
An earlier divider was a divide-by-2 register clocked from that tap. It was a
``clk_core`` register 300 ps off the balanced tree, and the routed top at RTL
freeze gave 298 ps of ``clk_core`` skew across the hierarchy against the 100
ps limit.

Insertion delay
~~~~~~~~~~~~~~~

The limit is 595 ps from the ``clk_core`` port to any core flop, and it binds
the late accumulators as well. We hold the base tree to 260 ps from the port
to a lane clock pin and 220 ps inside a lane, 480 ps in all. These are the
figures we expect at SS from a tree over a 408 um top and a 160 um lane,
including the detour round the keep-out to lanes 0 and 1, and they are checked
on the routed trees. An accumulator scheduled late then arrives
at 480 + offset, so its offset may be at most 595 − 480 = 115 ps where the base
is at its ceiling. The full 150 ps is allowed only where the measured base is
445 ps or less. The accumulate stage closes without any offset, so the offset
is margin and is set on the routed tree to the smaller of 150 ps and
585 ps less the base, keeping 10 ps to the limit.

``clk_cfg`` is counted from the ``clk_core`` port (420 ps limit). The
divider's clock gate sits next to the ``clk_core`` pin and takes its clock
from a net of the ``clk_core`` tree early enough for ``clk_cfg`` to reach the
register block within the limit. Every ``clk_core`` register, the toggle
register included, stays on the balanced tree. The register block's reset
synchronizer is placed in the block, not at its ``rst_cfg_n`` pin 90 um to
the west, so that it shares the block's clock leaves. Its input has a whole
period for that wire. The core registers that
exchange data with the register block are placed near it and held within
about 60 ps of the ``clk_cfg`` registers, so those paths need few hold
buffers. ``clk_cfg_out`` leaves from the same gate and is balanced by hand
against the register block, and the AXI budgets are counted from it at its
pin. It passes an AND gate that holds it low in test mode, because in shift
the divider runs on ``scan_clk`` and a toggling ``clk_cfg_out`` would be timed
as data leaving ahead of the scan registers. Each ``adc_clk``
builds a small tree from its lane's south pin (595 ps limit, about 150 ps
expected).

Skew schedule
~~~~~~~~~~~~~

Skew is held to 80 ps inside a lane and 100 ps across the hierarchy,
scheduled endpoints aside. Two groups are scheduled, each measured on the
routed tree:

==============  ==========================================  ==============  =============================
Group           Endpoints                                   Offset          Reason
==============  ==========================================  ==============  =============================
SRAM clocks     clock pins of the 16 macros                 early, up to    more time for the one-cycle
                                                            150 ps          read and bank select, and the
                                                                            50 ps SRAM input hold moved
                                                                            away from zero
accumulators    ``acc_re_q`` and ``acc_im_q`` in            late, up to     more time for the product sum
                ``u_mask_fir`` of every lane                115 ps (see     in front of the loop that
                                                            above)          cannot be pipelined
==============  ==========================================  ==============  =============================

Leaf buffers can only delay, so the groups are built differently. The
accumulators get leaf buffers after the tree and ahead of timing repair,
because the tree builder ignores latencies set on pins. The SRAM clock pins
are disconnected before the tree is built, driven from a branch taken off the
top trunk where the arrival is early enough, and then trimmed with leaf
buffers. A late accumulator tightens hold on the product registers feeding it,
and those hold buffers count against the lane's budget.


Timing budgets
--------------

A core stage at SS has this much room for clock-to-output, logic and setup:

=======================================================  =========
Item                                                     ps
=======================================================  =========
period                                                   941
setup uncertainty, 3%                                    −28
skew inside a lane                                       −80
OCV on the uncommon clock path, 5% of about 200 ps       −10
left for the data path, derated                          823
the same without the 5% data derate (823/1.05)           784
flop clock-to-output and setup, LVT at SS (estimate)     −85
logic                                                    about 700
=======================================================  =========

At about 28 ps per gate that is 25 gates. Every longer path is pipelined in
the RTL before the first placement.

==================  =================================================================================
Path                Plan
==================  =================================================================================
ring read           240 ps derated access, up to 60 ps of wire, 5 gates of select and setup, helped
                    by the early SRAM clock
mask products       registered uncombined (carry-save if needed), because a complex product with its
                    adder came to about 860 ps derated against 823
mask accumulate     carry-save sum of 2 × ceil(``MASK_TAPS``/3) products and the accumulator (9
                    operands at 12 taps, 13 at 16), the 30-bit add and the clear mux, closed at 16
                    taps without an offset
converter input     captured on the falling edge, about 310 ps into the 2,025 ps valid window
                    (1,250 to 3,275 ps), where the rising edge would sit at its very end
link ports          0.425 ns output and 0.375 ns input delay from the mean core arrival at the port
                    registers, leaving about 490 ps to and from the pins
AXI                 0.94 ns in and out against ``clk_cfg_out`` at its pin
lane boundary       registered on both sides, half a period each way
==================  =================================================================================

Flat timing across both levels is checked on the routed netlists and
parasitics of both levels.


Memories and sizes
------------------

The 16 macros are the platform's ``fakeram_256x64``, 16.72 by 42 um, single
port, with every signal pin on one 42 um edge in M4. Access is 218 ps, setup
and hold are 50 ps at every input, and only a typical view exists, so sign-off
derates them by 10% and every figure resting on them is an estimate. The
platform's simulation model ORs a write into the old word, so the testbench
uses a model of its own that writes plainly and returns the old word on a
write cycle.

Ring
  Two macros per lane give 512 words of two samples, 1,024 samples. Word w of
  lane L is in macro 2L + w[0] at row w[8:1]. The ring is 8 blocks of 64
  words (128 samples). At 320 MS/s it holds 3.2 us and at 20 MS/s 51.2 us. The
  write pointer is 10 bits, a lap bit over the word, and the readers compare
  against the copy published by the bank after the write has landed, so the
  extra write stage of lanes 0 and 1 cannot let a reader pass a write.

Tags
  The tag file holds 8 blocks for each of the 8 lanes. An entry is 24 bits of
  time (the cycle count modulo 2\ :sup:`17` and 7 fraction bits), a lap bit,
  an early-close flag and a 6-bit count of the words written before an early
  close, 32 bits, with a valid and a fresh bit beside it, so the file stores
  2,048 bits and 128 flags. The fresh bit is cleared while the lane is
  flushed, and the slot finder takes only fresh entries, so a tag from before
  a lane's restart is never used. 2\ :sup:`17` cycles is more than twice the
  54,400 cycles that the ring holds at 20 MS/s, so a fresh tag's distance from
  any time a reader looks for is never ambiguous. The block size is a
  compromise. A shorter block would average fewer beats, so its tag would be
  less exact, and it would need more entries. A longer one would lengthen the
  wait for two closed blocks at 20 MS/s beyond the 12.8 us it is now.

FIFO
  A beat written at an adc edge is visible to the read side after the Gray
  register and three core flops, at most 4 core cycles (1.2 beats). A pop is
  visible to the write side after a core register and three adc flops plus up
  to one adc cycle of phase, about 13.4 ns (4.3 beats). The read side pops a
  beat within 3 cycles of seeing it, so at most 2 beats are really held, and
  the write side can see up to 2 + 4.3 = 6.3. Eight entries cover that and are
  the next power of two for the Gray code.

The derivations of the longest ready hold (647 samples from a link's first
beat at 320 MS/s) and of the alignment budget between links are in
*Interface*. A reference is taken only from closed blocks, at most 128 samples
past its tag, so each lane's estimate is within 0.3075 core cycles and the
worst case of three links at 320 MS/s is 3.13 cycles against one sample of
3.32. We allowed a pick in the open block before, with 0.51 cycles, which
summed to 3.54 and left three links resting on the model's sweep. Waiting for the block to close delays a start by up to one block of the
slowest link (6.4 us at 20 MS/s), and links start fastest first so that no
target falls out of a faster link's 3.2 us ring. The
alignment rests on four choices. The rounding to a sample
happens once per link, against the links already started. Tags average the
stamps of a whole block, and because 1,062.5/320 is exactly 425/128 a block
covers every phase of the two clocks. Positions in a block use the period
measured between tags, never the nominal one. A pick waits for closed tags.

No lane holds up a start. The start goes ahead with the lanes that are ready,
and the others are found at their next tags by the same search that finds a
lane again after its converter is reset. A link with no ready lane, or one
enabled later, joins the running links by itself against their time.

The start control (``dfe_link_start``) registers a ready bit per slot, a
lane that has closed two full blocks and is not flushed, and hands it to the
readers. Once a start's time is converted, it fixes the links that have a
ready slot, stops the other enabled ones, and launches the fixed ones one at
a time, lowest bandwidth code first. Each reader takes its lowest ready slot
as its reference when it is launched. While that search is pending, a
reference whose lane stops being ready aborts its search and hands the same
target to the next ready slot, and a reader left with none reports its link
deferred. Every reference is decided on closed blocks, and so is every other
slot searched before the link runs. A running link may find a slot again in
the open block, because a caught-up reader is always past the newest tag, and
its grid takes its period only from the reference lane's searches.

For a join the start control keeps a 24-bit offset of every running link (in
1/128 cycle) against the first link of its start that decided. It takes T from
the next beat of the slowest running link once that link runs on its
reference, brings the other running link's point to within half a sample of T
in eight conditional steps of 2\ :sup:`k` samples, and then uses the window
arithmetic of a start. A join whose target was overwritten relaunches with T
moved on by 128 samples of R. A target in a block 7 or more blocks behind the
joining lane's writer counts as overwritten, which the slot finder tells from
the lanes' write pointers. The wide adds are one per state, the largest the
39-bit step of T.


Floorplan
---------

The outline is frozen with the RTL. Both levels are sized by the floorplan
scripts from the synthesized netlists, so the figures below are what those
netlists give at RTL freeze (commit a76c8a4) for the lane, and after the
top's one later change (commit 1947589, review item D4) for the top.

A lane holds 3,760.3 um² of synthesized cells. The scan flops that replace the
plain ones after the floorplan add 496.4 um², and the taps about 80 um². At 58%
that needs a core of 7,435 um², which at the lane's 37 to 160 aspect is 41.472
by 179.280 um (an even number of rows). With a 1.08 um margin the lane is
43.632 by 181.440 um (7,916.6 um²).

The top's utilization counts the top's cells, the macros and the lane outlines
over the core less the keep-out. The top's own cells are 6,959.7 um² after the
scan swap (875.5 um² of it scan), and they grew by a factor of 1.23 from
synthesis to the placed design in the last layouts, mostly port and repair
buffers. The macros are 8 lanes (63,332.6 um²) and 16 SRAMs of 16.72 by 42 um
(11,236.0 um²). Taps take 0.39% of the core. So::

    core = (6,959.7 x 1.23 + 74,568.6 + 0.53 x 1,600) / (0.53 - 0.0039)
         = 159,622 um²

At 1.4 to 1 that is 472.716 by 337.770 um once snapped to sites and rows. At
RTL freeze the top's cells were 6,825.9 um² and the outline 472.284 by
337.230 um; the D4 fix added 153 registers and 0.43 um to the width. The
top's own cells are far above the first estimate of 3,700 um², mainly the
three link readers, the ring writer and the tag file, and the outline grew
from the first cut's 408 by 292 um accordingly.

=================  ===============================================================================
Item               Frozen outline
=================  ===============================================================================
die                472.716 by 337.770 um, wide side south, no IO ring
keep-out           40 by 40 um at the south-west corner for the sampling PLL's reference buffer,
                   no cells and no signal routing, M8 and M9 power may cross
port strip         6 um along the south edge for the converter input buffers
lanes              one row from x = 48.048 um at a pitch of 51.6 um (43.632 um lane and an 8 um
                   channel), y = 5.94 to 187.38 um, so lane 7 ends at x = 453.072 um
SRAM array         x = 157.572 to 343.420 um, y = 221.712 to 321.744 um. Two rows of 4 facing pairs,
                   each an MY and an R0 macro with pin edges across a 10 um channel, and a 16 um
                   reader channel between the rows
north band         y = 321.744 to 337.770 um, link output stage and port buffers
north middle       register block and divider gate just west of the ``clk_core`` pin, so that
                   ``clk_cfg`` reaches the register block within its 420 ps
=================  ===============================================================================

The read path decides the array. With the macros packed round the reader
channel no macro output travels more than about 100 um, the first level of the
bank select sits in each pair channel, and the rest sits in the reader
channel. Writes and addresses are pipelined freely, so lanes 0 and 1, which the
keep-out pushes furthest from their macros, only gain a register stage.

Every converter port is on the south edge directly below its lane, with
``adc_clkN`` at the lane's centre. Link ports run along the north edge above
the array, link 0 to the west. AXI, ``clk_cfg_out``, the resets and
``tsf_tick`` are on the north edge west of the links, and ``clk_core`` in the
middle of it. Scan ports are on the west edge above the keep-out. The lane has
its converter pins on its south edge and every other pin on its north edge,
with its clock pin in the middle.


Power
-----

The 3% static IR limit is shared out as 1% inside a lane and 2% at the top,
because a lane's drop adds to the top grid's drop at its supply pins. The top
takes the larger share since its mesh carries every lane's current and the
macros, counted at 2.0 mW each (32 mW in all).

Each lane has M1 and M2 rails, M5 vertical straps and M6 horizontal straps, and
its M6 straps are its supply pins. The top has the same lower grid in its own
areas, straps over the macros that reach their M4 supply pins, and an M8 and
M9 mesh fed from VDD and VSS bumps on a staggered pitch of about 40 um. Each
bump is modelled as the M9 points under a 16 um pad.

LVT is the base flavour for logic, flops and clock buffers. SLVT is used only
where a path needs it, at most 35% of cells. Hold buffers come from the HB
cells and stay within 8% of the standard-cell area in each lane and 10% at the
top. At the top only hold repair may choose HB cells. Synthesis, placement,
setup repair and slew repair are barred from them, so the share of HB cells is
the share of hold buffers. The one other use is the delay chain on the scan
clock of the register block (five HB4 cells, 0.01% of the cell area).


Scan
----

Every register except synchronizer stages and the reset synchronizers'
reset flops is a scan flop with a synchronous reset. The divider's toggle
register is scanned like any other ``clk_core`` register. Each lane
has two chains (``scan_in[1:0]``, ``scan_out[1:0]``). The top has 20: chains
2N and 2N+1 are lane N's, and chains 16 to 19 are the top's own. A lockup latch
is placed wherever a chain passes from one clock tree to another, which in a
lane is the crossing between the ``adc_clk`` and ``clk_core`` trees. No chain
ends on a synchronizer's first stage. The scan ports exist in the RTL of both
levels with the outputs tied to 0, and the chains are stitched after placement.
In shift mode every reset synchronizer output is held inactive. A shift
simulation through every chain is part of sign-off.


Verification
------------

The self-checking testbench is written from *Interface* and compares every
lane stream with the reference model. Its runs are selected by a plusarg:

========================  ===========================================================================
Run                       Covers
========================  ===========================================================================
``test=workload``         sustained traffic on every lane and link, prints ``FIGURE
                          lane_samples_per_cycle`` (at least 1.21) and ``FIGURE
                          link_cycles_per_beat`` (at most 3.32), activity for power
``test=bandwidth_mix``    links at different bandwidths, start and alignment of every pair, and at
                          code 4 a third link whose window middle lies 1/32 cycle past the
                          midpoint of two samples of its reference lane
``test=resets``           each reset alone in mid-traffic, an access in the first cycle after each
                          release, core reset restart
``test=coefficients``     bitmap changes against boundaries, pending and swap cases
``test=ready_hold``       ready held just under the longest lossless hold and past the ring, then a
                          converter reset that closes block 2 of the first lap early, with the
                          slot found again at the lane's next block
``test=lanes``            lane map, slot contention, silence, valid gaps and lane restarts
``test=silence``          a lane's first samples after a silence restart, checked exactly
``test=latency``          ready to data and the prefetch buffer, the sample each link picks at a
                          start with its reference lanes at fixed phases
``test=axi``              register map, byte enables, concurrent read and write
``test=start_reset``      links restarted in the past while link 2's reference converter is reset
                          early in a block, at beats 64 and 16 of it (review item D4)
``test=overload``         ``clk_core`` at 1.2 ns, so lanes 3 and 4 overflow, with sticky ``STATUS``
                          bits, beats lost whole (every kept impulse response of the model
                          complete), lanes 3 and 4 at one converter phase dropping the same
                          beats, and no overflow left by converter resets shorter than a clock
                          period
``test=align_corners``    three links at 320 MS/s with each reference at the edge of its window, every
                          pair at the start and at every block, every slot against its reference;
                          with ``+start_control`` the start control cases follow: a lane in reset,
                          silent or dead through a start, and a link joining running links
========================  ===========================================================================

``test=start_control`` starts links with a converter held in reset, a silent
converter and a dead reference lane, and enables a link while the others run
(run record B5). A fifth case, ``+case=deferred_first``, resets the only ready
lane of the first link once that link's search has been launched, so the link
is deferred after its launch and joins the other two later (run record B7). A
sixth, ``+case=join_overwritten``, holds the port of a 20 MS/s link until its
next beat lies further back than a 320 MS/s lane's ring and then enables a
320 MS/s link, whose join target is therefore overwritten and which is
launched again 128 samples of the slower link later (run record B10). A
seventh, ``+case=join_tail``, lets the 20 MS/s link go until its next beat
lies in the oldest block of the 320 MS/s lane's ring when that link joins, so
that the join moves its target on by 128 samples of the slower link (review
item N9). With ``+tail_writer=-100`` the target's block is 7 blocks behind the
writer and is moved on as well, and with ``+tail_writer=-228`` it is 6 behind
and taken. An eighth, ``+case=join_wait``, enables a link while the reference
lane of the running link is in reset, and checks that the join waits until
that lane is found again (both in run record B11). A ninth, ``+case=start_in_join``,
writes a start while a link's join search runs, and checks that the joining
link starts with the new start and delivers no beat of the dropped join. A
tenth, ``+case=bandwidth_change``, writes a new bandwidth code to a running
link of three, and checks that the link stops, stays off while its lanes
restart, and then joins the other two at its new rate. The fifth to tenth
cases run only when named, because the bench list's run that takes the other
four is at its time aim. ``make start-runs`` runs all ten one by one, join_tail
at all three places.

``test=link_repairs`` covers the link readers, the slot finder and the tag
file. Its cases move a lane into another lane's slot at several points of a
re-check, let a lane that lost its slot take it over, take every lane off a
running link, start links within a few cycles of a block's first sample, and
enable a lane again 2\ :sup:`17` cycles less 1,442 after its disable. Three
more reset or pause a converter while its link is held, overrun or re-checking
the lane's slot. ``held_take_over`` moves a lane into another's slot while the
link's ready is held, and ``lost_lag`` resets both lanes of a link near the end
of a hold past the lossless one. ``unwritten_lane`` takes a link's only lane
off it during a hold and then gives the link a lane that has not run since
``rst_core_n``. ``tagless_lane`` resets a link's only converter as the link
overruns and puts a newly enabled lane on the link while it searches again,
at codes 0 and 1; the bench's converter streams are too short for a hold past
the ring at codes 2 to 4. ``make link-repairs`` runs each case alone, and CI
runs it with the top's function checks.

``test=mask_taps`` runs at the masking filter size of its build, because the
bench takes ``DFE_MASK_TAPS`` as the lanes do, so it stays outside the bench
list, which runs at the delivered 12 taps. Lane 0 gets an impulse on I every
64 beats, with a bitmap that passes subchannel 7 alone, and link 0 carries it
at 320 MS/s. Each response is then the coefficient set times the impulse
(*Lane data path arithmetic*, section Latency and alignment). The run checks
every sample against the model's vector for that size, that each response has
``MASK_TAPS`` non-zero samples with its largest on the centre tap, and that the
air time of the samples lies 1 to 3 cycles after their time on the link. The
design starts a microsecond two cycles after the bench sees the tick, and a
cycle each way covers the stamp offset and the tag error. ``make
check-mask-taps MASK_TAPS=N`` builds and runs it at any accepted size, 16 by
default, and CI runs it at 16.

A short four-state simulation shows that no control output is unknown after
reset.

A module-level bench of the ring writer (``sim/ring_tags_tb.sv``, ``make
check-ring-tags``) drives one lane with beats at the nominal period and checks
every block close against the time of the block's first beat plus the lane
delay, within 0.75 of a core cycle. Its scenarios reach the four ways a close
gets its tag: a full block, an early close before two blocks since a restart
(the first beat's stamp), an early close after two (the last two tags), and an
early close at 20 MHz with the next window already summed. It must fail on two
planted faults of the writer, the close time before the D4 fix and the fix
without its count of summed windows.
