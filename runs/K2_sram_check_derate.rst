K2: the SRAM's setup and hold checks derated by 10%
===================================================

The top's constraints derated the SRAM macro with ``-cell_delay`` alone,
which scales its delay arcs and leaves its timing checks at the typical view's
50 ps. Both modes now also carry ``set_timing_derate -cell_check`` on
``fakeram_256x64``, at 1.10 early and late. OpenSTA scales a setup check by
the late factor and a hold check by the early one. We saw that on a register
driving the macro's ``we_in``, where the library setup time went from 50 to
55 ps with ``-late 1.10`` alone and the hold time from 50 to 55 ps with
``-early 1.10`` alone, the same in the layout program. A global derate without
``-cell_check`` leaves both at 50 ps.

We timed the routed top of commit 4f5b543 (DEF sum 7459e08cbc8b) with the
sign-off command (``--only slack``, both modes, SS, TT and FF), once with the
constraints of 4f5b543 and once with the new ones. The top was laid out
against the placed lane's views. Both runs read the routed lane's views,
which ``make abstract-lane`` copies in once ``make views-lane`` has written
them, so they time the lane that is handed off. The SRAM figures below are the worst of the
1,184 setup and 1,184 hold checks at the 16 macros' inputs::

    before  func SS  setup  +157.3 ps  u_ring_bank.u_bank[2].u_macro/addr_in[5] from u_link_reader0.request_word_q[6]
    before  func FF  hold    +13.0 ps  u_ring_bank.u_bank[13].u_macro/wd_in[16] from u_ring_writer.g_lane[6].word_low_q[16]
    after   func SS  setup  +152.3 ps  u_ring_bank.u_bank[2].u_macro/addr_in[5] from u_link_reader0.request_word_q[6]
    after   func FF  hold     +8.0 ps  u_ring_bank.u_bank[13].u_macro/wd_in[16] from u_ring_writer.g_lane[6].word_low_q[16]

=======  ======  ====================  ====================  ====================  ====================
Mode     Corner  Setup before          Setup after           Hold before           Hold after
=======  ======  ====================  ====================  ====================  ====================
func     SS      +157.3 ps             +152.3 ps             +69.5 ps              +64.5 ps
func     TT      +368.5 ps             +363.5 ps             +33.8 ps              +28.8 ps
func     FF      +485.1 ps             +480.1 ps             +13.0 ps              +8.0 ps
shift    SS      +8944.4 ps            +8939.4 ps            +69.5 ps              +64.5 ps
shift    TT      +9155.6 ps            +9150.6 ps            +33.8 ps              +28.8 ps
shift    FF      +9272.2 ps            +9267.2 ps            +13.0 ps              +8.0 ps
=======  ======  ====================  ====================  ====================  ====================

Every SRAM check moves by exactly the 5 ps that the derate adds, and none goes
below zero, so the margin is met without a new layout. The flow reads the same
constraints and sees the larger checks in its hold repair at FF, where the
8.0 ps lies under its 10 ps hold margin, so the next layout will repair those
inputs towards 10 ps. No flow setting was changed.

Not checked
-----------

Both runs fail the slack check at the lane boundary, by the same paths with
and without the change: setup -87.5 ps (``u_lane7/out_valid`` into a tag
entry's clock gate) and -172.1 ps (``u_lane7/scan_out[1]`` to ``scan_out[15]``)
at func SS, and hold -96.4 ps (``u_lane_map.lane_bitmap_q[72]`` to
``u_lane4/lane_bitmap[8]``) at every corner. The top was placed and repaired
against the placed lane's views, and these paths are timed here against the
routed lane's, so they are left to the new layout. The sign-off command's ``sdc`` check
passed on the new constraints (29 of 29 items, in 48 minutes after the slack
check's 18.5). No layout was run with the new constraints.
