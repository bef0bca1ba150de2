T14: hold cells at the ring writer's clock gate enables, and both levels signed off
==================================================================================

T14 is the layout of T13 with one change in the top's ECO stage (commit
6b66308): an HB2 cell ahead of each of the 16 clock gate enables of the ring
writer that the lanes' ``out_valid`` drive. The RTL, the constraints and every
stage before the ECO are those of T13; from scratch at 8 threads on this
machine the lane's DEF came out as W8's (SHA-256 c854350bdb06...) and the
top's routed stage as T13's (the final DEF of T13, 77303de7c94c..., before the
change). The top's final DEF now has SHA-256 81f4a72758a3ab6d...

Why the enables
---------------

On T13 the own flat timing check missed shift-mode hold at FF by 5.3 ps, from
lane 4's ``out_valid`` register to ``u_ring_writer.g_lane[4].u_low_gate.u_icg/ENA``.
The flow's timing, by the lane's Liberty view, read that path at +168.4 ps.
The cause is the view, not the wires. In shift each lane's registers take
``scan_clk`` from the lane's ``scan_clk`` pin through the lane's own clock
mux. The view is written in func, so it has no arc from that pin, and in shift
the top's timing counts the lane's outputs from ``clk_core``, which the top's
own clock mux also feeds from ``scan_clk``, along a longer branch. On T13 at
FF the view put lane 4's ``out_valid`` at its pin at 491.8 ps; the flat
netlists put it at 352.0 ps, 139.8 ps earlier. The enables that it drives
have their clocks late in the top's tree (427 to 432 ps), so they are the
thinnest of these paths. Flat timing at shift FF, on T13::

    u_ring_writer.g_lane[4].u_low_gate.u_icg/ENA    -5.3 ps   (view: +168.4 ps)
    u_ring_writer.g_lane[0].u_low_gate.u_icg/ENA    +5.8 ps   (view: +155.9 ps)
    u_ring_writer.g_lane[4].u_high_gate.u_icg/ENA   +5.9 ps   (view: +179.0 ps)
    u_ring_writer.g_lane[2].u_low_gate.u_icg/ENA    +6.9 ps   (view: +156.8 ps)

and the other twelve above the flow's hold margin of 10 ps. Every enable has
232 ps or more of setup slack at func SS (the view models func, so that
figure stands), so the ECO stage puts one HB2 cell ahead of all 16, each
inserted at its enable pin and routed by the router's incremental step. The
repair of the ECO stage could not have found them, since it reads the same
view. The integration notes say how shift timing across the lane boundary is
covered.

Figures
-------

=====================================  ==================  ==================
Figure                                 T13 (7c203ea)       T14 (6b66308)
=====================================  ==================  ==================
Cells (final, top)                     73,998              74,014
Cell area (final)                      9,992.1 um2         9,993.3 um2
Setup, worst (sign-off, func SS)       +22.8 ps            +22.8 ps
Hold, worst (sign-off, FF)             +4.7 ps             +4.7 ps
Slack items (sign-off)                 45 of 45            45 of 45
Flow's slack, routed (setup / hold)    +17.3 / +4.0 ps     +17.3 / +4.0 ps
Flat timing, hold at shift FF          -5.3 ps (miss)      +7.9 ps
Flat timing, hold at func FF           +4.7 ps             +4.7 ps
Flat timing, setup at func SS          +22.8 ps            +22.8 ps
HB cells (top, own check)              5.29%               5.31%
SLVT share (top)                       7.9%                7.9%
Router markers, antenna violations     0, 0                0, 0
=====================================  ==================  ==================

The clock trees are those of T13, and the own clock check gives the same
figures (skew across the hierarchy 53.7 ps, ``clk_cfg`` 397.2 to 399.6 ps,
SRAM clocks 96.5 to 98.4 ps early). The shift FF flat figure is now an SRAM
write-data pin (``u_ring_bank.u_bank[0].u_macro/wd_in[37]``), and the func FF
one ``u_ring_bank.u_bank[11].u_macro/wd_in[44]``; both rest on the SRAM's
typical view.

Runs
----

On this layout, in this order (the pieces of ``make signoff``, run one by one
because the lane's layout was unchanged)::

    make THREADS=8 gds-lane views-lane             lane DEF c854350bdb06... (as W8)
    make THREADS=8 gds-top                         top as T13, then again with the ECO change
    make THREADS=8 SIGNOFF_FLAGS=--record signoff-lane
    make -k THREADS=4 checks-layout                every own layout check PASS
    make THREADS=4 handoff
    make THREADS=4 slack-top                       PASS slack 45 of 45, electrical
    make THREADS=4 HANDOFF_CHECK_LANE=build/signoff/lane_full check-handoff-sdc
    make THREADS=8 SIGNOFF_FLAGS=--record signoff-top
    make check-latency CHECK_LATENCY_LOG='build/signoff/top_full/bench/run.test=latency.log'

Lane (run L13): ``SIGNOFF PASS dfe_lane: 27 passed`` in 6,366 s, beside the
other runs. Its record rows came out equal to those of L12, so
``runs/signoff.csv`` did not change for the lane.

The own checks (``make checks-layout``) passed, 16 of 16: scan shift (2 of 2
lane chains, 20 of 20 top chains), four-state reset of both levels, hold
buffers (lane 4.39%, top 5.31%), Vt mix (9.9%, 7.9% SLVT), clock trees of
both levels, the lane's stamp window (49.1 ps of 50), flat timing of both
levels, the floorplan checks and the ring writer's tag bench. The hand-off SDC
check passed, every port slack within 0.88 ps of sign-off's.

Top (run T14): ``SIGNOFF PASS dfe_top: 29 passed`` in 14,132 s, with the
levels check reading L13's PASS. Slack 45 of 45 (setup +22.754 ps, hold
+4.689 ps), bench 24 of 24, gatesim 24 of 24, mutants 28 of 30 (19 of 20 in
control logic; survivors 5, 19 and 102), coverage 3 of 3, drc 3 of 3, lvs 7
of 7, ir 2 of 2 (VDD 1.74%), power 11 of 11 (189.88 mW), goals 4 of 4. Its
figures were written to ``runs/signoff.csv`` with ``--record``. The latency
check on its bench log passed (4 cycles, limit 5).
