Interface
=========

hanksite-dfe takes eight converter streams on its south edge and hands three
time-aligned streams to the 2.4, 5 and 6 GHz baseband receivers on its north
edge. Each converter feeds one lane partition (``dfe_lane``), which decimates
and filters its samples to the bandwidth of the link it is mapped to. The top
level (``dfe_top``) writes every lane into a ring of SRAM, tags each block of
the ring with its sample time, and lets each link read its four slots from the
ring at a common air time. Software sets the map, the bandwidths and the
puncture bitmaps, and starts the links, through AXI4-Lite registers.

The arithmetic of the filters is given in *Lane data path arithmetic*, and
the sizes and budgets behind the figures below are derived in *Plan*.


Ports of dfe_top
----------------

N is the converter number (0 to 7) or the link number (0 to 2). Converter
ports are on the south edge, scan ports on the west edge and all others on
the north edge.

======================  ===  ======  ==========  ============================================
Port                    Dir  Width   Clock       Function
======================  ===  ======  ==========  ============================================
clk_core                in   1                   core clock, 1,062.5 MHz
rst_core_n              in   1       async       core reset, active low
adc_clkN                in   1                   converter N forwarded clock, 320 MHz
adcN_rst_n              in   1       async       converter N reset, active low
adcN_valid              in   1       adc_clkN    beat on adcN_data
adcN_data               in   96      adc_clkN    four complex 12-bit samples
linkN_data              out  128     clk_core    four slots of one complex 16-bit sample
linkN_valid             out  1       clk_core    beat offered
linkN_ready             in   1       clk_core    beat taken
linkN_lane_mask         out  4       clk_core    slot s carries data when bit s is 1
linkN_time              out  40      clk_core    sample time of the beat, TSF format
linkN_boundary          in   1       clk_core    packet boundary, one cycle per boundary
clk_cfg_out             out  1                   register clock, every second clk_core pulse, low in test mode
rst_cfg_n               in   1       async       register block reset, active low
axi_awaddr              in   12      clk_cfg     write address
axi_awvalid             in   1       clk_cfg
axi_awready             out  1       clk_cfg
axi_wdata               in   32      clk_cfg
axi_wstrb               in   4       clk_cfg     byte enables
axi_wvalid              in   1       clk_cfg
axi_wready              out  1       clk_cfg
axi_bresp               out  2       clk_cfg     always OKAY (0)
axi_bvalid              out  1       clk_cfg
axi_bready              in   1       clk_cfg
axi_araddr              in   12      clk_cfg     read address
axi_arvalid             in   1       clk_cfg
axi_arready             out  1       clk_cfg
axi_rdata               out  32      clk_cfg
axi_rresp               out  2       clk_cfg     always OKAY (0)
axi_rvalid              out  1       clk_cfg
axi_rready              in   1       clk_cfg
tsf_tick                in   1       async       1 MHz microsecond tick from the MAC
scan_clk                in   1                   shift clock, 100 MHz
test_mode               in   1       static      1 in shift mode, 0 in functional mode
scan_en                 in   1       scan_clk    shift enable
scan_in                 in   20      scan_clk    chain inputs
scan_out                out  20      scan_clk    chain outputs
======================  ===  ======  ==========  ============================================

Chains 2N and 2N+1 of ``scan_in`` and ``scan_out`` run through lane N and
chains 16 to 19 through the top's own logic. The AXI ports are timed against
the rising edges of ``clk_cfg_out``.

``clk_cfg_out`` is the register block's clock ``clk_cfg``, which is
``clk_core`` with every other pulse removed by a clock gate. It rises with
every second rising edge of ``clk_core``, is high for one high phase of
``clk_core`` (0.47 ns) and then low for 1.41 ns, so its period is 1.882 ns.
It runs through ``rst_cfg_n`` (see `Resets`_) and is held low while
``test_mode`` is 1.


Ports of dfe_lane
-----------------

The lane's converter pins are on its south edge and all others on its north
edge. Every north pin except the scan pins is registered inside the lane.

==================  ===  ======  ========  ==================================================
Port                Dir  Width   Clock     Function
==================  ===  ======  ========  ==================================================
adc_clk             in   1                 converter clock
adc_rst_n           in   1       async     converter reset, raw from adcN_rst_n
adc_valid           in   1       adc_clk   beat on adc_data
adc_data            in   96      adc_clk   converter beat
clk_core            in   1                 core clock
rst_core_n          in   1       clk_core  core reset, already synchronized by the top
lane_enable         in   1       clk_core  lane runs while high
lane_bandwidth      in   3       clk_core  bandwidth code of the lane's link
lane_bitmap         in   16      clk_core  puncture bitmap of the lane's link
lane_boundary       in   1       clk_core  packet boundary of the lane's link
out_valid           out  1       clk_core  one cycle per output sample
out_data            out  32      clk_core  output sample
out_start           out  1       clk_core  with the first out_valid after a (re)start
out_beat            out  1       clk_core  one pulse per converter beat, see below
out_overflow        out  1       clk_core  sticky FIFO overflow
out_flush           out  1       clk_core  lane core side held
scan_clk            in   1
test_mode           in   1       static
scan_en             in   1       scan_clk
scan_in             in   2       scan_clk
scan_out            out  2       scan_clk
==================  ===  ======  ========  ==================================================

``out_beat`` pulses in the core cycle after the one in which the
synchronized FIFO write pointer first shows a new converter beat (see
`Internal time`_ for its delay from the converter edge). The pointer advances
by one per beat and the core samples it 3.3 times per beat, so every update
shows exactly one new beat. The ring writer takes the cycle of the pulse as
the beat's stamp. A beat that the lane drops gets no pulse.

``out_overflow`` is set when a beat arrives at a full FIFO (the beat is dropped)
and is cleared only by either reset of the lane. ``out_flush`` is high while
``lane_enable`` is low, while the lane's core side is in either reset, while
the lane builds its first coefficient set and waits for its first beat, and
while the converter is silent (see `Converter silence`_).

