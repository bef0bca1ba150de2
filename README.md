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

![dfe_top placed (run T8)](doc/images/dfe_top_place.png)

The picture shows the placed top of run T8: the eight lanes along the south
edge, the keep-out at the south-west corner, and the SRAM array of facing
pairs around the reader channel with the top's own cells.

## Status

The design is **not signed off**. The lane partition is: the sign-off command
gives SIGNOFF PASS on the routed lane (run L4; L5 and L7, where a clean
checkout rebuilt the lane from its sources to the same figures, L7 on commit
7e38d62). The top is routed at 1,062.5 MHz (run T8, the same checkout) with
the fix of review item D4, the one RTL change after freeze. Its whole
sign-off run W5 (`runs/W5_top_signoff.rst`), with `--record`, gives
SIGNOFF OPEN: 28 checks passed, among them slack in both modes at every
corner, electrical, DRC, LVS, IR drop, gate simulation and levels, and the
mutant score was open on its pending row (25 of 30 against 26). W5 wrote the
top's figures to `runs/signoff.csv`, so later runs are compared with them.
Run B6 (`runs/B6_mutants.rst`) added an overload run to the bench, which
raised the score to 26 of 30, and shortened the runs; the whole sign-off has
not been repeated since.
What is still open is listed below and, one row for each miss of the sign-off
command, in `signoff/pending`. The figures come from the commits and runs named
in each row, and `runs/` has the records. Commits after 7e38d62 add the ring
writer's module-level tag bench and documents; the design, flow and top bench
are those of 7e38d62, except that the `clk_cfg` divider is now a clock gate
(commit 8a1aa12). Run T10 is the top routed with it
(`runs/T10_top_register_block.rst`), and the rows that name T10 come from that
layout. On T10 sign-off's slack and electrical checks pass (45 of 45 and 13 of
13); the whole sign-off has not been run on it.

**RTL freeze** is declared at commit a76c8a4. The lane's RTL is unchanged
since. The top's RTL changed once after freeze, at commit 1947589, for the
failing bench run `start_reset` (review item D4, `runs/T8_top_d4.rst`); any
further change needs a reason from a report, a review or a failing test. The
outline (lane 43.632 by 181.440 um at 58%, top 472.716 by 337.770 um at 53%
and 1.4 to 1) is derived in `doc/plan.rst` under Floorplan.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Lane size | about 26,000 cells | 25,346 cells at MASK_TAPS 12 | S1 (88e2d1f), L7 (7e38d62) | met |
| Top's own logic | about 15,000 cells, at most 45,000 synthesized | 41,976 cells (sign-off's count 41,952) | T8, W5 (7e38d62) | under the ceiling, far over the estimate |
| Lane setup / hold, routed, sign-off's timing | 0 ps | +34.8 ps / +8.3 ps | L4 (8865123), L7 (7e38d62) | met |
| Lane clk_core insertion / skew | 595 ps with the top's tree / 80 ps | 214.5 to 230.6 ps in the lane / 16.1 ps | L4 | met |
| Lane hold buffers, Vt mix | at most 8%, SLVT at most 35% | 4.39% of cell area in HB cells, 9.9% | own checks on L7's layout | met |
| Lane static IR drop | 1% | 0.32% | L4 | met |
| Top static IR drop, from the bumps | 2% | 1.87% | W5 | met |
| Top setup / hold, routed, sign-off's timing | 0 ps | 45 of 45 slack items, every mode and corner: +23.4 ps / +5.4 ps | W5 (7e38d62) | met |
| Top setup / hold, routed, flow's timing | 0 ps | +19.0 ps / +9.5 ps (FF), both modes | T10 (0706ec3) | met |
| clk_cfg insertion | at most 420 ps | 407.6 to 412.8 ps (own check 401.0 to 404.3 ps) | T10 | met |
| Register block against the clk_core registers it exchanges data with | about 60 ps | -6.8 to +10.7 ps over 3,174 register pairs | own check on T10 | met |
| SRAM clock offset | early, at most 150 ps | 108.7 to 111.9 ps early (own check 116.2 to 119.6 ps, in `doc/skew_schedule.rst`) | T10 | met |
| Top hold buffers, Vt mix | at most 10%, SLVT at most 35% | 8.48% of cell area in HB cells (4.47% from hold repair), 8.6% | own checks on T10 | met |
| Lane utilization | 58% | 59.2% placed | own check on L7's layout | met |
| Top utilization, by the specification's rule | 53% | 53.1% placed, 53.6% routed | own check on T10 | met |
| Flat timing across the hierarchy, both levels' routed netlists | 0 ps | setup +30.0 ps (func SS), hold +11.6 ps (func FF), +9.6 ps (shift FF) | own check on T10 | met |
| clk_core skew across the hierarchy, scheduled endpoints aside | 100 ps | 52.1 ps, every clk_core register counted (298.2 ps on T8 with the old divider) | own check on T10 | met |
| Scan shift through every chain | every chain | 2 of 2 lane chains, 20 of 20 top chains | own check on L7 and T10 | met |
| Lane input rate, workload | at least 1.21 samples per cycle | 1.2115 | W5 | met |
| Link beat rate at 320 MHz, workload | at most 3.32 cycles per beat | 3.3001 | W5 | met |
| Link latency, ready to data | at most 5 cycles | 4 | W5, own check | met |
| Testbench runs passing | 11 of 11 | 11 of 11 (23 of 23 items); 24.5 s and 35.7 s together in two checks of one commit, by the machine's load, against a 40 s aim | B6 (d6a480b) | met |
| Top mutants over all modules | 26 of 30 | 26 of 30 (19 of 20 in control logic) | B6 (d6a480b) | met |
| Top coverage, lines / branches | 90% | 98.2% / 97.5% (coverage check, 3 of 3 items) | B6 (d6a480b) | met |
| Ring writer's block tags, every way a close gets its tag | within 0.75 cycle | 12 closes of 4 kinds, within 0.41 cycle; both planted faults caught | `make check-ring-tags` (9618490) | met |
| Sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | L7 (7e38d62) | met |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, mutants open (pending), since met in B6 | W5 (7e38d62) | open, not repeated |

