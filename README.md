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

![dfe_top placed (run T4)](doc/images/dfe_top_place.png)

The picture shows the placed top of run T4: the eight lanes along the south
edge, the keep-out at the south-west corner, and the SRAM array of facing
pairs around the reader channel with the top's own cells.

## Status

The design is **not signed off**. The lane partition is: the sign-off command
gives SIGNOFF PASS on the routed lane (run L4). The RTL, the specification,
the reference model and the testbench are complete, all nine bench runs pass,
and the top is routed at 1,062.5 MHz but not yet signed off. What is still open is listed below and, one row
for each miss of the sign-off command, in `signoff/pending`. The figures come
from the commits and runs named in each row; `runs/` has the records.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Lane size | about 26,000 cells | 25,346 cells at MASK_TAPS 12 | S1 (88e2d1f) | met |
| Top's own logic | about 15,000 cells, at most 45,000 synthesized | 41,521 cells | synthesis of 1ca3f33 | under the ceiling, far over the estimate |
| Lane setup / hold, routed, sign-off's timing | 0 ps | +34.8 ps / +8.3 ps | L4 (8865123) | met |
| Lane clk_core insertion / skew | 595 ps with the top's tree / 80 ps | 214.5 to 230.6 ps in the lane / 16.1 ps | L4 | met |
| Lane hold buffers, Vt mix | at most 8%, SLVT at most 35% | 4.10%, 9.9% | L4 | met |
| Lane static IR drop | 1% | 0.32% | L4 | met |
| Top setup / hold, routed, sign-off's timing | 0 ps | +24.6 ps / +25.5 ps (func SS); shift hold -57.6 ps at clk_cfg_out | T4 (RTL of 1ca3f33) | open |
| clk_cfg insertion | at most 420 ps | 369 to 394 ps | T4 | met |
| SRAM clock offset | early, at most 150 ps | 105 to 109 ps early | T4 | met |
| Top hold buffers, Vt mix | at most 10%, SLVT at most 35% | 5.27%, 13.7% | T4 | met |
| Lane utilization | 58% | 59.1% after global placement | L3 | met |
| Top utilization, by the specification's rule | 53% | 52.9% placed | T2 | met |
| Lane input rate, workload | at least 1.21 samples per cycle | 1.2115 | B2 (bb17733) | met |
| Link beat rate at 320 MHz, workload | at most 3.32 cycles per beat | 3.3001 | B2 | met |
| Link latency, ready to data | at most 5 cycles | 4 | B2 | met |
| Testbench runs passing | 9 of 9 | 9 of 9, 41 to 48 s together against a 40 s aim | B2 (a37961c) | met |
| Top mutants over all modules / in control logic | 26 of 30 / 14 of 20 | 24 of 30 / 19 of 20 | B2 | open |
| Top coverage, lines / branches | 90% | 97.2% / 96.3% | C1 (8865123) | met |
| Sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 26 checks | L4 | met |
| Sign-off of the top | SIGNOFF PASS | slack and electrical only: 42 of 45 slack items | T4 | open |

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
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels for sign-off |
| `doc/` | the plan, the interface, the data path arithmetic, the review table and the integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is

    make ci

It runs the model's self-check and regenerates its files, the sign-off
command's `lock`, `design` and `bench` checks on both levels, the lane from
synthesis through global placement with its equivalence proof against the RTL,
the floorplan and scan check, the top's synthesis, and the early constraint
checks of both levels. `make place-lane`, `make route-lane`, `make place-top`
and the other stage targets build the layouts, each stage restarting from the
saved database of the one before.

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence programs listed in `tools/README.rst` with the
steps each runs, OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and ImageMagick for
the pictures. Only a `SIGNOFF PASS` of the sign-off command counts as signed
off.
