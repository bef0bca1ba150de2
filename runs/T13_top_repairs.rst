T13: the top laid out again with the repaired RTL and the derated SRAM checks
============================================================================

T13 lays the top out again from commit 7c203ea, which holds the repairs of
run B12, the SRAM check derate of run K2 and two flow changes that this run
needed. The lane's netlist is unchanged at ``MASK_TAPS`` 12 (its synthesis
gives the same file as on 4f5b543), so its layout is that of W8 (DEF SHA-256
c854350b...). The lane's views were written from it, one corner a session,
and the top was laid out against them (``make gds-lane views-lane``, then
``make gds-top``; from the tree on at 5 threads, figures equal to those of
the same stages at 6 threads).

A first layout of the same RTL and SDC (before 003146c) met the flow's timing
but gave two misses. Sign-off's slack check failed shift-mode hold at SS by
2.8 ps (``scan_in[17]`` to ``u_regs.aw_addr_q[2]``), where the flow read
+0.6 ps, so the ECO stage did not run. The ECO now repairs hold wherever it
comes within half the hold margin (commit 003146c). The register block's
clock reached 420.0 to 422.9 ps routed against its 420 ps limit, 17 ps more
than the tree's estimate (405.6 ps), where earlier layouts grew by about 7 ps.
A goal of 400 ps left the tree as it was, because one round of trim buffers
crossed both goals; at 390 ps (commit 7c203ea) the tree gives 384.2 to
387.0 ps and the routed layout 401.7 to 404.2 ps.

=====================================  ==================  ==================
Figure                                 W8 (51dec8f)        T13 (7c203ea)
=====================================  ==================  ==================
Synthesized cells                      43,445              44,290
Cell area (final)                      9,713.6 um2         9,992.1 um2
Utilization, placed (own check)        53.1%               53.2%
Setup, worst (sign-off, func SS)       +12.4 ps            +22.8 ps
Hold, worst (sign-off, FF)             +7.6 ps             +4.7 ps
Slack items (sign-off)                 45 of 45            45 of 45
``clk_cfg`` insertion (own check)      409.1 to 412.9 ps   397.2 to 399.6 ps
Register block against core            +12.0 to +40.4 ps   +23.2 to +46.3 ps
SRAM clock offsets (own check)         110.3 to 111.7 ps   96.5 to 98.4 ps early
Skew across the hierarchy              44.2 ps             53.7 ps
``clk_core`` insertion, every sink     328.8 to 464.5 ps   354.9 to 474.6 ps
HB cells (top)                         4.47%               5.29%
SLVT share (top)                       9.1%                7.9%
Flat timing, hold at shift FF          +9.2 ps             -5.3 ps (miss)
Router markers, antenna violations     0, 0                0, 0
=====================================  ==================  ==================

Sign-off on this layout (each group in its own run, not one whole run)::

    make slack-top THREADS=5          PASS slack 45 of 45, PASS electrical 13 of 13 (17 min)
    signoff run signoff/dfe_top.toml --only design,size,structure,equiv,rtl,crossings,placement,macros,
        grid,routing,corners,parasitics,clocks,sdc,constrained,exceptions,lvs,goals -j 5 --out build/signoff/top_static
    make function-top THREADS=3       lock, design, bench, coverage, mutants

The static group passed 16 checks (size, structure, design, equiv, rtl,
placement, lvs, crossings, grid, macros, parasitics, corners, routing,
clocks, sdc, constrained, exceptions among them), and its goals check failed
only because a run without the bench measures no bench figures. The function
group passed lock and design and had not ended when this record was written.
The hand-off SDC check (``make check-handoff-sdc`` against L12 and the slack
group) passed, every port within 0.88 ps of sign-off. Not run on this
layout: drc, gatesim, power, ir, levels and record, and the sign-off command
as one whole run (about 2 h 10 min here), so the top is not signed off on
this layout.

The own checks (``make checks-layout``) passed but one. Flat timing across
both levels misses shift-mode hold at FF by 5.3 ps on one endpoint, lane 4's
``out_valid`` into the ring writer's clock gate enable
(``u_ring_writer.g_lane[4].u_low_gate.u_icg/ENA``). Timed by the lane's
Liberty view, as sign-off and the ECO do, the path has at least 4.7 ps, so no
repair saw it. It stands in ``signoff/pending`` as ``flat_timing_top``. The
routed DEF has SHA-256 77303de7c94ca039... The skew schedule
(``doc/skew_schedule.rst``) and the routed picture are drawn from this run.
