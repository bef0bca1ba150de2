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

![dfe_top routed (release run W8)](doc/images/dfe_top_routed.png)

The picture shows the routed top of the release run W8 with its signal nets:
the eight lanes along the south edge, the keep-out at the south-west corner,
and the SRAM array of facing pairs around the reader channel, with the top's
own cells and the north band of link outputs and registers.

## Targets and results

Figures come from the release run W8 (`runs/W8_release.rst`): one literal
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 51dec8f
(release 1.0, tag v1.0) with an empty build folder. It gave SIGNOFF PASS at
the lane (L11) and the top with the record compared, and every own check
passed. Its figures equal those of W7 on commit cb8a223. Later commits change
records, documents and the start control cases outside the bench list only.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Lane size | about 26,000 cells | 25,346 cells at MASK_TAPS 12 | L11 | met |
| Top's own logic | about 15,000 cells (estimate); sign-off's size check at most 1.5 times the planned cells | 43,445 synthesized cells | W8 size check | passes the size check, far over the estimate |
| Lane setup / hold, sign-off's timing | 0 ps | +34.8 ps / +8.3 ps | L11 | met |
| Lane clk_core insertion / skew | 595 ps with the top's tree / 80 ps | 214.3 to 230.4 ps in the lane / 16.1 ps | own check in W8 | met |
| Lane hold buffers, Vt mix | at most 8%, SLVT at most 35% | 4.39% of cell area in HB cells, 9.9% SLVT | own checks in W8 | met |
| Lane static IR drop | 1% | 0.32% | L11 | met |
| Top static IR drop, from the bumps | 2% | 1.75% (VDD) | W8 | met |
| Top setup / hold, sign-off's timing | 0 ps | 45 of 45 slack items, every mode and corner: +12.4 ps (func SS) / +7.6 ps (FF) | W8 | met |
| Top setup / hold, flow's timing | 0 ps | +6.1 ps / +8.3 ps (FF), both modes | T12 (layout figures equal in W8) | met |
| clk_core skew across the hierarchy, every register, scheduled endpoints aside | 100 ps | 44.2 ps (298.2 ps on T8 with the old divider) | own check in W8 | met |
| clk_core skew within a lane | 80 ps | 16.1 ps | own check in W8 | met |
| clk_core insertion, every sink | 595 ps | 328.8 to 464.5 ps | own check in W8 | met |
| clk_cfg insertion from the clk_core port | 420 ps | 409.1 to 412.9 ps | own check in W8 | met, 7 ps to spare |
| Register block against the clk_core registers it exchanges data with | about 60 ps | +12.0 to +40.4 ps over 3,463 register pairs | own check in W8 | met |
| adc_clk insertion | 595 ps | 177.4 to 196.9 ps | own check in W8 | met |
| Scheduled offsets, SRAM clock pins | early, at most 150 ps | 110.3 to 111.7 ps early in four groups of four (`doc/skew_schedule.rst`) | own check in W8 | met |
| Beat stamp window, write pointer on the routed lane | 50 ps | 49.1 ps (skew 14.3, setup 15.1, hold 19.6) | own check in W8 (C1) | met, 0.9 ps to spare |
| Scheduled offsets, accumulators | late, at most 150 ps | none built; measured -11.5 to +16.6 ps | own check in W8 | met |
| Top hold buffers, Vt mix | at most 10%, SLVT at most 35% | 4.47% of cell area in HB cells (4.46% from hold repair), 9.1% SLVT | own checks in W8 | met |
| Utilization, placed, by the specification's rule | 58% lane, 53% top | 59.2% / 53.1% | own checks in W8 | met |
| Flat timing across the hierarchy, both levels' routed netlists | 0 ps | setup +12.4 ps (func SS), hold +10.7 ps (func FF), +9.2 ps (shift FF) | own check in W8 | met |
| Scan shift through every chain | every chain | 2 of 2 lane chains, 20 of 20 top chains | own check in W8 | met |
| Four-state reset, no unknown control output | both levels | pass | own check in W8 | met |
| Lane input rate, workload | at least 1.21 samples per cycle | 1.2120 | W8 | met |
| Link beat rate at 320 MHz, workload | at most 3.32 cycles per beat | 3.3000 | W8 | met |
| Link latency, ready to data | at most 5 cycles | 4 | own check on W8's latency run | met |
| Three-link alignment, corner phases | one output sample of the slower link | worst pair 0.735 of a sample (bound 3.13 of 3.32 cycles) | W8 | met |
| Testbench runs passing | 12 of 12 | 12 of 12 (24 of 24 items); 18.5 s of simulation (42 to 44 s in earlier runs on a more loaded machine), against a 40 s aim | W8 | met |
| Top mutants over all modules | 26 of 30 | 28 of 30 (19 of 20 in control logic); lane 28 of 30 (18 of 20) | W8 | met |
| Top coverage, lines / branches | 90% | 97.0% / 95.7% (lane 99.6% / 98.7%) | W8 | met |
| Sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the record compared (18 of 18) | L11 in W8 (51dec8f) | met |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record compared (19 of 19) | W8 (51dec8f) | met |
| CI time | about 20 minutes | 66 minutes (3,952 s) with `CI_CORES` at 8, at the landing of c3903f9 | CI | open |

