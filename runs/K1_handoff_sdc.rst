K1: hand-off SDC that stands alone
==================================

The hand-off SDC was a copy of ``constraints/``. That file sources the sign-off
command's ``sdc.tcl`` from its installation and takes the link and scan port
reference from it. A timing session that builds its own clocks leaves the
flow's ``clock_tree_built`` unset, so ``at_mean_arrival`` gives the clock
alone and every port budget counts from its ideal edge. ``make handoff`` now
runs the project's constraints on each routed level in OpenROAD, one session
per mode and corner as sign-off times them, and writes each reference into
the hand-off SDC as a register clock pin by name. The register is the one
whose early and late arrivals stay nearest those of each corner's choice. The
``source`` line of ``sdc.tcl`` is replaced by ``set_propagated_clock
[all_clocks]``.

The layout is the routed top and lane built from commit 4f5b543 (DEF sums
7459e08cbc8b for the top and c854350bdb06 for the lane), with the top laid out
against the placed lane's views. The sign-off runs and the hand-off both read
the routed lane's views. ``make handoff THREADS=3`` wrote the four SDC files
in 3 min 44 s::

    dfe_lane func clk_core: reference u_hb2.history_q[6][0][10]$_SDFF_PP0_/CLK, within 0.13 ps of the register nearest the mean
    dfe_lane shift scan_clk: reference u_mask_coef.g_tap[5].shadow_re_q[5]$_DFF_P_/CLK, within 0.88 ps of the register nearest the mean
    dfe_top func clk_core: reference u_lane_map.lane_bitmap_q[49]$_DFF_P_/CLK, within 0.62 ps of the register nearest the mean
    dfe_top shift scan_clk: reference u_link_reader2.lap_blocks_q[11]$_DFF_P_/CLK, within 0.51 ps of the register nearest the mean

The means of this layout are 289.2, 213.3 and 170.6 ps of ``clk_core`` at
the top at SS, TT and FF (410, 306 and 247 ps on W5's layout), and in each
session the register nearest the mean was the one that sign-off's own run
chose at that corner.

The check
---------

``make check-handoff-sdc`` times each level, mode and corner in OpenROAD's
``sta``. It reads the hand-off netlist, SPEF and SDC, the kit's Liberty and,
at the top, the SRAM's view and the hand-off lane Liberty, and creates
nothing. It then compares the worst slack of every endpoint that a port path
reaches (outputs, and endpoints whose worst path starts at an input) with
sign-off's figure from ``signoff run ... --only slack``, within 1 ps. The
kit's sequential Liberty is read without the condition on the clock gates'
CLK to GCLK arc, as sign-off reads it. With the stock files, ``sta`` passes no
clock through a gate whose SE is held at 1, so in shift mode the lane's
reference register had no clock and no port path of that mode was timed.

A first version searched the paths from each input port. At the top in shift
mode it had not finished after 30 minutes, because ``clk_core`` is a plain
input there and reaches the reference pin through the clock mux. The check
now lists every endpoint, as sign-off does. A first choice of one register
for all corners by its mid arrival, taken from the layout program's own
timing, left port slacks 1.98 ps from sign-off's at top shift SS, because the
two registers' early and late arrivals differ by more than their mid
arrivals do.

Results
-------

On the sign-off runs ``build/signoff/top_slack`` (with the SRAM check derate
of K2) and ``build/signoff/lane_slack``, ``make check-handoff-sdc
THREADS=4`` passed in 1 min 19 s::

    level     mode  cn  paths  setup ps   hold ps  largest gap ps
    dfe_lane  func  SS    318      34.8      41.6    +0.07  max out_data[16]
    dfe_lane  shift FF    320     665.9      17.6    +0.88  max bandwidth_q[1]$_DFF_P_/D
    dfe_top   func  SS   3357    -172.1      76.7    -0.41  max link2_data[108]
    dfe_top   func  FF   3359      95.5      39.9    +0.62  max link0_data[24]
    dfe_top   shift TT   1881    5164.5      30.9    +0.51  min link1_data[17]
    hand-off SDC port slacks against sign-off, within 1.0 ps: PASS (0 faults)

``make check-handoff-sdc-fault`` takes the reference pins out of copies of the
hand-off SDC and must fail. It did, in 1 min 27 s, with 11,968 faults. The
constraints of 4f5b543, read as they stand in the same session, gave the same
figures to the tenth of a ps::

    dfe_top   func  SS   3357    -172.1      76.7  -313.18  max scan_out[19]
    dfe_top   shift SS   1894    4990.9      43.6  +597.09  max u_link_reader0.u_prefetch_buffer.out_time[21]$_DFFE_PP_/D
    hand-off SDC port slacks against sign-off, within 1.0 ps: FAIL (11968 faults)

=========================================  ======  =========  ============  ============
Worst link port slack, top func            Corner  Sign-off   Hand-off SDC  4f5b543 SDC
=========================================  ======  =========  ============  ============
output setup (``link2_valid``)             SS      +140.3 ps  +139.9 ps     -172.9 ps
output setup (``link2_valid``)             FF      +290.3 ps  +291.0 ps     +107.5 ps
output hold (``link0_time[19]``)           SS      +89.0 ps   +89.3 ps      +354.2 ps
input hold (``u_lane_map.boundary_q[0]``)  SS      +76.7 ps   +76.4 ps      -188.6 ps
=========================================  ======  =========  ============  ============

=======================================  ===========  ============  ============
Largest gap to sign-off, every corner    Ports        Hand-off SDC  4f5b543 SDC
=======================================  ===========  ============  ============
top func                                 link, scan   0.62 ps       313.2 ps
top shift                                every port   0.51 ps       597.1 ps
lane func                                north edge   0.13 ps       223.0 ps
lane shift                               every port   0.88 ps       260.9 ps
=======================================  ===========  ============  ============

Ports counted from a clock pin (converters, AXI) are unchanged and agree
within 0.01 ps.

Not checked
-----------

The gap rests on finding a register near each corner's choice. The lane's
shift mode has no register within 4.4 ps of its mean at SS, and the best
single register there is 0.88 ps from sign-off, so a new layout can exceed
the 1 ps, and the check then fails. The SDC was not read by a commercial
timer, and a session on a machine without the sign-off command was not tried. The
sign-off runs fail their slack check at the lane boundary for the reason
given in K2, which does not touch these comparisons.
