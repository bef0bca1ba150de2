S1: masking filter size
=======================

The lane's size is set by ``MASK_TAPS``, which the plan allows from 8 to 16.
We synthesized the lane at SS with LVT and SLVT cells, registers kept and the
functional constraints, at five sizes (``make synth-lane MASK_TAPS=N``, lane
RTL of commit 88e2d1f).

=========  ======  =========  ===========  ==============================
MASK_TAPS  Cells   Registers  Area (um2)   Slack by synthesis estimate
=========  ======  =========  ===========  ==============================
8          22,820  6,376      3,407        +3 ps
12         25,346  6,852      3,760        +4 ps
13         27,075  7,097      4,007        0 ps
14         27,362  7,173      4,044        +4 ps
16         29,436  7,495      4,332        +8 ps
=========  ======  =========  ===========  ==============================

The fold takes ``ceil(MASK_TAPS/3)`` taps a cycle, so 13 already pays for the
fifth product pair of every cycle and lands near 15. 12 taps gives 25,346
cells, the nearest to the plan's 26,000, so ``MASK_TAPS`` stays at 12.

The first lane RTL snapshot synthesized to 28,174 cells at 12 taps. Gating the
clocks of the filter history and coefficient storage, instead of giving each
flop an enable mux, took it to 25,346.
