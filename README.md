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

![dfe_top placed (run T2)](doc/images/dfe_top_place.png)

The picture shows the placed top of run T2: the eight lanes along the south
edge, the keep-out at the south-west corner, and the SRAM array of facing
pairs around the reader channel with the top's own cells.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete, both levels are placed at 1,062.5 MHz,
and the lane is routed to GDS. The figures below come from commit
FIGURES_COMMIT and the runs named in each row (see `runs/`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Lane size | about 26,000 cells | 25,346 cells (MASK_TAPS 12) | S1 | met |
| Top's own logic | about 15,000 cells, 45,000 at most | 45,870 cells | T2 | open |
| Lane placed setup at SS, ideal clocks | WNS at least -47 ps | +29.1 ps | L3 | met |
| Lane placed setup at 16 taps | WNS at least -47 ps | +8.2 ps | L2 | met |
| Top placed setup at SS, ideal clocks | WNS at least -47 ps | +74.3 ps | T2 | met |
| Lane utilization | 58% | 59.3% | L3 | met |
| Top utilization, by the specification's rule | 53% | 52.9% | T2 | met |
| Lane input rate, workload | at least 1.21 samples per cycle | 1.2118 | B1 | met |
| Link beat rate at 320 MHz, workload | at most 3.32 cycles per beat | 3.3009 | B1 | met |
| Link latency, ready to data | at most 5 cycles | 6 cycles | B1 | open |
| Testbench runs passing | 8 of 8 | 3 of 8 | B1 | open |
| Sign-off at both levels | SIGNOFF PASS | not run in full | | open |

What is closed and what is open is kept in `signoff/pending`, one row for each
miss, and in the run records.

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