## Status

**Release 1.0 is commit 51dec8f, tagged v1.0, and both levels are signed off
on it.** The release run W8 (`make signoff SIGNOFF_FLAGS=--release` on a
clean checkout with an empty build folder, 3 h 6 min) gave SIGNOFF PASS at the
lane (27 checks) and at the top (29 checks), each with its figures compared to
the record in `runs/signoff.csv`, at 1,062.5 MHz. Every own check passed,
the link latency check included. The sign-off command's lock check found no
locked limits beside the clean checkout and was not applicable in that run.
Run alone afterwards on the same checkout with the limits in place, it passed
at both levels. `signoff/pending` is empty.

`make handoff` in that run wrote every hand-off view from the routed
databases that the top's sign-off then judged. The routed skew schedule is in
`doc/skew_schedule.rst`, generated from W8, and the integration notes are in
`doc/integration.rst`.

**RTL freeze** is declared at commit a76c8a4, and the lane's RTL is unchanged
since. The top's RTL changed after freeze for review item D4 (commit 1947589),
for the own clock check's skew across the hierarchy (the divider, commit
8a1aa12) and for the start and alignment review items N1 to N8 and D5 (commit
51f4df0), each with its reason in `doc/design_review.rst`. The outline (lane
43.632 by 181.440 um, top 472.716 by 337.770 um) is fixed in the flow and is
a goal of the locked limits. After the release, commits on main add start
control cases outside the bench list (B10, B11), the stamp window check (C1)
and CI's use of every core. None of them changes the RTL or the layout.

Open, each with its record:

- A join whose target lies in the oldest block of the joining lane's ring,
  the one being written over, is decided there, and the joined link overruns
  in its first running cycle (review item N9, run B11). The case join_tail of
  `make start-runs` fails for it. Release 1.0 has this fault, and
  `doc/integration.rst` says how to avoid it. The RTL has no fix on main.
- Alignment is promised for the reference samples of every pair of links after
  a common start (3.13 of 3.32 cycles for three links at 320 MS/s, a bound and
  not a sweep). A link that joins running links is placed by the same rule, but
  its alignment is not promised, because the drift of a running link's time
  over a long run is not derived. No bench run makes a join wait for an
  overrun or searching reference link, or replaces the reference in
  mid-search (review item N6). A join whose target was overwritten (B10), a
  join that waits for a masked reference (B11) and a first link deferred after
  its launch (B7) are covered by `make start-runs`, outside the bench list.
- The 50 ps window in which a beat's stamp can slip a cycle is held by an own
  check on the routed lane, not by a constraint. The write pointer's window is
  49.1 ps, 0.9 ps inside it (C1, again in W8, `make check-stamp-lane`).
- Two paths of the D4 fix are reached only by the ring writer's module-level
  bench (`make check-ring-tags`).
- From the last sample written to valid takes about 8 cycles; the 5-cycle
  latency holds for a buffered beat, which is what the bench measures.
- Mutant survivors 5 (an equivalent change), 19 (a tag entry written half a
  cycle early) and 111 (the TIME high word, which stays at its reset value for
  2.1 s) have no test (B8, again in W8).
- CI took 66 minutes at the landing of c3903f9 with `CI_CORES` at 8, against
  its 20-minute aim. `.ci/run` now gives it every core of its machine, and
  that change has not yet been timed in CI.
- `clk_cfg` reaches its registers at up to 412.9 ps, 7 ps under its limit, and
  `clk_cfg_out` reaches its pin about 110 ps after them.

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
