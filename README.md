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

![dfe_top placed (run T6)](doc/images/dfe_top_place.png)

The picture shows the placed top of run T6: the eight lanes along the south
edge, the keep-out at the south-west corner, and the SRAM array of facing
pairs around the reader channel with the top's own cells.

## Status

The design is **not signed off**. The lane partition is: the sign-off command
gives SIGNOFF PASS on the routed lane (run L4, and again in run L5, where a
clean checkout rebuilt the lane from its sources to the same layout). The top
is routed at 1,062.5 MHz (run T6) and has had a whole sign-off run on its
previous layout (W1, run T4). The whole run on T6 from a clean checkout (W2)
passed every check it finished except mutants, which is on the pending list,
and was still in its last checks when this commit landed
(`runs/W2_top_signoff.rst`). What is still open is listed below and, one row for
each miss of the sign-off command, in `signoff/pending`. The figures come from
the commits and runs named in each row, and `runs/` has the records.

**RTL freeze** is declared at commit a76c8a4. The RTL of every later commit is
that of a76c8a4, and any later change needs a reason from a report, a review
or a failing test. The outline that the frozen RTL gives (lane 43.632 by
181.440 um at 58%, top 472.284 by 337.230 um at 53% and 1.4 to 1) is derived
in `doc/plan.rst` under Floorplan.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Lane size | about 26,000 cells | 25,346 cells at MASK_TAPS 12 | S1 (88e2d1f) | met |
| Top's own logic | about 15,000 cells, at most 45,000 synthesized | 41,248 cells | synthesis of a76c8a4 | under the ceiling, far over the estimate |
| Lane setup / hold, routed, sign-off's timing | 0 ps | +34.8 ps / +8.3 ps | L4 (8865123), L5 (bed0de4) | met |
| Lane clk_core insertion / skew | 595 ps with the top's tree / 80 ps | 214.5 to 230.6 ps in the lane / 16.1 ps | L4 | met |
| Lane hold buffers, Vt mix | at most 8%, SLVT at most 35% | 4.39% of cell area in HB cells, 9.9% | own checks on L5's layout | met |
| Lane static IR drop | 1% | 0.32% | L4 | met |
| Top setup / hold, routed, sign-off's timing | 0 ps | 45 of 45 slack items, every mode and corner (T5: +37.5 ps / +9.4 ps) | W2 (624172b), T5 | met |
| Top setup / hold, routed, flow's timing | 0 ps | +32.9 ps / +9.8 ps, both modes | T6 (a02ffc6) | met |
| Top electrical checks, ports buffered | every item | 13 of 13 (axi_awvalid unbuffered in T5, buffer restored in T6) | W2 | met |
| clk_cfg insertion | at most 420 ps | 399 to 407 ps | T6 | met |
| SRAM clock offset | early, at most 150 ps | 78 to 84 ps early | T6 | met |
| Top hold buffers, Vt mix | at most 10%, SLVT at most 35% | 9.13% of cell area in HB cells (5.38% from hold repair), 11.9% | own checks on T6 | met, narrowly |
| Lane utilization | 58% | 59.2% placed | own check on L5's layout | met |
| Top utilization, by the specification's rule | 53% | 53.0% placed | own check on T6 | met |
| Flat timing across the hierarchy, both levels' routed netlists | 0 ps | setup +49.6 ps (func SS), hold +9.6 ps (func FF), +7.6 ps (shift FF) | own check on T6 | met |
| clk_core skew across the hierarchy, scheduled endpoints aside | 100 ps | 316.8 ps with the divider's two flops (138 ps), 51.5 ps without | own check on T6 | open |
| Scan shift through every chain | every chain | 2 of 2 lane chains, 20 of 20 top chains | own check on L5 and T6 | met |
| Lane input rate, workload | at least 1.21 samples per cycle | 1.2115 | W2 (624172b) | met |
| Link beat rate at 320 MHz, workload | at most 3.32 cycles per beat | 3.3001 | W2 | met |
| Link latency, ready to data | at most 5 cycles | 4 | W2 | met |
| Testbench runs passing | 10 of 10 | 9 of 10: start_reset fails (review item D4); 41 to 45 s together against a 40 s aim | B3 (8b7d6d6) | open |
| Top mutants over all modules | 26 of 30 | 25 of 30 | W2 | open |
| Top coverage, lines / branches | 90% | coverage check passes (3 of 3 items) | W2 | met |
| Sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks | L5 | met |
| Sign-off of the top | SIGNOFF PASS | no verdict yet: W2 passed 25 checks and had mutants open on its pending row; routing, levels, goals, faults, record were still running at landing | W2 | open |

Open beyond the table, each with its record:

- Review item D4: a converter reset of a link's reference lane early in a
  block, while links start with a start time in the past, makes the link skip
  512 samples. Bench run `start_reset` fails on it and stays in the bench.
  While it fails, the sign-off command cannot run coverage and mutants, which
  were measured without it in W2.
- Alignment: only reference samples are promised within one output sample.
  The written worst-case budget proves two links, not three (3.49 against
  3.32 cycles), and the model's sweep gives 0.77 of a sample for three.
- From the last sample written to valid takes about 8 cycles; the 5-cycle
  latency holds for a buffered beat, which is what the bench measures.
- Start control waits for every mapped lane, so a lane that never closes two
  blocks holds up the starts of its link.
- The bench's runs take 41 to 45 s together against the 40 s aim.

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
levels, the link latency and four-state reset checks, the lane from
synthesis through global placement with its equivalence proof against the RTL,
the floorplan and scan check, the top's synthesis, and the early constraint
checks of both levels. `make place-lane`, `make route-lane`, `make place-top`
and the other stage targets build the layouts, each stage restarting from the
saved database of the one before. `make signoff` builds both levels from the
sources to GDS, runs the sign-off command on each and then the project's own
checks (`make checks`, listed in `tools/checks.mk`).

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence programs listed in `tools/README.rst` with the
steps each runs, OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and ImageMagick for
the pictures. Only a `SIGNOFF PASS` of the sign-off command counts as signed
off.
