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
clk_cfg_out             out  1                   register clock, clk_core divided by 2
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
``clk_cfg_out``.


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

``out_beat`` pulses in the core cycle in which the synchronized FIFO write
pointer first shows a new converter beat. The pointer advances by one per beat
and the core samples it 3.3 times per beat, so every update shows exactly one
new beat. That cycle is the beat's stamp.

``out_overflow`` is set when a beat arrives at a full FIFO (the beat is dropped)
and is cleared only by either reset of the lane. ``out_flush`` is high while
``lane_enable`` is low, while the lane's core side is in either reset, and
while the converter is silent (see `Converter silence`_).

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
in a reset or an overrun. ``linkN_valid`` never waits for ``linkN_ready``.

Each beat carries one output sample per slot. The four lanes of a link run at
the link's bandwidth, and beat k+1 follows beat k by exactly one output sample
in every unmasked slot. ``linkN_time`` is the time of the beat's reference
sample, which is the sample of the lowest-numbered unmasked slot. Every other
unmasked slot holds its lane's sample nearest to that time.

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

The other slots carry on through all of these. A slot is found again once its
lane has closed two blocks since its restart, by the same search as at a start
(see `Start rules`_). At 320 MS/s that takes 256 samples (0.8 us) after the
lane restarts, and at 20 MS/s 12.8 us.

The reader re-checks every slot at each new block tag of its lane. If the
slot's offset from the link's time has changed by more than half an output
sample since the last tag, the slot is re-found. With every converter clock at
one frequency this does not occur in normal operation.

Latency
~~~~~~~

The reader keeps a prefetch buffer of four beats. While it holds a beat,
``linkN_valid`` is high and the beat is taken at the first edge at which
``linkN_ready`` is high. When the buffer is empty and the samples of the next
beat are already in the ring, the beat is offered (``linkN_valid`` high) at
most 5 core cycles after ``linkN_ready`` rises, or after the last of those
samples is written, whichever is later. Each cycle in which the reader's bank
is being written adds one cycle. A lane writes a given bank at most once every
13 core cycles at 320 MS/s.

Ready hold and overrun
~~~~~~~~~~~~~~~~~~~~~~

While ``linkN_ready`` is low the ring writers go on. The ring of each lane
holds 1,024 samples in 8 blocks of 128. The reader has overrun when a writer
begins the block that holds the reader's next unread word, one lap ahead. The
block being written is lost to the reader, so a reader can trail its writers
by at most 7 blocks (896 samples). At a start the reader may begin up to one
block (128 samples) behind the writers (see `Start rules`_). The longest hold
that loses nothing is therefore 1,024 − 128 − 128 = 768 samples:

=========  ================  ==========  ===============
Bandwidth  Sample period     Hold        Core cycles
=========  ================  ==========  ===============
320 MHz    3.125 ns          2.4 us      2,550
160 MHz    6.25 ns           4.8 us      5,100
80 MHz     12.5 ns           9.6 us      10,200
40 MHz     25 ns             19.2 us     20,400
20 MHz     50 ns             38.4 us     40,800
=========  ================  ==========  ===============

A hold of up to these figures never loses or repeats a sample, and the beats
that follow carry on at the next sample. A hold longer than 1,040 samples
(3,453 core cycles at 320 MS/s, 55,250 at 20 MS/s) always ends in an overrun.
A hold between the two figures ends either without loss or in an overrun,
depending on where the reader stood. Stale data is never delivered as current.

On an overrun the reader drops ``linkN_valid``, sets its sticky bit in
``STATUS`` and its searching bit in ``LINK_STATE``, and skips forward along its
own time grid (its time advances by whole output samples) to the first beat
whose samples all lie in the block being written. It then resumes. Alignment
with the other links is kept because the grid is kept, and ``linkN_time``
jumps forward by a whole number of output sample periods.

Boundary input
~~~~~~~~~~~~~~

A cycle in which ``linkN_boundary`` is high is a packet boundary of link N. It
reaches every lane mapped to the link in the same cycle. Holding the input
high for several cycles is harmless, because a boundary does nothing unless a
new coefficient set is pending (see `Coefficient sets`_).


Time
----

Internal time
~~~~~~~~~~~~~

Stamps, block tags and start times are kept as a linear count of core cycles
since ``rst_core_n`` was released, modulo 2\ :sup:`32` (4.04 s), with 7
fraction bits. Differences are taken modulo 2\ :sup:`32` and are only used
over spans far shorter than 2\ :sup:`31` cycles.

