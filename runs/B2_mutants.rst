B2: answering the mutant survivors
==================================

The first mutant run of the top (B1) caught 17 of the 30 mutants drawn over
all modules and 15 of 20 in control logic. Most survivors sat in lanes and
features that no run reached with a data check: every lane ran with an empty
puncture bitmap, so the masking filter was a pure delay and its upper carries
never moved, and lanes other than the bench's first few never ran below 320
MHz.

The bench now runs every lane with bitmap 0x0080 and at codes 1 to 4, routes
the clipped stretch of the vectors through all eight lanes, checks every
``linkN_time`` step to one output sample, maps two lanes to one slot,
disables lanes in mid-traffic, resets every converter for one or two cycles,
resets all eight a few tens of cycles apart, pauses two converters together,
checks the ``TIME`` registers against the 1,062/1,063 alternation, and checks
a lane's first samples after a silence restart exactly (run ``silence``).

The staggered resets and the paused pair found a design fault (D3 in the
review table): a link that lost every slot could deliver a word one lap old
with its mask bit set. It was fixed in the reader (commit 1ca3f33), and both
scenarios stay in the bench.

=======================  ===========  ===========
Draw                     B1           B2
=======================  ===========  ===========
All modules (26 needed)  17 of 30     24 of 30
Control (14 needed)      15 of 20     19 of 20
=======================  ===========  ===========

The survivors of B2 and why they stand:

====  =====================================================================
5     ``4 <= count`` of a 4-bit count reads only bits 3 and 2, so bit 1 stuck
      at 1 changes no output; the prover did not finish at this size
0     shifts the third link's window middle by 1/256 of a cycle times 2^code
19    makes one tag entry capture the same data half a cycle early
24    changes a pointer synchronizer's depth in a FIFO that never fills at
      the specified rates
12    the read side's reset always follows the write side's, so a beat taken
      early is one of those dropped while the coefficients build
13    needs an overrun timed against a silence on every slot's lane, not yet
      built
====  =====================================================================

The nine runs take 27.6 s together on an idle machine and 34.9 s on a loaded
one, against the 40 s budget.
