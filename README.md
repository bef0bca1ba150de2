# hanksite-dfe

hanksite-dfe is the receive digital front end of a tri-band Wi-Fi 7 access
point. Eight converter lanes enter on the south edge at 1,280 MS/s. Each is
captured, decimated by two fixed halfbands, filtered by a puncture-aware
masking filter and, below 320 MHz, by a folded halfband engine, all inside its
own hardened partition (`dfe_lane`, placed eight times). The top level
(`dfe_top`) writes the lane outputs into a ring of 16 SRAM macros, tags every
block with its sample time, and delivers three time-aligned links of 128-bit
beats to the baseband receivers on the north edge. It is built in ASAP7 at
1,062.5 MHz.

![dfe_top routed (run T17)](doc/images/dfe_top_routed.png)

The picture shows the routed top of run T17 with its signal nets: the eight
lanes along the south edge, the keep-out at the south-west corner, and the
SRAM array of facing pairs around the reader channel, with the top's own
cells and the north band of link outputs and registers.

## Targets and results

Release 1.0 is commit 51dec8f (tag v1.0), signed off at both levels in the
release run W8 (`runs/W8_release.rst`). Main now carries repairs of the link
readers, slot finder, start control and lane tables (run B12), the SRAM check
derate (K2), a hand-off SDC that stands alone (K1), the link reader's repairs
for a held port (T15), the slot finder's mend for a lane with no tag since
`rst_core_n` (T16), and its search of a lane that has closed no block since
its restart (T17). Its layout is run T17, the top laid out again from the RTL
of commit 1aacc50 with the flow of 552ce66 (`runs/T17_tagless_lane.rst`). The
figures below come from that layout and from the runs named in each row: the
lane's whole sign-off run L16 and the top's whole sign-off run T17, both with
`--record` on the RTL of 1aacc50, and the own checks (`make checks-layout`) on
the T17 layout. Rows named B12 come
from the bench runs of that record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Lane size | about 26,000 cells | 25,346 cells at MASK_TAPS 12 | L16 | met |
| Top's own logic | about 15,000 cells (estimate); sign-off's size check at most 1.5 times the planned cells | 44,458 synthesized cells (the sign-off record counts 44,434) | T17 size check | passes the size check, far over the estimate |
| Lane setup / hold, sign-off's timing | 0 ps | +34.8 ps / +8.3 ps | L16 | met |
| Lane clk_core insertion / skew | 595 ps with the top's tree / 80 ps | 214.3 to 230.4 ps in the lane / 16.1 ps | own check on T17 | met |
| Lane hold buffers, Vt mix | at most 8%, SLVT at most 35% | 4.39% of cell area in HB cells, 9.9% SLVT | own checks on T17 | met |
| Lane static IR drop | 1% | 0.32% | L16 | met |
| Top static IR drop, from the bumps | 2% | 1.69% (VDD) | T17 | met |
| Top setup / hold, sign-off's timing | 0 ps | 45 of 45 slack items, every mode and corner: +62.5 ps (func SS) / +8.2 ps (FF) | T17 | met |
| Top setup / hold, flow's timing | 0 ps | +13.9 ps / +6.4 ps (shift SS), both modes | T17 | met |
| clk_core skew across the hierarchy, every register, scheduled endpoints aside | 100 ps | 43.2 ps | own check on T17 | met |
| clk_core skew within a lane | 80 ps | 16.1 ps | own check on T17 | met |
| clk_core insertion, every sink | 595 ps | 296.1 to 449.7 ps | own check on T17 | met |
| clk_cfg insertion from the clk_core port | 420 ps | 402.8 to 405.8 ps | own check on T17 | met |
| Register block against the clk_core registers it exchanges data with | about 60 ps | +4.9 to +27.0 ps over 3,590 register pairs | own check on T17 | met |
| adc_clk insertion | 595 ps | 177.4 to 196.9 ps | own check on T17 | met |
| Scheduled offsets, SRAM clock pins | early, at most 150 ps | 125.6 to 130.0 ps early in four groups of four (`doc/skew_schedule.rst`) | own check on T17 | met |
| Beat stamp window, write pointer on the routed lane | 50 ps | 49.1 ps (skew 14.3, setup 15.1, hold 19.6) | own check on T17 (C1) | met, 0.9 ps to spare |
| Scheduled offsets, accumulators | late, at most 150 ps | none built; measured -12.8 to +14.0 ps | own check on T17 | met |
| Top hold buffers, Vt mix | at most 10%, SLVT at most 35% | 4.46% of cell area in HB cells, 13.0% SLVT | own checks on T17 | met |
| Utilization, placed, by the specification's rule | 58% lane, 53% top | 59.2% / 53.2% | own checks on T17 | met |
| Flat timing across the hierarchy, both levels' routed netlists | 0 ps | setup +48.4 ps (func SS), hold +11.3 ps (func FF), +9.2 ps (shift FF) | own check on T17 | met |
| Scan shift through every chain | every chain | 2 of 2 lane chains, 20 of 20 top chains | own check on T17 | met |
| Four-state reset, no unknown control output | both levels | pass | own check on T17 | met |
| Lane input rate, workload | at least 1.21 samples per cycle | 1.2120 (the top's sign-off bench) | T17 | met |
| Link beat rate at 320 MHz, workload | at most 3.32 cycles per beat | 3.3000 (the top's sign-off bench) | T17 | met |
| Link latency, ready to data | at most 5 cycles | 4 (the top's sign-off bench, `make check-latency`) | T17 | met |
| Three-link alignment, corner phases | one output sample of the slower link | worst pair 0.735 of a sample (bound 3.13 of 3.32 cycles) | T17 | met |
| Testbench runs passing | 12 of 12 | the sign-off command's bench, 24 of 24 items at the top (T17) and 13 of 13 at the lane (L16) | T17, L16 | met |
| Repair cases outside the bench list | every case | 37 of 37 runs (bench list, `make start-runs`, `make link-repairs` with tagless_lane, `make check-mask-taps`) | T17 | met |
| Top mutants over all modules | 26 of 30 | 26 of 30 (18 of 20 in control logic, two more proven equivalent); lane 28 of 30 (18 of 20) | T17, L16 | met, at the limit |
| Top coverage, lines / branches | 90% | 95.95% / 95.17%; lane 99.6% / 98.7% | T17, L16 | met |
| Sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks, figures written to the record | L16 | met |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures written to the record (4 h 0 min at eight jobs) | T17 | met |
| Hand-off SDC port slacks against sign-off | within 1.0 ps | top up to 0.90 ps (func TT), lane 0.88 ps (`make check-handoff-sdc`) | T17, L16 | met |
| CI time | about 20 minutes | 91 minutes (5,446 s) at the landing of 6460015 | CI | open |

## Status

**Release 1.0 is commit 51dec8f, tagged v1.0, and both levels are signed off
on it** (W8, SIGNOFF PASS at the lane with 27 checks and at the top with 29,
every own check passed). Release 1.0 has the faults that run B12 lists.
**Main mends them, and both levels of its layout T17 are signed off** (L16 and
T17: SIGNOFF PASS at the lane with 27 checks and at the top with 29). Every
own layout check passes, the hand-off SDC's included.

On main, the lane's RTL changed for its tables at other filter sizes only, and
its netlist and layout at 12 taps are those of W8. The top's RTL changed in
the link readers, the slot finder, the tag file and the start control (B12),
and its constraints derate the SRAM's setup and hold checks (K2). The top was
laid out again (T13), with two flow changes that the new layout needed: the
ECO repairs hold that comes within half the hold margin, and the register
block's clock is aimed at 390 ps at the tree. T14 adds, in the ECO stage, an
HB cell ahead of each ring writer clock gate enable that a lane's `out_valid`
drives, because in shift the lanes clock from their `scan_clk` pins, which the
lane's func views cannot show (`doc/integration.rst`). `make handoff` writes
SDC of both levels and both modes that stand alone (K1). In T15 the link
reader masks a slot for one beat when it is found again with no beat assembled
since it lost its lane or position, and a running link with no active slot
skips 512 samples when a search finds its time overwritten
(`doc/interface.rst`). The top was laid out again for it, and the
register block's trim buffers now stop within half a step of their 390 ps
goal. In T16 the slot finder takes a time before the first sample of a lane
that has not filled its ring since its restart or since `rst_core_n` as a
hole, not as an overwritten time, so a running link with no active slot keeps
its lag until it reaches a newly enabled lane's samples. The top was laid out
again for it with the flow unchanged. In T17 a search of a lane that has
closed no block since its restart gives no result, and the lane is searched
for again at its first tag, so a link that searches after an overrun or a
start skips 512 samples at most once for a time before a lane's restart. The
top was laid out again for it with the flow unchanged. The lane's netlist and
DEF are unchanged; its GDS was merged again and signed off again (L16). The ECO
scripts of earlier runs are the flow's own stages and all still run; none was
retired.

**RTL freeze** is declared at commit a76c8a4. The top's RTL changed after
freeze for review items D4, N1 to N8, D5, N9 and D6 and for the divider, each
with its reason in `doc/design_review.rst`. The outline (lane 43.632 by
181.440 um, top 472.716 by 337.770 um) is fixed in the flow and is a goal of
the locked limits.

Open, each with its record:

- Alignment is promised for the reference samples of every pair of links after
  a common start (3.13 of 3.32 cycles for three links at 320 MS/s, a bound and
  not a sweep). A link that joins running links is placed by the same rule, but
  its alignment is not promised, because the drift of a running link's time
  over a long run is not derived. No bench run makes a join wait for an
  overrun or searching reference link, or replaces the reference in
  mid-search (review item N6).
- The repair cases run outside the sign-off bench list, so its coverage does
  not count them. The slot finder's early-close hole path is now reached by no
  run (review item D6). A bandwidth change during a start or join, or with no
  other link running, has no case (B12).
- The 50 ps window in which a beat's stamp can slip a cycle is held by an own
  check on the routed lane, not by a constraint. The write pointer's window is
  49.1 ps, 0.9 ps inside it (C1, `make check-stamp-lane`).
- Two paths of the D4 fix are reached only by the ring writer's module-level
  bench (`make check-ring-tags`).
- From the last sample written to valid takes about 8 cycles; the 5-cycle
  latency holds for a buffered beat, which is what the bench measures.
- Mutant survivors 5, 19 and 111 (B8) and 102 (a search's dropped-result flag inverted at launch, B12) have no test in the bench list. T17's draw left 5, 13, 19 and 27, and 97 and 103 in control logic, so the top's 26 of 30 is exactly its limit (27 and 97 on the register that lets the masked beats' lag follow a jump, 103 on reader 1's dropped-result flag left clear when its lane is flushed during a search). `make link-repairs` catches 97 (link_emptied) and 103 (short_silence) but not 27, because every slot is searched for right after the jump and found, so the lag is never used. Survivor 13 sets the slot finder's fresh-tag flag to 0 in the reset and abort cycle; by reading the RTL it changes no output, since the flag is written again from an empty response before any scan reads it, so no test can catch it (planted by hand, it passes the four link-repairs cases that reach a tagless lane).
- CI took 91 minutes (5,446 s) at the last landing, against its 20-minute aim.
- `clk_cfg_out` reaches its pin about 95 ps after the register block's clock on T17 (499.0 ps at SS in the flow's final report, against 402.8 to 405.8 ps at the register block in the own clock check), and 66 ps after it on T16.
- The hand-off SDC names one reference register for all corners, so how near
  its port slacks come to sign-off's depends on the registers that the routed
  tree offers: 0.90 ps at the top on T17 and 0.98 ps on T16, within the
  1.0 ps of `make check-handoff-sdc`, but 1.61 ps on T15 (lane 0.88 ps). Separate references
  for early and late arrivals moved the gaps to 3.84 ps on T15.
- The SRAM clocks stand 125.6 to 130.0 ps early of the register mean on T17
  (about 125 ps on T15 and T16), rather than the flow's 100 ps goal (limit
  150 ps). On T15 no tree net
  with an arrival between 129 and 163 ps lay within the SRAM tap's reach.
- The lane's GDS carries its merge date, and `make` rebuilds it when a fresh
  checkout dates the merge script after it, so a new machine needs the lane's
  sign-off again even though its DEF is unchanged (L14 to L16).
- Sign-off times the lanes by their func Liberty views in both modes, so in
  shift it counts the lanes' outputs from `clk_core` rather than from their
  `scan_clk` pins (about 140 ps late at FF on T13). Shift-mode hold across the
  lane boundary rests on the own flat timing check alone (T17).
- The case that runs a search against a lane that has closed no block since
  its restart (`tagless_lane` in `make link-repairs`) runs at codes 0 and 1
  only. The bench's converter streams hold 8,192 beats and its expected
  streams at codes 1 to 4 start at beat 2,048, so a start, a hold past the
  ring and the search after it do not fit at codes 2 to 4, where no case runs
  this search.
- The lane's ECO script still calls the layout program's repair command
  itself rather than through `tools/layout_hooks.tcl`, since moving it would
  rebuild the signed-off lane's GDS (`tools/README.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `files_lane.f` and `files_top.f` give the order |
| `tb/` | the self-checking testbench `dfe_tb` and the project's model of the ring macro |
| `model/` | the bit-accurate reference model and the generators of `rtl/dfe_tables_pkg.sv` and `tests/cases/` |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC of both levels in both modes (func, shift) |
| `flow/` | the Tcl flow: setup, floorplan, placement, clock, routing and ECO scripts per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks (floorplan, scan shift, hold buffers, Vt mix, clock trees, flat timing, link latency) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels for sign-off |
| `doc/` | the plan, the interface, the data path arithmetic, the review table and the integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is

    make ci

It runs the model's self-check and regenerates its files, the sign-off
command's `lock`, `design`, `bench`, `mutants` and `coverage` checks on both
levels, the masking filter case of the testbench at 16 taps, the link repair
cases (`make link-repairs`), the link latency and four-state reset checks, the
ring writer's
module-level tag bench with its two planted faults, the lane from
synthesis through global placement with its equivalence proof against the RTL,
the floorplan and scan check, the top's synthesis, and the early constraint
checks of both levels. CI runs it through `.ci/run`, which first installs the
Debian packages and the Python module that it uses. The function checks of the
two levels take most of the time, so `make ci` runs them beside the rest, each
part on its own share of `CI_CORES`: half for the top's checks, three
eighths for the lane's, and the rest for the flow part. `make ci` alone takes
8 cores, and `.ci/run` gives it every core of the machine. Every part runs to
its end, keeps its log in `build/ci/` and prints it when it ends, and a
failure of any part fails `make ci`. From a clean clone on 6 cores, `.ci/run`
took 38 and 33 minutes in two runs, against 55 to 65 minutes when the parts
ran one after another. Other jobs ran on the machine at the same time, so
these figures are upper bounds. CI took 66 minutes (3,952 s) at the landing
of commit c3903f9 with `CI_CORES` at 8, and 36 minutes (2,147 s) at the
landing of 4f5b543 with every core of its machine.

`make place-lane`, `make route-lane`, `make place-top`
and the other stage targets build the layouts, each stage restarting from the
saved database of the one before. `make signoff` builds both levels from the
sources to GDS, runs the sign-off command on each and the project's own checks
(`make checks`, listed in `tools/checks.mk`); the top's layout runs beside the
lane's sign-off, and the own checks beside the top's.

`make handoff` writes the hand-off views into `build/handoff/`, with their
SHA-256 sums: the routed GDS of both levels, their netlists for simulation and
timing (`netlist/LEVEL.v`, without fill and tap cells) and for LVS
(`netlist/LEVEL.lvs.v`, every cell with its supply pins), the lane's abstract
(LEF, and Liberty at SS, TT and FF, each corner written in a session of its
own), SPEF of both levels for each corner, and the SDC of both levels in both
modes. Each SDC stands alone: its port budgets name a register clock pin of
the routed tree as their reference, found by running the constraints on the
routed level, one session per mode and corner (run K1, `make
check-handoff-sdc` compares a plain timing session with sign-off). The SPEF is extracted from each level's final DEF with the kit's via
resistances. The kit has one set of extraction rules, so the three corners of
a level share one extraction. On the layouts of runs L7 and T8, the files
matched those of the sign-off runs on them (L7 and W5) line for line but for
the date, and the abstract matched the views that the top was laid out with.
The target reads the routed databases and GDS that `make gds-lane` and
`make gds-top` leave in the build folder, and never starts the layout itself.
`make signoff` writes the views right after the top's layout, so the top's
sign-off run judges the same databases.

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence programs listed in `tools/README.rst` with the
steps each runs, OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and ImageMagick for
the pictures. Only a `SIGNOFF PASS` of the sign-off command counts as signed
off.