The time of a converter sample is the stamp of its beat plus k · 425/512 core
cycles for sample k of the beat. The time of a lane output sample is the time
of the converter sample at the centre of the lane filters' response, given
in *Lane data path arithmetic*, section Latency and alignment. The offset from
a beat's launching ``adc_clkN`` edge to its stamp is the same for every lane to within
one core cycle (two adc cycles for capture and the FIFO write, then three or
four core cycles through the synchronizer), so it cancels between links.

A block tag is the time of the block's first sample. It is the mean over the
block's beats of each stamp less that beat's nominal offset from the first,
plus the lane's fixed delay for its bandwidth (``LANE_DELAY_X128``, in 1/128 core cycle). Because
1,062.5/320 is exactly 425/128, one block covers every phase of the two clocks
and the one-cycle spread of the stamps averages out. Positions inside a block,
and in the open block after the last closed one, use the sample period measured
between the last two tags.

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
last 8 microseconds, rounding to the nearest core cycle. A tick seen with c <
531 moves the start of the current microsecond, so a time just before that
tick can show ``tsf_cycle`` above 1,062. A time older than the oldest of the 8 is counted back from it in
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
0x058    TIME_LO         RO                   current time [31:0]
0x05C    TIME_HI         RO                   [7:0] current time [39:32]
=======  ==============  ======  ===========  ================================================

CONTROL
  Writing 1 to bit 0 starts every enabled link at ``START_TIME`` (see
  `Start rules`_). The bit reads 1 until every enabled link is running, or
  until a stop. Writing 1 to bit 1 clears the enable bit of every
  ``LINK_CFG``, which stops every link and cancels a start. Bit 1 reads 0.
  Writing 0 to either bit does nothing.

LANE_CFG
  A lane is enabled when bit 0 is 1 and its link field is not 3. An enabled
  lane runs and fills its ring even if its link is disabled or it lost its
  slot. A change of link, or of the link's bandwidth, while the lane is
  enabled restarts the lane as a new enable would.

LINK_CFG
  Bit 0 requests the link. A link enabled while other links run joins them as
  described under `Start rules`_. The bitmap is passed to every lane of the
  link. Bit s = 1 means 20 MHz subchannel s is punctured.

STATUS
  An overflow bit is set when lane L's ``out_overflow`` rises. The lane's own
  flag clears only with a lane reset, so after a clear the bit is set again
  only by an overflow after the lane's next reset. An overrun bit is set at
  every overrun of link N. A write of 1 clears a bit. A set and a clear of one
  bit in the same cycle leave it set.

TIME
  A read of ``TIME_LO`` latches bits [39:32] for the next read of ``TIME_HI``.

A written value reaches the core logic within 4 core cycles after the write
response is given, and every lane of a link sees a new bitmap, bandwidth or
boundary in the same core cycle.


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
Boundary with a set pending                           a swap is requested and done at the next fold
                                                      start, and a second boundary does nothing
New bitmap while a set is pending                     the pending set is dropped and a new build starts
New bitmap while a build runs                         the build restarts from the new bitmap
New bitmap while a swap is requested                  the swap completes first, then the new build
                                                      starts
Boundary and new bitmap in one cycle                  the boundary is taken first, as in the two
                                                      rows above
