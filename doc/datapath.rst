Lane data path arithmetic
=========================

Each lane turns the converter's 1,280 MS/s complex stream into one complex 16-bit sample stream at the link's bandwidth. Two fixed halfband decimators bring the rate to 320 MS/s, the masking filter removes the punctured 20 MHz subchannels, and the halfband engine decimates further for channels narrower than 320 MHz. Every operation below is exact integer arithmetic, so the RTL must match the Python reference model (model/dfe_model.py) bit for bit. The coefficients are designed by model/gen_tables.py, which writes them into the generated package ``dfe_tables_pkg``. We never edit that package by hand.

Number formats
--------------

Every sample is a complex pair of two's complement integers, I and Q, and I and Q always go through identical arithmetic. Only the rounding shift and the saturation narrow a value. Every adder and accumulator before them is wide enough that it never wraps, so the sums are exact whatever width the RTL chooses above the minimum given here.

Two operations are used at every stage output.

.. list-table::
   :header-rows: 1

   * - operation
     - definition
   * - round(a, k)
     - (a + 2^(k-1)) >> k, with an arithmetic shift (round half up, so -2.5 becomes -2)
   * - sat(v, N)
     - v limited to the range -2^(N-1) to 2^(N-1) - 1

Sample order
------------

A converter beat carries four samples, and sample k of the beat sits in bits [24k+23:24k] with I in the low 12 bits. Sample 0 is the earliest. We number the input stream from the lane start, so beat b carries input samples x[4b] to x[4b+3]. Beat 0 is the first beat that the lane keeps after a start (enable rise, either reset end, flush end). Beats that arrive while the lane is held or builds its first coefficient set (about 200 core cycles) are dropped, so the decimation phase of every stage is fixed relative to beat 0 and not to the converter stream.

Stages
------

The halfband filters all use the same decimation rule. Output m of a stage is

   y[m] = sat(round(sum over j of h[j] * x[2m+1-j], k), N)

so output m is complete when input 2m+1 arrives. The odd inputs meet the non-zero side taps (even j) and the even inputs meet only the centre tap h[(L-1)/2], which is 2^12 in every halfband. The masking filter does not decimate. Its output n is

   z[n] = sat(round(sum over t of c[t] * y[n-t], 9), 16)

with the complex product (c_re y_re - c_im y_im) + i (c_re y_im + c_im y_re). The table gives the exact widths.

.. list-table::
   :header-rows: 1

   * - stage
     - input
     - coefficients (dfe_tables_pkg)
     - taps
     - sum needs
     - k
     - output
     - gain
   * - HB1, 1,280 to 640 MS/s
     - 12 bit
     - ``HB1_COEF``, 14 bit
     - 11
     - 26 bit
     - 11
     - 14 bit
     - 4
   * - HB2, 640 to 320 MS/s
     - 14 bit
     - ``HB2_COEF``, 14 bit
     - 11
     - 28 bit
     - 13
     - 14 bit
     - 1
   * - masking filter, 320 MS/s
     - 14 bit
     - built from ``MASK_BASIS_RE`` and ``MASK_BASIS_IM``, 12 bit
     - MASK_TAPS
     - 30 bit
     - 9
     - 16 bit
     - 3.97
   * - halfband engine, each stage
     - 16 bit
     - ``ENGINE_COEF``, 14 bit
     - 19
     - 30 bit
     - 13
     - 16 bit
     - 1

The sum widths are the worst case over every input and every coefficient set. HB1 has a gain of 4 so that a full-scale converter sample fills the 14-bit word. The masking filter's gain of 2032 / 512 does the same for its 16-bit output. In the masking filter each real product of 14 by 12 bits needs 26 bits, and a complex part needs 27. The worst case sum of 16 such parts is still below 2^29, so the 30-bit accumulators (``acc_re_q``, ``acc_im_q``) never wrap for any MASK_TAPS up to 16.

