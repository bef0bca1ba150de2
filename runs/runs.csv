run,date,commit,level,stage reached,MASK_TAPS,cells,area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,note
L1,2026-12-20,(first RTL snapshot),dfe_lane,detailed placement,12,28174,,58.0,+41.0,0,,0,,first full lane through placement; ideal clocks
L2,2026-12-20,(first RTL snapshot),dfe_lane,detailed placement,16,30539,,59.2,+8.2,0,,0,,accumulate path u_mask_fir product_q to acc_re_q is the worst
S1,2026-12-20,88e2d1f,dfe_lane,synthesis,8/12/13/14/16,22820/25346/27075/27362/29436,3407/3760/4007/4044/4332,,,,,,,MASK_TAPS sizing; 12 is nearest 26000
L3,2026-12-20,925cd7c,dfe_lane,detailed placement,12,25346,4406,59.3,+29.1,0,,0,,lane RTL as committed; ideal clocks
T0,2026-12-20,78a3895,dfe_top,synthesis,,46733 -> 39995,,,,,,,,top's own logic before and after one shared tag read port and a smaller time converter
T1,2026-12-20,(top flow first run),dfe_top,detailed placement,,58809,19128,56.3,-1005.4,-23900,-761.5,0.099,,every failing endpoint at a lane pin; scan_in and rst_core_n checked against adc_clkN
T2,2026-12-20,dd59a69 (top RTL still under change),dfe_top,detailed placement,,45870,17402,52.9,+74.3,0,-8.0,0,,lane crossings bounded and scan arcs cut from the lane view; ideal clocks
B1,2026-12-20,e332f26,dfe_top,bench,12,,,,,,,,,all eight runs pass; mutants 17 of 30 (all) and 15 of 20 (control)
L4,2026-12-20,cf2500a,dfe_lane,routed GDS and sign-off,12,29851,4617,62.8,+30.7 (sign-off +34.8),0,+8.7 FF (sign-off +8.3),0,0,clock trees 214.5-230.6 ps skew 16.1 ps; hold buffers 4.10%; SLVT 9.9%; no accumulator offset needed
T3,2026-12-20,94018ac (RTL of f15b218),dfe_top,routed,,71120,9473,53.7,+12.5,0,+4.4 FF (shift -34.9),0,0 router markers,clk_cfg 486-496 ps against 420; SRAM pins 86-91 ps early; hold buffers 5.55%; SLVT 11.4%
B2,2026-12-20,bb17733,dfe_top,bench and mutants,12,,,,,,,,,nine runs pass; mutants 24 of 30 (all) and 19 of 20 (control)
C1,2026-12-20,8865123,dfe_top,coverage,12,,,,,,,,,lines 97.2% branches 96.3%
T4,2026-12-20,47edb84 (RTL of 1ca3f33),dfe_top,routed,,,,53.6,+14.3 (sign-off +24.6),0,+9.7 FF (shift -57.6 at sign-off),0,0 router markers,clk_cfg 369-394 ps; SRAM pins 105-109 ps early; hold buffers 5.27%; SLVT 13.7%
T5,2026-12-20,09cff49 (RTL of 329249e),dfe_top,routed,,71649,9548.7,53.7,+31.1 (sign-off +37.5),0,+9.8 FF (sign-off +9.4 all modes),0,0 router markers,clk_cfg_out held low in test mode; axi_awvalid left unbuffered by repair (sign-off electrical)
W1,2026-12-20,09cff49 (layout of T4),dfe_top,whole sign-off,,,,,,,,,,stopped by the out-of-memory killer after 3 h 22 min in routing and IR; gatesim failed at random start values; slack and mutants open
T6,2026-12-21,a02ffc6 (RTL of a76c8a4),dfe_top,routed,,70012,9446.3,53.7,+32.9,0,+9.8 FF,0,0 router markers,port buffers restored after repair; clk_cfg 399-407 ps; SRAM pins 78-84 ps early; hold buffers 5.38% (HB cells 9.13%); SLVT 11.9%
L5,2026-12-21,bed0de4 and a02ffc6 (RTL of a76c8a4),dfe_lane,clean checkout to sign-off,12,,,,,,,,,SIGNOFF PASS 27 checks; routed DEF identical to L4's
B3,2026-12-21,8b7d6d6,dfe_top,bench,12,,,,,,,,,bench run start_reset fails (review item D4); coverage and mutants cannot run while it fails
W2,2026-12-21,624172b (layout of T6 from a clean checkout),dfe_top,whole sign-off,,,,,,,,,,see runs/W2_top_signoff.rst
W3,2026-12-21,db029ec (layout of T6),dfe_top,whole sign-off,,,9446.3,,+45.5 (sign-off),0,+8.0 (sign-off),,0 (sign-off drc),SIGNOFF FAIL on record only (no dfe_top row in runs/signoff.csv); bench coverage mutants gatesim open on the D4 rows; 3 h 15 min; see runs/W3_top_signoff.rst
L7,2026-12-21,7e38d62 (clean checkout),dfe_lane,clean checkout to sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks on the commit with the top's D4 fix; figures equal to L4's; layout and views in 6 minutes at 8 threads; sign-off 33 minutes
T8,2026-12-21,7e38d62 (RTL of 1947589; clean checkout),dfe_top,routed,,73114,9769.2,53.7,+16.2,0,+6.2 FF,0,0 router markers,D4 fix; outline 472.716 x 337.770 um from the new netlist; clk_cfg 389-395 ps; SRAM pins 102-104 ps early; hold buffers 4.88% (HB cells 9.67%); SLVT 15.0%; see runs/T8_top_d4.rst
W5,2026-12-21,7e38d62 (layout of T8 from a clean checkout),dfe_top,whole sign-off,,41952,9769.2,53.2 (sign-off),+23.4 (sign-off),0,+5.4 (sign-off),,0 (sign-off drc),SIGNOFF OPEN: 28 checks passed and mutants open at 25 of 30 (pending); run with --record which wrote the top's rows in runs/signoff.csv; IR 1.87%; 189.1 mW; 3 h 42 min; see runs/W5_top_signoff.rst
H1,2026-12-21,e6a2a3c,dfe_top,routed,,73114,9769.2,53.7,+16.2,0,+6.2 FF,0,0 router markers,the flow of e6a2a3c at 4 threads; every stage's DEF equal to T8's; HB cells 9.67% of which 4.88 points from hold repair; see runs/H1_top_hold_cells.rst
H2,2026-12-21,84e8cce,dfe_top,routed,,70155,9631.0,53.7,+12.2 (+17.1 sign-off),0,+3.8 FF (+4.4 sign-off),0,0 router markers,HB cells left to hold repair alone; 42505 synthesized cells; HB cells 4.82% (4.81% from hold repair); SLVT 7.9%; clk_cfg 389-397 ps; SRAM pins 97-100 ps early; sign-off slack and electrical pass; see runs/H1_top_hold_cells.rst
H3,2026-12-21,84e8cce less the synthesis bar,dfe_top,routed,,70404,9611.7,53.6,+12.3,0,+1.0 FF,0,0 router markers,layout fix on T8's netlist; HB cells 5.47% (5.46% from hold repair); SLVT 9.3%; clk_cfg 408-412 ps; SRAM pins 78-81 ps early; see runs/H1_top_hold_cells.rst
B6,2026-12-21,d6a480b,dfe_top,bench coverage and mutants,12,,,,,,,,,eleven runs pass with the new overload run; mutants 26 of 30 (all) and 19 of 20 (control); coverage 98.2% lines and 97.5% branches; 24.5 s and 35.7 s of simulation in two bench checks; see runs/B6_mutants.rst
B4,2026-12-21,2575d67 (the bench on the RTL of e6a2a3c),dfe_top,bench,12,,,,,,,,,align_corners passes (worst pair 0.735 sample); start_control fails in all four cases since the start waits for every mapped lane and a link enabled alone waits for CONTROL; kept out of the bench list (make start-runs); see runs/B4_start_bench.rst
B5,2026-12-21,3d0ee05,dfe_top,bench and synthesis,12,43933 (synthesis),,,,,,,,new start control: bench 24 of 24 (start_control and align_corners included; worst pairs 0.710 and 0.735 sample); synthesis estimate +5 ps; not laid out; see runs/B5_start_rtl.rst
T9,2026-12-21,15a93d1 (RTL of 8a1aa12),dfe_top,routed,,70952,9666.0,53.7,+12.7,0,+7.0 FF,0,0 router markers,divider as a clock gate; own clock check: skew across the hierarchy 41.2 ps (298.2 in T8) but clk_cfg 44 to 70 ps from its neighbours (FAIL over 60); clk_cfg 382-399 ps; SRAM pins 79-82 ps early; hold buffers 5.13% (HB cells 8.92%); SLVT 9.0%; see runs/T9_top_divider_gate.rst
T10,2026-12-21,0706ec3 (RTL of 8a1aa12),dfe_top,routed,,70349,9581.2,53.6,+19.0,0,+9.5 FF,0,0 router markers,register block reset synchronizer in the block and clk_cfg goal 410 ps; own clock check PASS: skew across the hierarchy 52.1 ps; clk_cfg 401.0-404.3 ps and -6.8 to +10.7 ps from its neighbours; SRAM pins 116-120 ps early; gate enable setup +609 ps; hold buffers 4.47% (HB cells 8.48%); SLVT 8.6%; see runs/T10_top_register_block.rst
T11,2026-12-21,e81d3aa (clean checkout),dfe_top,routed,,70870,9800.2,53.8,+19.8,0,+7.8 FF,0,0 router markers,first layout with the new start control and the divider gate and HB cells for hold alone; 43469 synthesized cells; HB cells 4.00%; SLVT 8.8%; SRAM pins 74-76 ps early; sign-off structure check found the register block's flops stitched without a lockup latch; see runs/T11_top_merged.rst
T12,2026-12-21,260fc4c (clean checkout of e81d3aa and the scan fix),dfe_top,routed,,71685,9713.6,53.7,+6.1,0,+8.3 FF,0,0 router markers,register block chains behind one lockup latch each again; own checks all pass: skew across the hierarchy 44.2 ps; clk_cfg 409.1-412.9 ps; SRAM pins 110-112 ps early; flat timing +12.4/+10.7/+9.2 ps; HB cells 4.47%; SLVT 9.1%; utilization 53.1% placed; see runs/T12_top_lockup.rst
L8,2026-12-21,aee0deb (clean checkout; lane layout of e81d3aa),dfe_lane,clean checkout to sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 28 checks with record passing; layout byte for byte that of L7 under the fixed outline; an earlier run on e81d3aa failed record alone on the bench's link figure (3.16 against 3.30) before the workload window waited for the readers to catch up; 11.44 mW; IR 0.32%
W6,2026-12-21,260fc4c (layout of T12; function group at 4b5bd0c),dfe_top,sign-off checks in groups,,43469,9713.6,,+12.4 (sign-off),0,+7.6 (sign-off),,,21 checks passed and none failed: bench mutants (26 of 30) coverage equiv rtl structure crossings gatesim slack electrical lvs placement macros grid power ir (1.75%); clocks sdc constrained exceptions routing drc not finished when the work landed; no verdict; see runs/W6_top_signoff.rst
B7,2026-12-21,752459d (RTL of cb8a223),dfe_top,bench,12,,,,,,,,,start_control case deferred_first (link 0 deferred after its launch) passes: worst pair 0.526 sample and link 1 0.941 ns from the start time; its planted fault (the deferred link counted as decided) fails it with links 1 and 2 1057 ns apart; outside the bench list (make start-runs); see runs/B7_deferred_first.rst
B8,2026-12-22,44bfd56,dfe_top,bench coverage and mutants,12,,,,,,,,,twelve runs pass; mutants 28 of 30 (all) and 19 of 20 (control) with new checks in overload (lanes 3 and 4 drop the same beats) and bandwidth_mix (link 2's window middle 1/32 cycle past a midpoint); survivors 5 (equivalent) 19 and 111; coverage 96.97% lines and 95.65% branches; 39.6 s of simulation; see runs/B8_mutants.rst
B9,2026-12-22,aac8214 (clean checkout),dfe_top,bench coverage and mutants,12,,,,,,,,,the bench of B8 with the deferred_first case beside it: 24 of 24 bench items; mutants 28 of 30 (all) and 19 of 20 (control); coverage 96.97% / 95.65%; 41.9 s of simulation under load; link latency 4 cycles; see runs/B8_mutants.rst
L9,2026-12-22,cb8a223 (clean checkout; make signoff),dfe_lane,clean checkout to sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks with --record; layout byte for byte that of L8; 11.44 mW; IR 0.32%; see runs/W7_make_signoff.rst
W7,2026-12-22,cb8a223 (clean checkout; make signoff),dfe_top,clean checkout to sign-off,,43445,9713.6,53.1,+12.4 (sign-off),0,+7.6 (sign-off),0,0 (sign-off drc),SIGNOFF PASS 29 checks with --record; layout byte for byte that of T12; own checks pass but link latency which looked for the CI run's log and passed on this run's log by hand; 5 h 3 min; IR 1.75%; 189.3 mW; see runs/W7_make_signoff.rst
L10,2026-12-22,b70e264 (lane files of W7),dfe_lane,release probe,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),signoff --release: SIGNOFF PASS 28 checks with the record compared; see runs/W7_make_signoff.rst
B10,2026-12-22,3c410ed (RTL of cb8a223),dfe_top,bench,12,,,,,,,,,start_control case join_overwritten (320 MS/s link 1 joins 20 MS/s link 0 held 5.6 us behind lane 4) passes: target past lane 4's ring; one relaunch; link 1 starts 132 samples of link 0 after its first beat and 1.883 ns off its grid; its planted fault (T not moved on) fails it with link 1 never running; outside the bench list (make start-runs); see runs/B10_join_overwritten.rst
C1,2026-12-22,0dd6317 (lane files of W7),dfe_lane,own stamp window check,12,,,,,,,,,FIFO write pointer window at SS on the routed lane 49.1 ps (skew 14.3 setup 15.1 hold 19.6) within the 50 ps; read pointer 72.2 ps printed and not held since it sets no stamp (failed on dc40a99 which held it); 5 fF planted on write pointer bit 2 gave 141.2 ps and failed as it must; about 55 s on 2 threads; see run record C1
B11,2026-12-22,b03ffca (RTL of cb8a223),dfe_top,bench,12,,,,,,,,,start_control case join_tail (320 MS/s link 1 joins 20 MS/s link 0 whose next beat lies 952 samples behind lane 4 in the oldest block of its ring) fails on the RTL: decided on that block's last-lap tag without a relaunch; overrun in link 1's first running cycle (STATUS 0x00020000); link 1 starts 130 samples of link 0 after its first beat and 23.294 ns off its grid; with T one block further in it passes; case join_wait (link 0's reference lane in reset at the enable) passes with link 1 off for 1500 cycles and fails on its planted fault; make start-runs 38.4 s with join_tail the one miss; see run record B11
L11,2026-12-22,51dec8f (clean checkout; make signoff --release),dfe_lane,clean checkout to sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),release 1.0: SIGNOFF PASS 27 checks with the record compared (18 of 18); lock not applicable in the run and passed alone afterwards; 11.44 mW; IR 0.32%; see runs/W8_release.rst
W8,2026-12-22,51dec8f (clean checkout; make signoff --release),dfe_top,clean checkout to sign-off,,43445,9713.6,53.1,+12.4 (sign-off),0,+7.6 (sign-off),0,0 (sign-off drc),release 1.0 (tag v1.0): SIGNOFF PASS 29 checks with the record compared (19 of 19); lock not applicable in the run and passed alone afterwards; every own check passed with link latency 4 cycles; figures those of W7; 3 h 6 min; IR 1.75%; 189.3 mW; see runs/W8_release.rst
K1,2026-12-23,53dd66e (routed top and lane of 4f5b543),dfe_top and dfe_lane,hand-off SDC check,12,,,,,,,,,hand-off SDC stands alone: port references written in as register pins found one session per mode and corner; plain sta session against sign-off slack runs within 0.88 ps at every port (top 0.62 ps); copies with the ideal-clock reference of 4f5b543 fail with gaps up to 313 ps (func) and 597 ps (shift); see runs/K1_handoff_sdc.rst
K2,2026-12-23,330178e (routed top of 4f5b543),dfe_top,sign-off slack,,,,,-172.1 (sign-off),,-96.4 (sign-off),,,SRAM setup and hold checks derated by 10%: worst SRAM setup +157.3 to +152.3 ps (func SS) and hold +13.0 to +8.0 ps (FF) in both modes; sdc check passes; slack fails at the lane boundary with and without the change since the top was laid out against the placed lane's views; see runs/K2_sram_check_derate.rst
B12,2026-12-23,681c488 (repairs merged on main),dfe_top,bench,12,,,,,,,,,repair cases of the link readers slot finder tag file start control and lane tables: each fails on 4f5b543 and passes on the repaired RTL; on main one bench build passed 33 of 33 runs (bench list 12 start-runs 12 link-repairs 8 mask_taps 1); planted faults of each repair fail their case; see runs/B12_link_repairs.rst
T13,2026-12-23,7c203ea (repaired RTL; SRAM check derate; ECO hold trigger; clk_cfg goal 390 ps),dfe_top,sign-off checks in groups,12,44290,9992.1,53.2,+22.8 (sign-off),0,+4.7 (sign-off),0,0 (router),slack 45 of 45 and electrical pass; the static sign-off checks and the function group pass; drc gatesim power ir levels record not run; own checks pass but flat timing (shift FF hold -5.3 ps on one endpoint; pending); clk_cfg 397.2 to 399.6 ps; see runs/T13_top_repairs.rst
L12,2026-12-23,681c488 (repairs merged on main),dfe_lane,sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks with --record; lane layout that of W8 (same DEF); bench 13 of 13 with the top's repaired RTL around lane 0; mutants 28 of 30 (18 of 20 control); coverage 99.6/98.7; IR 0.32%; 11.44 mW; see runs/T13_top_repairs.rst
L13,2026-12-23,6b66308 (lane RTL as L12),dfe_lane,sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks with --record on a new machine; lane DEF that of W8 and L12 (c854350bdb06); record rows equal to L12's; see runs/T14_top_gate_enables.rst
T14,2026-12-23,6b66308 (T13 layout; ECO adds an HB cell ahead of each of the 16 ring writer clock gate enables that lane out_valid drives),dfe_top,sign-off,12,44290,9993.3,53.2,+22.8 (sign-off),0,+4.7 (sign-off),0,0 (router),SIGNOFF PASS 29 checks with --record; flat timing shift FF hold +7.9 ps; every own check passes; IR 1.74%; 189.88 mW; see runs/T14_top_gate_enables.rst
L14,2026-12-24,552ce66 (lane RTL as L13; lane GDS merged again),dfe_lane,sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks with --record; lane DEF that of W8 (c854350bdb06); record rows equal to L13's; mutants 28 of 30 (18 of 20 control); see runs/T15_link_reader_repairs.rst
T15,2026-12-24,552ce66 (link reader repairs of 1a09c7f; register block trim within half a step),dfe_top,sign-off,12,44548,10104.9,53.3,+49.7 (sign-off),0,+5.2 (sign-off),0,0 (router),SIGNOFF PASS 29 checks with --record; flat timing +48.4 / +11.0 / +5.2 ps; every own check passes but the hand-off SDC's (1.61 ps against 1.0); IR 1.74%; 190.19 mW; mutants 27 of 30; see runs/T15_link_reader_repairs.rst
L15,2026-12-24,cf5ab95 (lane RTL as L14; lane GDS merged again on a new machine),dfe_lane,sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks with --record; lane DEF that of W8 (c854350bdb06); record rows equal to L14's; mutants 28 of 30 (18 of 20 control); see runs/T16_unwritten_lane.rst
T16,2026-12-24,cf5ab95 (slot finder: a time before the first sample of a lane with no tag since rst_core_n is a hole),dfe_top,sign-off,12,44467,9884.2,53.2,+26.4 (sign-off),0,+8.4 (sign-off),0,0 (router),SIGNOFF PASS 29 checks with --record; flat timing +26.4 / +9.4 / +8.9 ps; every own check passes (hand-off SDC 0.98 ps against 1.0); IR 1.69%; 189.74 mW; mutants 26 of 30; see runs/T16_unwritten_lane.rst
L16,2026-12-26,1aacc50 (lane RTL as L15; lane GDS merged again on a new machine),dfe_lane,sign-off,12,25346,4617.3,,+34.8 (sign-off),0,+8.3 (sign-off),,0 (sign-off drc),SIGNOFF PASS 27 checks with --record; lane DEF that of W8 (c854350bdb06); record rows equal to L15's; mutants 28 of 30 (18 of 20 control); see runs/T17_tagless_lane.rst
T17,2026-12-26,1aacc50 (slot finder: a search of a lane that has closed no block since its restart gives no result),dfe_top,sign-off,12,44458,9884.0,53.2,+62.5 (sign-off),0,+8.2 (sign-off),0,0 (router),SIGNOFF PASS 29 checks with --record; flat timing +48.4 / +11.3 / +9.2 ps; every own check passes (hand-off SDC 0.90 ps against 1.0); IR 1.69%; 189.81 mW; mutants 26 of 30; see runs/T17_tagless_lane.rst