Open beyond the table, each with its record:

- Two paths of the D4 fix are reached only by the ring writer's module-level
  bench, not by a run of the top's bench: the tag from a block's first beat (a
  block closed early before its lane has closed two blocks since a restart)
  and an early close with two summed windows waiting (20 MHz). The top bench's
  `start_reset` reaches the estimate from the last two tags.
- Alignment: only reference samples are promised within one output sample,
  after a common start. References are taken from closed blocks, which bounds
  three links at 3.13 of 3.32 cycles. Joins are not promised, because the
  drift of a running grid over a long run is not derived.
- From the last sample written to valid takes about 8 cycles; the 5-cycle
  latency holds for a buffered beat, which is what the bench measures.
- The top's RTL with the new start rules (no lane wait, fastest first, joins)
  is not laid out yet. Its synthesis gives 43,933 cells against 41,976 and
  17,284 against 17,092 um² (run B5).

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
levels, the link latency and four-state reset checks, the ring writer's
module-level tag bench with its two planted faults, the lane from
synthesis through global placement with its equivalence proof against the RTL,
the floorplan and scan check, the top's synthesis, and the early constraint
checks of both levels. CI runs it through `.ci/run`, which first installs the
Debian packages and the Python module that it uses. The function checks of the
two levels take most of the time, so `make ci` runs them beside the rest, each
part on its own share of `CI_CORES` (default 8: the top's checks at `-j 4`,
the lane's at `-j 3`, and the flow part on one core). Every part runs to its
end, keeps its log in `build/ci/` and prints it when it ends, and a failure of
any part fails `make ci`. From a clean clone on 6 cores, `.ci/run` took 38
and 33 minutes in two runs, against 55 to 65 minutes when the parts ran one
after another. Other jobs ran on the machine at the same time, so these
figures are upper bounds. On a larger machine, `CI_CORES` can be set to its
core count.
`make place-lane`, `make route-lane`, `make place-top`
and the other stage targets build the layouts, each stage restarting from the
saved database of the one before. `make signoff` builds both levels from the
sources to GDS, runs the sign-off command on each and then the project's own
checks (`make checks`, listed in `tools/checks.mk`).

`make handoff` writes the hand-off views into `build/handoff/`, with their
SHA-256 sums: the routed GDS of both levels, their netlists for simulation and
timing (`netlist/LEVEL.v`, without fill and tap cells) and for LVS
(`netlist/LEVEL.lvs.v`, every cell with its supply pins), the lane's abstract
(LEF, and Liberty at SS, TT and FF, each corner written in a session of its
own), SPEF of both levels for each corner, and the SDC of both levels in both
modes. The SPEF is extracted from each level's final DEF with the kit's via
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