Each HB1 beat gives two outputs, y1[2b] (complete at x[4b+1]) and y1[2b+1] (complete at x[4b+3]). HB2 gives one output per beat, y2[b], complete when y1[2b+1] is. The masking filter gives z[b] from beat b. The engine's first stage gives one output for every two masking filter outputs, and in general a lane at bandwidth code c (decimation D = 2^c, codes 5 to 7 act as 4) gives output m when beat D(m+1) - 1 has been taken. Code 0 bypasses the engine and z is the lane output.

Masking filter coefficients
---------------------------

The bitmap marks a punctured subchannel with a 1. Subchannel s is centred at -150 + 20s MHz in the 320 MS/s stream, so bit 0 is the lowest 20 MHz of the channel. Tap t of the filter is

   c[t] = sat(sum of BASIS[s][t] over every s whose bitmap bit is 0, 12)

separately for the real and imaginary parts. The basis entries are at most 127 in magnitude, so no sum can reach 2,047 and the saturation never acts. It is kept so that the builder's result is defined for any table. With no subchannel punctured the set is exactly 2,032 at tap ``MASK_CENTRE_TAP`` and zero elsewhere, so the filter is a pure delay. A fully punctured bitmap gives all-zero taps and a zero output.

The lane filters its samples with one set at a time. An output is computed from a single set, never a mix, because the bank swap happens at a fold start. The reference model takes the swap as an output index n_swap: outputs z[n] with n < n_swap use the old set and outputs from n_swap on use the new one, over the same delay line contents. The delay line is not cleared at a swap.

With a set pending and ``lane_boundary`` high in cycle T, the new set is used from the first sample that enters the masking filter in cycle T+2 or later. The lane map passes ``linkN_boundary`` to ``lane_boundary`` through two registers, and it holds a new bitmap back three cycles behind the boundary, so that a bitmap written just after a boundary cannot overtake it.

Start state
-----------

At a lane start every delay line (HB1, HB2, the masking filter and every engine stage) holds zeros, and the active coefficient bank holds the set built from the bitmap present at the start. A change of bandwidth code while the lane is enabled restarts it with a new build. A restart after converter silence clears the delay lines and keeps the active set. No output is suppressed, so the first lane output is y[0] of the last stage, computed with zeros standing in for every input before beat 0. At code 0 the first output comes from beat 0, and at code c from beat 2^c - 1. The first output carries ``out_start``.

Latency and alignment
---------------------

Following the centre tap back through every stage gives the input sample that an output represents. The halfbands have 11 taps and the engine 19. The masking filter's centre tap C is (MASK_TAPS - 1) / 2 rounded down (``MASK_CENTRE_TAP`` in ``dfe_pkg``), and every accepted size has its own basis centred there. Output n at any bandwidth code is then centred on input sample 4(D(n - 8) + 5 - C), which is sample 0 of beat D(n - 8) + 5 - C. At the delivered MASK_TAPS = 12, C is 5 and the filters delay the signal by 8 output samples at every bandwidth, as the two tables show.

.. list-table::
   :header-rows: 1

   * - stage
     - input rate (MS/s)
     - centre tap
     - group delay (input samples)
     - group delay (ns)
   * - HB1
     - 1,280
     - 5
     - 5
     - 3.906
   * - HB2
     - 640
     - 5
     - 5
     - 7.813
   * - masking filter, 12 taps
     - 320
     - 5
     - 5
     - 15.625
   * - engine stage i (1 to 4)
     - 320 / 2^(i-1)
     - 9
     - 9
     - 28.125 x 2^(i-1)

.. list-table::
   :header-rows: 1

   * - code
     - bandwidth (MHz)
     - D
     - output n centred on beat
     - output n complete at beat
     - filter delay (core cycles)
   * - 0
     - 320
     - 1
     - n - 8
     - n
     - 26.5625
   * - 1
     - 160
     - 2
     - 2n - 16
     - 2n + 1
     - 53.125
   * - 2
     - 80
     - 4
     - 4n - 32
     - 4n + 3
     - 106.25
   * - 3
     - 40
     - 8
     - 8n - 64
     - 8n + 7
     - 212.5
   * - 4
     - 20
     - 16
     - 16n - 128
     - 16n + 15
     - 425