When ``lane_enable`` rises or a reset ends, the lane builds the coefficient
set of the current bitmap in 16 × ``MASK_TAPS`` cycles and then keeps the next
beat that arrives. Beats that arrive while the lane is held or building are
dropped without ``out_beat`` and without an overflow. A change of
``lane_bandwidth`` while the lane is enabled restarts it in the same way,
including the build. Codes 4 to 7 all run as 4, so a change among them is no
change and does not restart the lane. A restart after silence keeps the active
set and does not rebuild it. With the bitmap steady, the ``out_beat`` of the
first kept beat comes at these times after the event. When two of these events
come close together, the later of their times holds (a new bitmap during the
build starts the build again):

==========================================  ===============================  ==========
Event at the lane's pins                    Core cycles                      At 12 taps
==========================================  ===============================  ==========
``lane_enable`` rises                       16 × ``MASK_TAPS`` + 5 to 8      197 to 200
``lane_bandwidth`` changes                  16 × ``MASK_TAPS`` + 5 to 9      197 to 201
``rst_core_n`` or ``adc_rst_n`` rises       16 × ``MASK_TAPS`` + 26 to 33    218 to 225
==========================================  ===============================  ==========

When a lane is flushed, the outputs completed by beats whose ``out_beat`` came
up to 39 core cycles before ``out_flush`` rises can be lost, at every code and
every accepted ``MASK_TAPS``.

The bandwidth codes are:

====  =========  ======================  ===============================
Code  Bandwidth  Output rate             Core cycles per output sample
====  =========  ======================  ===============================
0     320 MHz    320 MS/s                3.32
1     160 MHz    160 MS/s                6.64
2     80 MHz     80 MS/s                 13.28
3     40 MHz     40 MS/s                 26.56
4     20 MHz     20 MS/s                 53.13
====  =========  ======================  ===============================

Codes 5 to 7 act as 4.


Sample formats
--------------

All samples are two's complement, with I above Q.

=================  ======  ==================================================
Format             Bits    Layout
=================  ======  ==================================================
converter sample   24      I in [11:0], Q in [23:12]
converter beat     96      sample k (0 to 3) in [24k+23:24k], sample 0 earliest
lane sample        32      I in [31:16], Q in [15:0]
link beat          128     slot s (0 to 3) in [32s+31:32s], each a lane sample
=================  ======  ==================================================

A converter beat carries four consecutive samples at 1,280 MS/s. A beat with
``adcN_valid`` low carries nothing and is not written into the FIFO. The lane
processes the valid beats as one continuous stream, so a gap shifts the times
of the samples behind it, and alignment is only promised for blocks without
gaps. A masked slot of a link beat (``linkN_lane_mask`` bit clear) is zero.

Inside the ring a 64-bit word holds two lane samples, the earlier in [31:0].
The word format cannot be seen at the ports and is given here only because
the ring is sized in words.


Link port
---------

A link beat is transferred at a rising edge of ``clk_core`` at which both
``linkN_valid`` and ``linkN_ready`` are high. Once ``linkN_valid`` is high it
stays high, with data, mask and time unchanged, until the beat is taken, except
in a reset, an overrun, a disable or a bandwidth change through ``LINK_CFG``, a
stop through ``CONTROL`` or a restart by a start. ``linkN_valid`` never waits
for ``linkN_ready``.

Each beat carries one output sample per slot. The four lanes of a link run at
the link's bandwidth, and beat k+1 follows beat k by exactly one output sample
in every unmasked slot. Every link keeps its own time grid, and
``linkN_time`` is the time of the beat's reference sample, the sample of the
link's reference slot. The reference slot is chosen when the link starts or
joins (the lowest-numbered slot with a ready lane, see `Start rules`_), and
the grid is set by its sample. The grid then moves with every beat by the
sample period measured between the last two tags of the reference slot's
lane, so that it follows that one lane. Every other unmasked slot holds its
lane's sample nearest to ``linkN_time``. If the reference slot is masked later,
``linkN_time`` stays on the grid, the reference slot is not replaced, and its
lane is found again at its next tags like any other slot.

A slot is unmasked only while its lane is enabled and mapped to it, running and
found. Its ``linkN_lane_mask`` bit is cleared, and its data is zero, while any
of the following holds:

* No enabled lane is mapped to the slot, or its lane lost the slot to a
  lower-numbered lane.
* The lane is in reset (``rst_core_n`` or its own ``adcN_rst_n``).
* The lane's block was closed early. The mask is clear from the last word
  written before the close until the slot is found again.
* The lane is silent (see `Converter silence`_).
* The slot is re-finding its position.
* The slot was moved by a re-check, for the next beat only.
* Another lane has taken the slot over and has not been found yet.
* The slot was found again with no beat assembled since it lost its lane or
  position, for the next beat only. This happens while ``linkN_ready`` is held.

The mask bit is cleared, and the slot's data is zero, from the first beat
assembled after ``out_flush`` of its lane rises, or after a new lane for the
slot reaches the reader. The other slots carry on through all of these. A
slot that lost its lane is searched for again at each new block tag of the
lane, by the same search as at a start (see `Start rules`_), so it is normally
found at the first block that the lane closes after its restart (128 samples,
0.4 us at 320 MS/s and 6.4 us at 20 MS/s). Its sample may lie in the lane's
open block (see `Closed-block picks`_). A slot that another lane takes over,
by a new mapping or because the lane that held it leaves, is searched for at
the new lane's next block tag in the same way. A search whose lane is flushed
or restarts, or whose slot changes lanes, before its result is dropped, and
the slot waits for the lane's next tag.

At every new tag of a slot's lane the slot is re-checked. The slot is moved
only if its offset from ``linkN_time`` has changed by more than half an output
sample since the last tag. A moved slot has its mask bit clear, and its data
zero, for the next beat, so that a jump in its samples never looks like
continuous data. With every converter clock at one frequency no slot is moved
in normal operation.