Overrun in one slot's lane                            the whole link overruns (see `Ready hold and
                                                      overrun`_)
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
pending requests a swap, and the swap is done at the next start of a fold, so
every masking filter output is computed wholly with one set. The first output
with the new set is the first whose fold starts at least 4 core cycles after
``linkN_boundary`` was sampled high. At reduced bandwidths the halfband engine
blends a few outputs across the change, as *Lane data path arithmetic*
describes.

When a lane starts, it builds the set for the current bitmap and loads it
straight into the active bank before its first sample enters the filter. Beats
that arrive while the lane is disabled, held or building this first set are
dropped from the FIFO without an overflow, and the lane runs from the first
beat after the build.

The ring readers trail the air by up to the ring depth, so the baseband sees
the change up to 3.2 us (at 320 MS/s) after the boundary it signalled in air
time. That is well inside the 16 us inter-frame gap.


Start rules
-----------

A link is started by ``CONTROL`` bit 0 with its ``LINK_CFG`` enable set. Once
every live mapped lane of every enabled link has closed two blocks since its
own start, the start time is converted to internal time and the readers start
in link order. A lane that is in reset or silent at that moment is left out,
and its slot joins later by re-finding. At 320 MS/s two blocks take 0.8 us and
at 20 MS/s 12.8 us.

The start time must lie no more than one block (128 samples) behind the newest
written sample of any mapped lane. An older start time is stale and is
replaced by the current internal time. A start time in the future is waited
for with ``linkN_valid`` low.

The links are aligned as follows. Let P\ :sub:`X` be link X's output sample
period and W\ :sub:`XY` the longer of P\ :sub:`X` and P\ :sub:`Y`.

#. The lowest-numbered link that can start picks its sample nearest the start
   time.
#. Each further link X picks its sample nearest the middle of the window in
   which it lies within W\ :sub:`XY` of every link Y already started.

For two links this is the sample nearest the first link's sample. For three
links at one rate it is the sample nearest the midpoint of the first two.
Picking the third link nearest the first alone is not enough, because the
second and third could then sit half a sample on either side of it, a whole
sample apart.

A link that starts while others run (a late enable, a link whose lanes were
all silent, or a link after an overrun) joins them by rule 2, using the
running links' current times.

After ``rst_core_n`` alone the stored start time is ignored, because the
internal time and ``tsf_us`` restarted from zero and the stored time may lie
minutes ahead. Every link whose enable bit is set restarts from one new common
time, the current internal time at the moment every live mapped lane has
closed two blocks.

Links at different bandwidths start the same way. A 20 MS/s lane closes a block
only every 6.4 us, while a 320 MS/s ring holds only 3.2 us, so the position of
a start time inside a 20 MS/s lane's open block is extrapolated from its last
closed tag and the measured period.

Alignment budget
~~~~~~~~~~~~~~~~

The sample a link picks lies within half an output sample of its target in
estimated time. Estimated and true times differ by the tag error:

==================================================  ===========
Error of one lane's estimated sample time            Core cycles
==================================================  ===========
beats stamped one cycle late, at most 8 of the 128   0.06
in a block (those within 50 ps of a core edge)
fraction rounding and clock jitter                   0.04
tag error, the sum of the two rows above             0.10
sample inside a block, the tag plus up to 127/128    0.30
of the period error from two tags
sample in the open block, up to 255/128 of it        0.50
==================================================  ===========

At 320 MS/s (3.32 cycles per sample) the first two links differ by at most
1.66 + 2 × 0.30 = 2.26 cycles. A third link lies within 0.75 × 3.32 = 2.49
cycles of both in estimated time, so at most 2.49 + 0.60 = 3.09 cycles in true
time. Every pair is within one output sample of the slower link of the pair.
The budget applies to the reference samples, whose times are the links'
``linkN_time``. The bench checks it with the converter clocks at different
phases, for every pair of links, at every block. Inside one link, every
unmasked slot lies within half an output sample plus 0.60 cycles of the
reference, because the lanes sample at different phases. An extrapolated 20 MS/s position (0.50 cycles)
is small against half of its output sample (26.6 cycles).

Positions are recomputed from the newest tag at every block, so the errors do
not accumulate. Alignment holds only while every converter clock has the same
frequency.


Converter silence
-----------------

An enabled lane that sees no beat for 64 core cycles (about 19 beat periods)
is flushed. ``out_flush`` rises, the ring writer closes the lane's block
early, and the slot's mask bit is cleared. When beats return the lane restarts
(``out_start``) with a fresh tag, and its slot is re-found after two blocks.
Gaps in ``adcN_valid`` shorter than 64 core cycles are not silence.


Resets
------

Each clock domain has its own reset input, asserted asynchronously. Every
reset synchronizer ends in two plain flops in its own domain, and every
synchronous reset and handshake gate is taken from that output, so handshake
outputs change only just after an edge of their own clock. The output falls
just after the second edge after the input falls, and rises just after the
fifth or sixth edge after the input rises. No port accepts a transfer while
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
                   ``clk_cfg`` keeps running. The divider is cleared in the first core cycle
                   of the reset and in the first after it, each of which can stretch one low phase of ``clk_cfg`` and
                   ``clk_cfg_out`` by one core cycle but never shortens one. The core logic
                   and time base run on.
``adcN_rst_n``     Lane N's capture and FIFO write side clear. A copy synchronized on
                   ``clk_core`` clears the FIFO read side and flushes the lane's core side.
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