The filter delay is 8D + C - 5 beats of 425/128 core cycles, and every value is exact in 7 fraction bits. ``LANE_DELAY_X128`` in ``dfe_pkg`` adds to it the 1,298/128 = 10.14 core cycles from a beat's launching ``adc_clk`` edge to its stamp, giving -(425 (8 x 2^code + C - 5) + 1,298) in 1/128 core cycle, the air time of a block's first sample against the stamp of the beat that starts its span. The pipeline from the stamp to ``out_valid`` does not enter, because tags are computed from stamps. ``dfe_pkg`` derives C and ``LANE_DELAY_X128`` from MASK_TAPS, which gives these values for the accepted sizes.

.. list-table::
   :header-rows: 1

   * - MASK_TAPS
     - C
     - filter delay (beats)
     - code 0
     - code 1
     - code 2
     - code 3
     - code 4
   * - 8
     - 3
     - 8D - 2
     - -3,848
     - -7,248
     - -14,048
     - -27,648
     - -54,848
   * - 9, 10
     - 4
     - 8D - 1
     - -4,273
     - -7,673
     - -14,473
     - -28,073
     - -55,273
   * - 11, 12
     - 5
     - 8D
     - -4,698
     - -8,098
     - -14,898
     - -28,498
     - -55,698
   * - 13, 14
     - 6
     - 8D + 1
     - -5,123
     - -8,523
     - -15,323
     - -28,923
     - -56,123
   * - 15, 16
     - 7
     - 8D + 2
     - -5,548
     - -8,948
     - -15,748
     - -29,348
     - -56,548

For example, at 16 taps an impulse on sample 0 of beat b meets only the centre taps of both halfbands and reaches the masking filter as one sample three beats later. The code 0 outputs b + 3 to b + 18 are then the 16 taps times the impulse, rounded by the filter's shift of 9, and output b + 10, on tap 7, carries the impulse's air time.

Coefficient design
------------------

The halfbands are designed as a least-squares fit refined towards equal ripple by iterative reweighting. Only the odd-offset taps are free, and their sum is held at a quarter of the scale, which gives exactly unity gain at DC and a zero at half the input rate. The quantized side taps are corrected in the largest one to keep that sum exact.

.. list-table::
   :header-rows: 1

   * - filter
     - pass band edge
     - stop band from
     - stop band
     - pass band ripple
   * - HB1
     - 160 MHz (0.125 of 1,280 MS/s)
     - 480 MHz
     - 54.1 dB
     - 0.017 dB
   * - HB2
     - 128 MHz (0.2 of 640 MS/s)
     - 192 MHz
     - 25.1 dB
     - 0.47 dB
   * - engine
     - 0.2 of its input rate
     - 0.3 of its input rate
     - 38.3 dB
     - 0.11 dB

HB2 is the weak stage. With 11 taps it cannot keep a flat pass band close to the 160 MHz channel edge and still reject what folds back onto the outer subchannels. We chose the pass band edge at 128 MHz and leave the rest to the converter's own anti-alias filter.

The basis filter of subchannel s is the least-squares fit, over the whole band, of an ideal 20 MHz pass band around its centre. That fit is the truncated sinc (1/16) sinc(m/16) modulated to the centre frequency, where m is the tap's distance from the centre tap. It is scaled by 2,032 and rounded. Because the centre sits on a whole tap, the 16 basis filters add up exactly to a delay. With an even MASK_TAPS the last tap has no mirror, so a punctured set is not exactly linear phase, although its pass band delay stays close to the centre tap. With 12 taps the filter resolves only about 27 MHz, so a single punctured subchannel is attenuated by 10.3 dB at its centre and by at least 7.9 dB within 8 MHz of it. A wider hole is deeper. With bits 4 to 7 set, the two inner subchannels are attenuated by at least 23.4 dB within 8 MHz of their centres, and the two outer ones by 7.9 dB.

Link alignment budget
---------------------