Latency
~~~~~~~

The reader reads each slot's current word and the word after it ahead of
use, assembles beats as soon as every unmasked slot holds its word, and keeps
them in a prefetch buffer of three entries and the output register, four
beats in all. While the output register holds a beat, ``linkN_valid`` is high
and the beat is taken at the first edge at which ``linkN_ready`` is high.

When ``linkN_ready`` rises and the next beat is buffered, or its samples are
already in the ring, the beat is transferred at most 5 core cycles later
without write contention. The latency run measures 5 cycles after a stall.
When the reader has caught up with the writers, a beat is offered about 8 core
cycles after the last of its samples is written (the published pointer, the
read request, the two-cycle read, assembly and the output register), so the
5-cycle figure does not apply from that write. Each cycle in which the
reader's bank is being written adds one cycle. A lane writes a given bank at
most once every 13 core cycles at 320 MS/s.

Ready hold and overrun
~~~~~~~~~~~~~~~~~~~~~~

While ``linkN_ready`` is low the ring writers go on. The ring of each lane
holds 1,024 samples in 8 blocks of 128, and blocks are numbered modulo 16
with the lap bit. A slot has overrun when the block that holds its writer's
last written word is 8 to 13 blocks ahead of the block of the slot's current
sample. When the writer sits exactly on a block boundary, the block being
written is taken as the one just completed. A distance of 14 or 15 blocks
means that the slot is ahead of its writer, waiting for data. The link
overruns when any active slot has.

While the writer is at most 7 blocks ahead, the slot's block is intact. A
hold that begins when the writer's newest sample lies D samples past the base
of the slot's current block therefore loses nothing if it lasts at most
1,024 − D samples. D is largest at a link's first beat after a start or a
join, before the reader has caught up with the writers:

