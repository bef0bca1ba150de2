#!/usr/bin/env python3
"""Window around a capturing edge in which a FIFO pointer change can slip a cycle, on the routed lane."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys

# name, synchronizer, Gray register, launching clock, capturing clock
POINTERS = [("write", "u_fifo.u_write_pointer_sync", "u_fifo.write_gray_q", "adc_clk", "clk_core"),
            ("read", "u_fifo.u_read_pointer_sync", "u_fifo.read_gray_q", "clk_core", "adc_clk")]

# Only the write pointer sets a beat's stamp. The read pointer's window is
# printed, but a slip there only frees an entry one write cycle later.
LIMITED = {"write"}
CROSSING_HOLD = re.compile(r"^set_false_path -hold -from \[get_clocks (adc_clk|clk_core)\] "
                           r"-to \[get_clocks (adc_clk|clk_core)\]\s*$", re.M)
CHECKS = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")]


def run_sta(arguments, sdc, output):
    environment = dict(os.environ,
                       LEVEL_TOP=arguments.level, LEVEL_CORNER="SS",
                       LEVEL_NETLISTS=" ".join(arguments.netlist),
                       LEVEL_SPEFS=" ".join(item.replace("=", " ", 1) for item in arguments.spef),
                       LEVEL_LIBS=" ".join(arguments.lib),
                       STAMP_SDC=sdc, STAMP_OUT=output,
                       STAMP_POINTERS=" ".join(" ".join((name, sync, clocks[0], clocks[1]))
                                               for name, sync, _, *clocks in POINTERS))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = os.path.join(arguments.build, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                 "scripts/stamp_window.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    return status, open(log).read(), log


def number(text):
    return None if text == "unread" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="dfe_lane")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", action="append", required=True, help="PATH=FILE, '.' for the level itself")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bits", type=int, default=4, help="Gray bits of each pointer")
    parser.add_argument("--limit", type=float, default=50.0, help="ps")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    print(f"read: {', '.join(arguments.netlist)}, {', '.join(arguments.spef)}, {arguments.sdc}, SS Liberty")
    print("not read: the FF and TT corners, and the shift mode")

    # The lane's constraints take hold off both crossings. The copy leaves
    # those two lines out, so that the timer can report the hold times.
    constraints = open(arguments.sdc).read()
    removed = len(CROSSING_HOLD.findall(constraints))
    if removed != 2:
        print(f"stamp window {arguments.level}: FAIL ({removed} of the 2 crossing hold exceptions found in {arguments.sdc})")
        return 1
    sdc = os.path.join(arguments.build, "stamp.sdc")
    with open(sdc, "w") as handle:
        handle.write(CROSSING_HOLD.sub("", constraints))

    faults = []
    output = os.path.join(arguments.build, "bits.tsv")
    if os.path.exists(output):
        os.remove(output)
    status, text, log = run_sta(arguments, sdc, output)
    if status or not os.path.exists(output) or "bits:" not in text:
        print("\n".join(text.splitlines()[-15:]))
        print(f"stamp window {arguments.level}: FAIL (the timer did not finish, see {log})")
        return 1
    annotation = re.search(r"annotation: (\d+) drivers", text)
    if annotation is None:
        faults.append("the parasitics' annotation could not be read")
    else:
        print(f"drivers without parasitics: {annotation.group(1)}")
        if int(annotation.group(1)) > 200:
            faults.append(f"{annotation.group(1)} drivers without parasitics")

    # one row per first-stage flop
    rows = {}
    for line in open(output):
        words = line.rstrip("\n").split("\t")
        if len(words) != 17:
            faults.append(f"cannot read: {line.strip()}")
            continue
        pointer, cell, master = words[:3]
        figures = [number(word) for word in words[3:9]]
        checks = [(words[index], number(words[index + 1])) for index in range(9, 17, 2)]
        bit = re.search(r"stage_q\[0\]\[(\d+)\]", cell)
        if bit is None or None in figures:
            faults.append(f"{pointer} pointer {cell}: arrival unread, see {log}")
            continue
        rows.setdefault(pointer, {})[int(bit.group(1))] = {
            "cell": cell, "master": master, "rise": figures[0:2], "fall": figures[2:4], "clock": figures[4:6],
            "checks": checks}

    summary = {"level": arguments.level, "netlists": arguments.netlist, "spef": arguments.spef,
               "limit": arguments.limit, "pointers": {}}
    for name, sync, register, launch_clock, capture_clock in POINTERS:
        bits = rows.get(name, {})
        if sorted(bits) != list(range(arguments.bits)):
            faults.append(f"{name} pointer: first-stage flops of bits {sorted(bits)} found, "
                          f"{arguments.bits} expected in {sync}")
            continue

        # setup and hold of each first flop, from the reports of its own bit
        unread = False
        for bit, row in bits.items():
            launch = f"{register}[{bit}]"
            margins = {}
            for (kind, edge), (start, margin) in zip(CHECKS, row["checks"]):
                if margin is None or not start.startswith(launch):
                    faults.append(f"{name} pointer bit {bit}: no {kind} check from {launch} on a {edge} "
                                  f"(startpoint {start}), see {log}")
                    unread = True
                margins[(kind, edge)] = margin
            row["launch"] = launch
            if not unread:
                row["setup"] = max(margins[("setup", "rise")], margins[("setup", "fall")])
                row["hold"] = max(margins[("hold", "rise")], margins[("hold", "fall")])
        if unread:
            continue

        # Each bit is seen at its data arrival less its own capture clock's
        # offset from the pointer's mean, in the late and the early view,
        # over both directions of the change.
        spread = {}
        for index, view in enumerate(("early", "late")):
            mean = statistics.fmean(row["clock"][index] for row in bits.values())
            seen = []
            for row in bits.values():
                offset = row["clock"][index] - mean
                row.setdefault("seen", {})[view] = (row["rise"][index] - offset, row["fall"][index] - offset)
                seen.extend(row["seen"][view])
            spread[view] = max(seen) - min(seen)
        skew = max(spread.values())
        rises = [row["seen"]["late"][0] for row in bits.values()]
        falls = [row["seen"]["late"][1] for row in bits.values()]
        setup = max(row["setup"] for row in bits.values())
        hold = max(row["hold"] for row in bits.values())
        window = skew + setup + hold

        print(f"\n{name} pointer: {register}[*] ({launch_clock}) to {sync} first stage ({capture_clock}), late view, ps")
        print(f"{'bit':>3}  {'D rise':>7} {'D fall':>7} {'CLK':>7} {'seen rise':>9} {'seen fall':>9} "
              f"{'setup':>6} {'hold':>6}  capture flop")
        for bit, row in sorted(bits.items()):
            seen = row["seen"]["late"]
            print(f"{bit:>3}  {row['rise'][1]:7.1f} {row['fall'][1]:7.1f} {row['clock'][1]:7.1f} {seen[0]:9.1f} "
                  f"{seen[1]:9.1f} {row['setup']:6.1f} {row['hold']:6.1f}  {row['cell']} ({row['master']})")
        print(f"{name} pointer: late view, rises alone {max(rises) - min(rises):.1f} ps apart, "
              f"falls alone {max(falls) - min(falls):.1f} ps apart")
        print(f"{name} pointer: skew {skew:.1f} ps (late view {spread['late']:.1f}, early view {spread['early']:.1f}), "
              f"setup {setup:.1f} ps, hold {hold:.1f} ps, window {window:.1f} ps (limit {arguments.limit:.0f})")
        summary["pointers"][name] = {"skew": skew, "skew_late": spread["late"], "skew_early": spread["early"],
                                     "setup": setup, "hold": hold, "window": window,
                                     "bits": {str(bit): {key: row[key] for key in ("cell", "launch", "rise", "fall",
                                                                                   "clock", "seen", "setup", "hold")}
                                              for bit, row in bits.items()}}
        if name not in LIMITED:
            print(f"{name} pointer: sets no stamp, so its window is not held to the limit")
        elif window > arguments.limit:
            faults.append(f"{name} pointer window {window:.1f} ps, over {arguments.limit:.0f} "
                          f"(skew {skew:.1f}, setup {setup:.1f}, hold {hold:.1f})")

    summary["faults"] = faults
    path = os.path.join(arguments.build, "figures.json")
    with open(path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"\nfigures: {path}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"stamp window {arguments.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