The alignment of the links is bounded by arithmetic in *Interface*, section
Alignment budget, and the model holds both that bound and a timing model of
the ring's block tags and the start rule, which checks it. The bound is in
``worst_case``: each pick lies within half a sample of its target in estimated
time and within 0.3075 cycles of it in true time, because it is taken only at
most 128 samples past its tag. ``python3 model/test_model.py`` recomputes it
for every mix of bandwidth codes and every start order, and also checks that
an open-block error of 0.51 cycles breaks it (3.54 cycles against 3.32 at
320 MS/s).

In the timing model eight converter clocks run at one frequency with random
phases. A beat's stamp is the first core edge after its pointer change plus
the synchronizer, and a change that lands within 0.0625 cycle (50 ps) before
an edge is caught by that edge or the next one at random, the window that
*Interface* states for the stamps. A tag averages the stamps over
its block and is kept to 7 fraction bits. Links 0, 1 and 2 carry lanes 0 to 2,
3 to 5 and 6 and 7 (two links carry four lanes each), and the first lane of
each link is its reference. The start falls once every lane has closed two
blocks, at a start time between one block of the fastest link behind the
newest written sample and a few samples ahead of it. The links start fastest
first by the window rule. Each pick is estimated from the newest tag at or
before its target, and is taken at the first tag at which it lies at most 128
samples past that tag, so a link may wait for its block to close. Every later
tag re-checks every position.

``python3 model/dfe_model.py`` prints the bound and then runs 1,000 starts for
each mix of bandwidths. ``--corner`` instead places each reference at the edge
of its window, and runs the single-bandwidth mixes only. ``--decision open``
allows picks in the open block, as the older rule did. Shares are of one
output sample of the slower link of each pair, and the start delay runs from
the moment every lane has closed two blocks to the last decision.

.. list-table::
   :header-rows: 1

   * - links (MHz)
     - written bound
     - worst pair of references, random phases
     - worst pair of references, window edges
     - start delay, random phases (us)
     - any two slots of different links, random phases
   * - 320/320/320
     - 0.942
     - 0.742
     - 0.762
     - 0.41
     - 1.558
   * - 160/160/160
     - 0.846
     - 0.722
     - 0.754
     - 0.84
     - 1.558
   * - 80/80/80
     - 0.798
     - 0.732
     - 0.751
     - 1.60
     - 1.630
   * - 40/40/40
     - 0.774
     - 0.745
     - 0.752
     - 3.20
     - 1.682
   * - 20/20/20
     - 0.762
     - 0.735
     - 0.750
     - 6.40
     - 1.587
   * - 20/320
     - 0.512
     - 0.499
     -
     - 6.40
     - 0.994
   * - 20/320/320
     - 0.690
     - 0.512
     -
     - 6.40
     - 1.448
   * - 320/20/320
     - 0.690
     - 0.513
     -
     - 6.40
     - 1.328
   * - 320/320/20
     - 0.690
     - 0.514
     -
     - 6.40
     - 1.453
   * - 40/160/320
     - 0.595
     - 0.554
     -
     - 3.20
     - 1.197
   * - 80/20/20
     - 0.762
     - 0.744
     -
     - 6.40
     - 1.469

No position is re-found in any run, and no pick lies more than 128 samples
past its tag. Less their common mean, the estimate errors of one lane stay
within 0.04 cycle for a tag, 0.10 inside a block, 0.16 in the open block and
0.08 for a pick, inside the written budget (0.1025, 0.3075 and 0.51). The sweep
therefore stays well inside the bound, whose margin comes from the written
errors and not from these measured ones. A pick is decided at most 129
samples behind its writer, and at a link's first beat its writer is at most
375 samples past the base of the reader's block at 320 MS/s (the bound is
377, see *Interface*, section Ready hold and overrun). The start delay is one block of the slowest link,
which is the price of deciding on closed tags. The slots other than the
references are not held to one sample, because each picks its own sample
nearest its link's reference and can sit half a sample to either side of it.

Reference model and vectors
---------------------------

``python3 model/gen_tables.py && python3 model/gen_cases.py`` regenerates the package and every vector file in tests/cases/ byte for byte. ``python3 model/test_model.py`` checks the model's filters against direct convolution and the package against the generator. The vector files are listed in tests/cases/manifest.txt.