* When a pick is decided, it lies at most one block (128 samples) behind its
  lane's newest sample. A start time older than that is stale (see `Common
  start`_), and a pick that waits for its block is decided when the block
  closes. A later link aims within a sample of an earlier one.
* The pick lies at most 127 samples past the base of its own block.
* Until the first beat, the writer goes on while the searches of the start
  run. Each reference search takes up to 120 core cycles (its own 30 and up
  to three others ahead of it), and the first read and assembly about 40. The
  third link of a start waits for three such searches, 400 cycles in all.

So D is at most 2 × 128 + ⌈400 / P⌉ samples, for a sample period of P core
cycles, and the longest hold that loses nothing is 1,024 less that. The
reference model reports D for every pick of its sweep (375 samples at most at
320 MS/s against the bound of 377):

=========  ================  ==========  ==========  ===============
Bandwidth  Sample period     D           Hold        Core cycles
=========  ================  ==========  ==========  ===============
320 MHz    3.125 ns          377         2.02 us     2,148
160 MHz    6.25 ns           317         4.42 us     4,695
80 MHz     12.5 ns           287         9.21 us     9,788
40 MHz     25 ns             272         18.80 us    19,975
20 MHz     50 ns             264         38.00 us    40,375
=========  ================  ==========  ==========  ===============

A hold of up to these figures never loses or repeats a sample, and the beats
that follow carry on at the next sample. After ``linkN_ready`` falls the
reader can still assemble up to four beats, so its current sample lies at most 5
samples past the newest written one. An overrun then needs the first word of
the block 8 ahead, at most 1,024 + 6 samples further on, and a few cycles for
the published pointer and the test. A hold longer than 1,040 samples (3,453
core cycles at 320 MS/s, 55,250 at 20 MS/s) therefore always ends in an
overrun for a link that still has an active slot. A hold between the two
figures ends either without loss or in an overrun, depending on where the
reader stood. Stale data is never delivered as current.

On an overrun the reader drops ``linkN_valid``, empties its buffer, sets its
sticky bit in ``STATUS`` and its searching bit in ``LINK_STATE``. Every slot
that was active needs a skip to the start of the block its writer is writing,
and the link skips forward by the largest of these, a whole number of output
samples along its own grid. The skip is added to the link's time over up to 11
cycles. Every slot is then searched for again from the new time. Alignment with
the other links is kept because the grid is kept, and ``linkN_time`` jumps
forward by a whole number of output sample periods.

A fixed skip of 512 samples is used in three cases only. One is a search for
the reference slot at a common start that finds the link's time overwritten
(no tag at or before it in a ring that the lane has filled since its restart,
or only one in a block that counts as overwritten, see `Closed-block
picks`_). Another is a round of searches after a start or an overrun that ends
with no slot found and with such a loss, or a time before a lane's restart,
among its results, since a searching link's time stands still. The third is
such a loss in a running link that has no active slot.

A running link that loses every slot (all its lanes restart or fall silent
together, or are taken off the link) stays running. It delivers beats at its
sample rate with every ``linkN_lane_mask`` bit clear and zero data, and
``linkN_time`` keeps moving by one output sample a beat, with the lag behind
the newest written sample that it had when the last slot was lost. Each slot
is searched for again at every new tag of its lane. A slot is found only in
data written after its lane's restart, never past a block that its lane closed
early, so a word of the previous lap is never delivered. A link that lost its
slots while 7 blocks or more behind its writers (after a long ready hold)
finds its time overwritten at those searches. It then skips 512 samples along
its grid, without an overrun, its masked beats take the new lag, and every
slot is searched for again at once. ``linkN_time`` jumps forward by 512
output sample periods, and the slots are found again at the lanes' next tags.

Boundary input
~~~~~~~~~~~~~~

A cycle in which ``linkN_boundary`` is high is a packet boundary of link N. It
reaches every lane mapped to the link in the same cycle, two core cycles after
it is sampled. Holding the input
high for several cycles is harmless, because a boundary does nothing unless a
new coefficient set is pending (see `Coefficient sets`_).


Time
----

Internal time
~~~~~~~~~~~~~

Stamps, block tags and start times are kept as a linear count of core cycles
since ``rst_core_n`` was released, modulo 2\ :sup:`32` (4.04 s), with 7
fraction bits. Differences are taken modulo 2\ :sup:`32` and are only used
over spans far shorter than 2\ :sup:`31` cycles. Block tags are stored modulo
2\ :sup:`17` cycles, twice the span of the slowest ring (54,400 cycles at
20 MS/s). A search takes only tags written since the lane's last restart, and
a lane that is disabled or silent restarts before it writes again, so a tag
that has wrapped is never taken for a recent one. A lane can spread its eight
blocks over more than 2\ :sup:`17` cycles only at codes 2 to 4, with
``adcN_valid`` low on more than half of its converter edges and never for
64 cycles, and such blocks have gaps, for which alignment is not promised.

The time of a converter sample is the time of its beat's launching
``adc_clkN`` edge plus k · 425/512 core cycles for sample k of the beat. A
beat's stamp (its ``out_beat`` cycle) lies about 10.14 core cycles after that
edge, two converter periods through capture and the FIFO write and then
about 3.5 core cycles through the synchronizer to ``out_beat``. The offset is the same for
every lane to within one core cycle, so it cancels between links. The time of
a lane output sample is the time of the converter sample at the centre of the
lane filters' response, given in *Lane data path arithmetic*, section Latency
and alignment.

A block tag is the time of the block's first sample. A block of 128 output
samples spans 128 × 2\ :sup:`code` converter beats. The tag is the mean, over
the first 128 beats of the span, of each stamp less that beat's nominal offset
(j × 425/128 cycles for beat j), plus ``LANE_DELAY_X128`` of ``dfe_pkg``. That
constant is the air time of the block's first sample against the stamp of the
beat that starts its span. It takes off the lane's filter delay and the
10.14-cycle stamp offset, and *Lane data path arithmetic*, section Latency and
alignment, gives it for every MASK_TAPS. Because 1,062.5/320 is exactly
425/128, 128 beats cover every phase of the two clocks and the one-cycle spread
of the stamps averages out. Positions inside a block, and in the open block
after the last closed one, use the sample period measured between the last two
tags.

TSF format
~~~~~~~~~~

``linkN_time``, ``START_TIME`` and ``TIME`` use the TSF format, a microsecond
count and the core cycle within the microsecond:

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
[39:11]    tsf_us        microseconds, wraps after 2\ :sup:`29` (536.9 s)
[10:0]     tsf_cycle     core cycles since the microsecond began
=========  ============  ====================================================

Both fields are zero when ``rst_core_n`` is released. The block does not know
the MAC's TSF value, so ``tsf_us`` counts ticks from the release.

``tsf_tick`` is synchronized by three flops on ``clk_core`` and its rising
edge is detected. The pulse must be high for at least 3 ns and low for at least
3 ns between pulses. Two core cycles (1.88 ns) would be enough in theory
because the synchronizer samples every 0.94 ns, and the rest covers the clock
tree's insertion delay and jitter. The microsecond begins in the core cycle
in which the edge is seen, three or four cycles after the pin edge, and the
delay is not corrected because it is common to every link.

In the cycle in which a tick is seen, with ``tsf_cycle`` = c:

==================  ===================================================================
Case                Result
==================  ===================================================================
c ≥ 531             a new microsecond: ``tsf_us`` + 1, ``tsf_cycle`` = 0
c < 531             an early tick, or a late one just after a self-started microsecond:
                    ``tsf_cycle`` = 0, ``tsf_us`` unchanged, and the current
                    microsecond is taken to begin here
no tick             after 1,062 or 1,063 cycles (alternately, 1,062 first after reset)
                    the counter starts the next microsecond itself
==================  ===================================================================

A self-started microsecond switches the next one to the other length, and a
tick makes the next self-started one 1,062 cycles long. A missed
tick therefore loses nothing, a late tick moves the phase without counting a
microsecond twice, and an early tick moves the phase without skipping one.

``linkN_time`` is converted from internal time with the start cycles of the
current microsecond and the 7 before it, rounding to the nearest core cycle. A
tick seen with c < 531 moves the start of the current microsecond, so a time
just before that tick can show ``tsf_cycle`` above 1,062. A time older than
the oldest of the 8 is counted back from it in
microseconds of 1,062.5 cycles, which can be off by one microsecond only if a
tick in that span was missed, early or late. A start time in the future is
converted forward from the current microsecond in the same way.


Registers
---------

The register block is an AXI4-Lite slave on ``clk_cfg`` with 12-bit byte
addresses and 32-bit data. Every access gets an OKAY response. Unmapped
addresses read 0 and ignore writes. Byte enables are honoured. Bits not listed
read 0.

=======  ==============  ======  ===========  ================================================
Offset   Name            Access  Reset        Contents
=======  ==============  ======  ===========  ================================================
0x000    ID              RO      0x0DFE0001
0x004    CONTROL         RW      0            bit 0 start, bit 1 stop
0x008    START_TIME_LO   RW      0            start time [31:0]
0x00C    START_TIME_HI   RW      0            [7:0] start time [39:32]
0x010    LANE_CFG0..7    RW      0x00000030   at 0x010 + 4L: bit 0 enable, [5:4] link
                                              (3 = none), [9:8] slot
0x040    LINK_CFG0..2    RW      0            at 0x040 + 4N: bit 0 enable, [6:4] bandwidth
                                              code, [31:16] puncture bitmap
0x050    STATUS          W1C     0            [7:0] FIFO overflow per lane, [18:16] reader
                                              overrun per link
0x054    LINK_STATE      RO      0            [2:0] link running, [10:8] link searching
                                              (see below)
0x058    TIME_LO         RO                   current time [31:0]
0x05C    TIME_HI         RO                   [7:0] current time [39:32]
=======  ==============  ======  ===========  ================================================

CONTROL
  Writing 1 to bit 0 starts every enabled link at ``START_TIME`` (see
  `Start rules`_), including links that are already running, which restart.
  The bit reads 1 until every link of the start has decided its reference
  sample or has been deferred for want of a ready lane, or until a stop. Writing 1 to bit 1 clears the enable bit of every
  ``LINK_CFG``, which stops every link and cancels a start. Bit 1 reads 0.
  Writing 0 to either bit does nothing.

LANE_CFG
  A lane is enabled when bit 0 is 1 and its link field is not 3. An enabled
  lane runs and fills its ring even if its link is disabled or it lost its
  slot, at its link's bandwidth. A change of the bandwidth it runs at, by a
  move to another link or a write of ``LINK_CFG``, restarts the lane as a new
  enable would. A move to a link of the same bandwidth does not restart it.
  The lane then takes the new link's bitmap as a new bitmap, and its new slot
  is searched for at the lane's next block tag if that link is running.

LINK_CFG
  Bit 0 requests the link. A link enabled while other links run joins them
  by itself, against their time and without disturbing them (see `Joining
  running links`_). While no link runs, it waits with ``linkN_valid`` low for
  the next start through ``CONTROL``. A write that changes the bandwidth of an
  enabled link acts as a disable and an enable. The link stops and is left out
  of a start or join in progress. Once its lanes have restarted at the new
  bandwidth and are ready, it joins the running links, or waits for the next
  start if none runs. Codes 4 to 7 count as one bandwidth here, since all of
  them run as code 4. The bitmap is passed to every lane of the link. Bit s = 1
  means 20 MHz subchannel s is punctured.

LINK_STATE
  A searching bit is 1 while its link starts or joins, and while it runs with
  any slot that has a lane mapped but is not found (after an overrun, a
  converter reset, a silence or a lane that became ready late).

STATUS
  An overflow bit is set when lane L's ``out_overflow`` rises. The lane's own
  flag clears only with a lane reset, so after a clear the bit is set again
  only by an overflow after the lane's next reset. An overrun bit is set at
  every overrun of link N. A write of 1 clears a bit. A set and a clear of one
  bit in the same cycle leave it set.

TIME
  A read of ``TIME_LO`` latches bits [39:32] for the next read of ``TIME_HI``.

A written value reaches the lanes and readers within 4 core cycles after the
write response is given, and every lane of a link sees a new bitmap,
bandwidth or boundary in the same core cycle. A new bitmap is held three
cycles longer, so that a bitmap written just after a boundary cannot reach the
lanes ahead of that boundary.


Where requests meet
-------------------

====================================================  ==============================================
Case                                                  Outcome
====================================================  ==============================================
AXI read and write of one register in one cycle       both are accepted, and the read returns the
                                                      value before the write
AXI write address and data in different cycles        the write waits for both, then completes
Write and read of one SRAM bank in one cycle          the write wins and the read is retried in the
                                                      next cycle
Two enabled lanes mapped to one slot of one link      the lower-numbered lane is read, and the
                                                      other fills its ring but is not read
Packet boundary during a coefficient build            no swap, and the new set waits for the next
                                                      boundary after its build completes
Boundary with a set pending                           a swap is requested and done between folds,
                                                      and a second boundary does nothing
New bitmap while a set is pending                     the pending set is dropped and a new build starts
New bitmap while a build runs                         the build restarts from the new bitmap
New bitmap while a swap is requested                  the swap completes first, then the new build
                                                      starts
Boundary and new bitmap in one cycle                  the boundary is taken first, as in the two
                                                      rows above
Overrun in one slot's lane                            the whole link overruns (see `Ready hold and
                                                      overrun`_)
Searches of several slots or links at once            one slot finder serves every reader through
                                                      the tag file's one read port, granted
                                                      round-robin between readers and in slot order
                                                      within one, one search of about 30 core
                                                      cycles at a time, so a search can wait about
                                                      60 cycles for the other readers
Starts, joins, enables, disables and resets           see `Where start requests meet`_
meeting at the start control
====================================================  ==============================================

The order of a boundary and a bitmap change a few cycles apart decides which
set is used, and every lane of the link makes the same decision because they
see both in the same cycle. For example, with set A active and set B pending:

* With the boundary at cycle 0 and bitmap C at cycle 2, B is active from
  about cycle 4 and C becomes pending 192 cycles after the swap.
* With bitmap C at cycle 0 and the boundary at cycle 2, B is dropped and the
  boundary does nothing. A stays active, and C is used from the first boundary
  after its build completes.


Coefficient sets
----------------

Each lane holds an active and a shadow coefficient set. A new bitmap starts a
build of the shadow set, which takes 16 × ``MASK_TAPS`` core cycles (192 at 12
taps). When the build completes the set is pending. A boundary with the set
pending requests a swap, and the swap is done between folds, so every masking
filter output is computed wholly with one set. While no fold runs (the
converter is silent) the swap is done at once. A bitmap written with the
boundary starts its build once that swap is done. The first output
with the new set is that of the first sample to enter the masking filter 4 or
more core cycles after a cycle in which ``linkN_boundary`` is high (2 or more
after ``lane_boundary``, see *Lane data path arithmetic*). At reduced
bandwidths the halfband engine
blends a few outputs across the change, as *Lane data path arithmetic*
describes.

When a lane starts, it builds the set for the current bitmap and loads it
straight into the active bank before its first sample enters the filter (see
`Ports of dfe_lane`_ for the beats dropped meanwhile).

The ring readers trail the air by up to the ring depth, so the baseband sees
the change up to 3.2 us (at 320 MS/s) after the boundary it signalled in air
time. That is well inside the 16 us inter-frame gap.


Start rules
-----------

Starting a link means choosing its reference sample. A link's air time is the
time of its reference sample, which is the ``linkN_time`` of its first beat,
and the link's grid runs on from there. Every other unmasked slot carries its
lane's sample nearest ``linkN_time``, within half an output sample plus that
lane's estimate error (see `Alignment budget`_), because the lanes sample at
different phases.

Only ready lanes take part in a start. A lane is ready while it is enabled and
mapped to a slot that it has not lost, its ``out_flush`` is low, and it has
closed two full blocks (not closed early) since its last restart. A block
closes when its last sample is written, which is the lane's pipeline delay
(``LANE_DELAY_X128`` of ``dfe_pkg`` for its code) and the FIFO crossing after
the converter sent that sample's beat. A converter must therefore have sent
two blocks of beats (0.8 us at 320 MS/s, 12.8 us at 20 MS/s), plus that
delay and a few core cycles, before a start for its lane to be ready. A lane
that is not ready never holds up a start. Its slot stays masked and is searched for at each new tag of
the lane, exactly as a slot whose converter was reset.

Closed-block picks
~~~~~~~~~~~~~~~~~~

A search that places a slot estimates its target from the newest block whose
tag is at or before the target, and the period measured between that tag and
the one before it. It picks the sample nearest the target, but takes it only
when that sample lies at most 128 samples past the tag, that is, inside the
closed block or at the first sample of the next. Otherwise the search gives no
result and is repeated at the lane's next tag. Every placement of a link that
starts or joins follows this rule, from its launch until it runs: the
reference and the other slots searched with it. A reference therefore never
rests on a position extrapolated into the open block.

Every search takes only the blocks that its lane has written since its last
restart. A lane that has closed no block since its restart gives no result,
and is searched for again at its first tag. A target older than all of them, while the ring still holds a block
that the lane has not written since that restart (or since ``rst_core_n``),
lies where the lane has no sample. That does not count as overwritten. The search gives no result, and a reference keeps the
target as the link's time and is searched for again at the lane's next tags.

A search that places a slot, for a start, a join or a slot found again in a
running link, counts a block 7 or more blocks behind the block that holds its
lane's newest written word as overwritten, even though the block still has
its tag. The writer is already writing over the oldest block of the ring and
goes on into the next while a start or join completes, so a slot placed there
would overrun at its first read. A re-check of a slot that is already placed
is held only to the overrun test (see `Ready hold and overrun`_).

A running link that has caught up with its writers reads about 20 to 30
samples past the newest tag when that tag's search runs, so a slot found
again there (after its lane restarted, or a lane that became ready late)
could never meet the rule. Such a search, and the re-check of a running slot
at a new tag, may estimate into the open block. A re-check moves the slot only
when its offset has changed by more than half a sample (see `Link port`_).
Neither sets ``linkN_time``, so the open-block error of 0.50 cycles reaches
only the slot's own sample, within its link. With every converter clock at one
frequency no slot is moved in normal operation, so the budget below counts no
moves.

Common start
~~~~~~~~~~~~

Writing 1 to ``CONTROL`` bit 0 starts every enabled link at ``START_TIME``.
The start control takes the set of enabled links in the cycle the write
reaches it, and then works as follows.

#. The start waits until at least one enabled link has a ready lane. It does
   not wait for any other lane.
#. The start time is converted to internal time. A start time more than one
   block of the fastest link with a ready lane behind the newest written sample
   is stale and is replaced by the current internal time. The newest written
   sample is taken as the current time plus ``LANE_DELAY_X128`` of that link's
   code. A start time in the future is waited for with ``linkN_valid`` low.
#. When the conversion is done, the links of the start and their order are
   fixed: the enabled links that have a ready lane at that moment, fastest
   first (lowest bandwidth code), and in link order at one code. Every other
   enabled link is deferred, also when one of its lanes becomes ready during
   the start, because its target could by then have left a faster ring. A
   link is started once the link before it has decided its reference sample
   or has been deferred.
#. A link that runs when the start is written goes on with its old run until
   the start launches it, in start order. It then drops ``linkN_valid`` until
   its new reference is decided, and its first beat after that is the new
   run's, known by its ``linkN_time``.
#. A starting link's reference slot is its lowest-numbered slot with a ready
   lane when its search is launched. If that lane stops being ready before its
   pick is decided (a reset, a flush or a silence), the next ready slot of the
   link becomes the reference and searches for the same target. A link left
   without a ready slot is deferred.
#. The link's other slots are searched for from its reference time. The link
   runs, and ``linkN_valid`` can rise, as soon as its reference is decided.
   Slots whose lanes are not ready are masked until found.
#. A deferred link, including one with no lane mapped to it, has
   ``linkN_valid`` low, and a running one stops. It joins the running links
   when one of its lanes is ready (see `Joining running links`_).

``CONTROL`` bit 0 reads 1 until every link of the start has decided its
reference or has been deferred.

Let W\ :sub:`XY` be one output sample of the slower of links X and Y,
(425/128 cycles) << max(code\ :sub:`X`, code\ :sub:`Y`). Links are counted
in start order, and only those that decide their reference count. A link
deferred after its search was launched does not, so the next one aims as it
would have:

#. The first link aims at the start time.
#. The second link aims at the first link's reference time.
#. The third link aims at the middle of the window in which it lies within
   W\ :sub:`XY` of both started links. The window's edges are taken relative
   to the first link's reference time in 1/128 cycles, and the middle is rounded
   down to a 1/128 cycle.

For three links at one rate the third aims at the midpoint of the first two.
Aiming it at the first link alone is not enough, because the second and third
could then sit half a sample on either side of the first, a whole sample
apart.

The fastest-first order keeps every target inside its ring. A pick waits for
its block to close, which at 20 MS/s takes up to 6.4 us, while a 320 MS/s ring
holds only 3.2 us. Were a 20 MS/s link started first, a 320 MS/s link would
then aim at a time already overwritten. Started fastest first, no link waits
for a slower link's decision, so each target is at most about one block of
its own link old when its pick is decided.

After ``rst_core_n`` alone the stored start time is ignored, because the
internal time and ``tsf_us`` restarted from zero and the stored time may lie
minutes ahead. Every link whose enable bit is set is started as by a
``CONTROL`` start from the current internal time, as soon as one of them has a
ready lane, and the others join as their lanes become ready.

Joining running links
~~~~~~~~~~~~~~~~~~~~~

A link joins by itself when it is enabled, has a ready lane, is neither running
nor part of a start in progress, and at least one other link runs. A link runs
from the decision of its reference until it is disabled, stopped, reset or
given a new bandwidth. With no link running, an enabled link waits for the
next ``CONTROL`` start. A join never touches the running links: their beats,
masks and ``linkN_time`` carry on without a gap or a jump.

The start control keeps an offset for every running link, its reference time
less the reference time of the first link of the start it came from that
decided its reference (0 for that link). The join works as follows.

#. The join reference R is the running link with the slowest bandwidth, the
   lowest-numbered at one code. The join waits while R is overrun, searching
   after an overrun, or running with its reference slot masked, and R is
   picked again if it stops meanwhile. The time T of the next beat that R will
   assemble is then taken.
#. Every other running link M gets the point T plus its offset less R's
   offset, moved by whole nominal samples of M until it lies within half a
   sample of M from T.
#. The joining link aims at T if R runs alone. With two running links it aims
   at the middle of the window in which it lies within W\ :sub:`XY` of T and of
   the other link's point, computed as for a third link at a start. Its
   reference slot is chosen as at a start, and its pick is decided on closed
   blocks.
#. If the joining link's reference lane no longer holds the target (no tag at
   or before it in a ring that the lane has filled since its restart, or only
   one in a block that counts as overwritten, see `Closed-block picks`_), T is
   moved on by 128 samples of R and the joining link is launched again at
   once, after the same wait for R as in the first step. A step of 128 samples
   of R is a whole number of samples of every running link, because R is the
   slowest. A target that has not been written yet is waited for.
#. Once decided, the link runs, and its offset is R's offset plus its
   reference time less T.

Two links that can join at once join one at a time in start order, and the
second counts the first as running once its reference is decided. A joined
link starts at about R's lag behind the writers, or nearer if T had to be moved
on. Its pick waits for its block to close, so its first beat has D within the
bound of `Ready hold and overrun`_ when R has caught up with its writers, and
its ready hold without loss is 1,024 − D samples in any case.

Where start requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

===================================================  ==============================================
Case                                                 Outcome
===================================================  ==============================================
``CONTROL`` start while a start is in progress       the write has no further effect, and the start
                                                     in progress completes
``CONTROL`` start while a link joins                 the join is dropped, and every enabled link,
                                                     the joining one included, restarts with the
                                                     new start
Link enabled during a start                          it joins once the start has completed
Link disabled while it starts or joins               it is left out with ``linkN_valid`` low, and
                                                     the start goes on with the next link
Join reference R disabled during a join              the join goes on with the T and the offsets
                                                     already taken
Lane becomes ready while its link starts             it can be the reference if the link's search
                                                     has not been launched, and is otherwise found
                                                     at its next tags. A link that had no ready
                                                     lane when the start's links were fixed stays
                                                     deferred and joins after the start
Reference lane reset or flushed before its pick      the next ready slot becomes the reference with
                                                     the same target, or the link is deferred
``CONTROL`` stop during a start or join              every link stops, and the start or join is
                                                     cancelled
``rst_cfg_n`` during a start or join                 every link is disabled, which cancels both
``rst_core_n`` during a start or join                every link stops, and the enabled links start
                                                     again after the release as described above
===================================================  ==============================================


Alignment budget
~~~~~~~~~~~~~~~~

Links are promised that the reference samples of every pair of links lie
within W\ :sub:`XY` of each other in true time, for all three links together,
after a common start. Beats are paired by count from the start, scaled by
rate: beat k of link X pairs with the beat of link Y that carries the sample
k · P\ :sub:`X` / P\ :sub:`Y` samples after Y's first, where P is each link's
sample period. At equal rates beat k pairs with beat k. For example, beat 16
of a 320 MS/s link pairs with beat 1 of a 20 MS/s link, and no other beat of
the faster link has a partner. Inside one link, every unmasked slot's
sample lies within half an output sample of ``linkN_time`` plus that lane's
estimate error, so within half a sample plus two lanes' errors of the true time
of the reference sample. A slot other than the reference can therefore lie
further than W\ :sub:`XY` from another link's slots.

A pick lies within half an output sample of its target in estimated time.
Estimated and true times differ by the errors below.

==================================================  ===========
Error of one lane's estimated sample time            Core cycles
==================================================  ===========
beats stamped one cycle late, at most 8 of the 128   0.0625
in a block (those within 50 ps of a core edge)
fraction rounding and clock jitter                   0.04
tag error, the sum of the two rows above             0.1025
sample at most 128 samples past its tag, the tag     0.3075
plus up to 128/128 of the period error from two
tags (every reference, see `Closed-block picks`_)
sample in the open block, up to 255/128 of it        0.51
(re-checks, and slots found again in a running
link)
==================================================  ===========

A beat's stamp can slip by one cycle only when its pointer change reaches the
synchronizer within 50 ps of a core edge. That window is the first flop's setup
and hold time at SS together with the skew between the paths of the pointer
bits, and the layout must keep the two within 50 ps. The lane's stamp window
check (``make check-stamp-lane``) measures the skew on the routed lane over
both directions of every bit, each less its first flop's clock offset from the
mean of the pointer's four, and adds the worst setup and hold time. It also
prints the read pointer's window, which is not held to the limit because that
pointer sets no stamp. A beat lands every 425/128 cycles, so at most 8 of a
block's 128 beats fall in the window, and the reference model sweeps with that
aperture (0.0625 cycle).

Let e = 0.3075 cycles be the pick error, r = 2/128 cycle the rounding of a
target and of the measured period, and P\ :sub:`1`, P\ :sub:`2` the sample
periods of the second and third links in start order. Then:

* The second link lies within P\ :sub:`1`/2 of the first in estimated time,
  so within P\ :sub:`1`/2 + 2e + r in true time.
* The third link's window has half-width h = min(W\ :sub:`02`, W\ :sub:`12`,
  (W\ :sub:`02` + W\ :sub:`12` − P\ :sub:`1`/2 − r)/2), and its middle lies at
  least h inside the window of each started link. The third link therefore lies
  within W − h + P\ :sub:`2`/2 + 2e + r of each of them, for its own W.

At 320 MS/s (W = P = 425/128 = 3.32 cycles) the first two links differ by at
most 1.66 + 0.615 + 0.016 = 2.29 cycles. The window has h = 2.48, so the third
link lies within 3.32 − 2.48 + 1.66 + 0.63 = 3.13 cycles of both, against 3.32.
The margin is P\ :sub:`1`/4 − 2e − r, which is smallest with the second link at
320 MS/s, and the bound holds for every mix of codes and every start order:

=================  ==================  ==================  ==================
Codes in start     first and second    first and third     second and third
order              (cycles)            (cycles)            (cycles)
=================  ==================  ==================  ==================
0, 0, 0            2.29 of 3.32        3.13 of 3.32        3.13 of 3.32
1, 1, 1            3.95 of 6.64        5.62 of 6.64        5.62 of 6.64
4, 4, 4            27.19 of 53.13      40.48 of 53.13      40.48 of 53.13
0, 0, 4            2.29 of 3.32        28.03 of 53.13      28.03 of 53.13
0, 1, 2            3.95 of 6.64        8.94 of 13.28       8.94 of 13.28
=================  ==================  ==================  ==================

Were a reference allowed in the open block (e = 0.51), the third link would
reach 3.54 cycles at 320 MS/s, more than one sample.

Joins are not covered by this promise. After a join, the joining link's first
beat pairs with the beat of R that carries T, and later beats pair by count
from there as above. The joining link picks its reference as a second or
third link does, so it lies within the bound above of where R's and M's grids
say they are. But a running grid moves by the reference lane's measured
period at every beat, and how far it drifts from its reference samples' true
times over a long run, with the port's ready pattern, is not derived here. A
join therefore keeps every running link as it is and aims at their grids,
and the reference model sweeps common starts only.

The reference model checks this bound, but does not prove it (see *Lane data
path arithmetic*, section Link alignment budget). Its self-test recomputes the
bound for every mix and order, and a sweep over random converter phases and
over phases that put each reference at the edge of its window must stay within
it. The testbench checks every pair of links at every block, with the
converter clocks at different phases.

Closed-block picks cost start delay and ring depth. A pick waits at most
until its block closes, one block of its lane after its target plus the lane's
pipeline delay and the search (about 30 core cycles, and up to about 90 while
other readers search). A common start therefore decides its last link within
about one block of the slowest started link after the start time, 0.4 us at
320 MS/s and 6.4 us at 20 MS/s. When a pick is decided it lies about one
block behind its lane's newest written sample (at most 129 samples in the
model, half a sample more for a link whose target came from another lane),
which `Ready hold and overrun`_ takes from the lossless hold.

Slot positions are recomputed from the newest tag at every block, so their
errors do not accumulate. Alignment holds only while every converter clock has
the same frequency.


Converter silence
-----------------

An enabled lane that sees no beat for 64 core cycles (about 19 beat periods)
is flushed. ``out_flush`` rises, the ring writer closes the lane's block
early, and the slot's mask bit is cleared. When beats return the lane restarts
(``out_start``) with its active coefficient set and a fresh tag, and its slot
is searched for again at each new tag of the lane.
Gaps in ``adcN_valid`` shorter than 64 core cycles are not silence.


Resets
------

Each clock domain has its own reset input, asserted asynchronously. Every
reset synchronizer ends in two plain flops in its own domain, and every
synchronous reset and handshake gate is taken from that output, so handshake
outputs change only just after an edge of their own clock. They fall by the
second edge of that clock after the reset input falls, and rise no earlier
than the fifth edge after it rises. No port accepts a transfer while
the logic behind it is in reset. Converter beats that arrive while the capture
side is held by either reset are dropped without an overflow.

=================  =========================================================================
Reset              Effect alone
=================  =========================================================================
``rst_core_n``     Lanes, ring writer, readers and time base clear. A copy in every adc
                   domain also clears capture and the FIFO write side, so both Gray pointers
                   restart together and no stale beat or false overflow appears.
                   ``linkN_valid`` is low, and ``linkN_ready`` and ``linkN_boundary`` are
                   ignored. Registers keep their values. After the release the links restart
                   as under `Start rules`_.
``rst_cfg_n``      Registers return to their reset values, so every lane and link is
                   disabled and the links stop. The AXI ready and valid outputs are low.
                   ``clk_cfg`` keeps running. The divider's toggle register is cleared in
                   the first core cycle of the reset and in the first after it, which
                   closes the gate for that cycle. Each clear can stretch one low phase of
                   ``clk_cfg`` and ``clk_cfg_out`` by one core cycle (from 1.41 to
                   2.35 ns), and never shortens a phase or cuts a pulse. The core logic and
                   time base run on.
``adcN_rst_n``     Lane N's capture and FIFO write side clear. A copy synchronized on
                   ``clk_core`` clears the FIFO read side and flushes the lane's core side.
                   ``out_flush`` rises 9 to 13 core cycles after ``adcN_rst_n`` falls (two
                   or three converter periods through the converter-side synchronizer,
                   then the core-side one). A beat written before the capture side saw
                   the reset may still be stamped, as part of the old start.
                   The ring writer closes lane N's block early and its next block gets a fresh
                   tag. Lane N's slot is masked until re-found. Other lanes carry on.
=================  =========================================================================

A transfer at an edge before the handshake outputs fall is complete. An access
presented in the first cycle after a release waits, with its valid held, until
the ready output rises and is then handled normally. The bench applies each
reset alone in mid-traffic and makes an access in the first cycle after each
release.

In shift mode (``test_mode`` = 1) every reset synchronizer output is held
inactive so that shifting is not disturbed.
