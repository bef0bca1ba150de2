#!/usr/bin/env python3
"""Insertion delay, skew and the scheduled offsets of a level's clock trees, from its layout."""

import argparse
import os
import re
import statistics
import subprocess
import sys

ACCUMULATOR = re.compile(r"u_mask_fir[./]acc_(re|im)_q")
GROUP_REASONS = {
    "SRAM clock": "early, for the one-cycle read and bank select and the macro's input hold",
    "accumulators": "late, for the product sum in front of the accumulator loop",
}


def run_sta(arguments):
    output = os.path.join(arguments.build, "sinks.tsv")
    environment = dict(os.environ,
                       LEVEL_TOP=arguments.level, LEVEL_CORNER="SS",
                       LEVEL_NETLISTS=" ".join(arguments.netlist),
                       LEVEL_SPEFS=" ".join(item.replace("=", " ", 1) for item in arguments.spef),
                       LEVEL_LIBS=" ".join(arguments.lib),
                       CLOCK_SDC=arguments.sdc, CLOCK_OUT=output)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = os.path.join(arguments.build, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "4", "scripts/clock_tree.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    return status, text, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="hardened blocks first")
    parser.add_argument("--spef", action="append", required=True, help="PATH=FILE, '.' for the level itself")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--partition", default="u_lane", help="instance prefix of the hardened blocks")
    parser.add_argument("--above", action="append", default=[],
                        help="CLOCK=PS, insertion above this level's pin, where the level is timed alone")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    above = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.above}
    print(f"read: {', '.join(arguments.netlist)}, {', '.join(arguments.spef)}, {arguments.sdc}, SS Liberty")
    print("not read: the FF corner, the shift mode, and falling-edge arrival (each sink is taken at its rising edge)")

    faults = []
    status, text, output = run_sta(arguments)
    annotation = re.search(r"annotation: (\d+) drivers", text)
    if status or not os.path.exists(output) or "sinks:" not in text:
        print("\n".join(text.splitlines()[-15:]))
        print(f"clock tree {arguments.level}: FAIL (the timer did not finish)")
        return 1
    if annotation is None:
        faults.append("the parasitics' annotation could not be read")
    else:
        print(f"drivers without parasitics: {annotation.group(1)}")
        if int(annotation.group(1)) > 200:
            faults.append(f"{annotation.group(1)} drivers without parasitics")

    # sinks and their groups
    sinks = []
    seen = set()
    for line in open(output):
        words = line.rstrip("\n").split("\t")
        if len(words) != 5:
            faults.append(f"cannot read: {line.strip()}")
            continue
        pin, clock, early, late, cell = words
        if (pin, clock) in seen:
            continue
        seen.add((pin, clock))
        prefix = re.match(rf"({arguments.partition}\d+)/", pin)
        part = prefix.group(1) if prefix else arguments.level
        if cell.startswith("fakeram"):
            group = "SRAM clock"
        elif ACCUMULATOR.search(pin):
            group = "accumulators"
        else:
            group = "base"
        sinks.append({"pin": pin, "clock": clock, "late": float(late), "part": part, "group": group})
    if not sinks:
        faults.append("no clock sinks")

    # insertion delay
    limits = {"clk_core": 595.0, "clk_cfg": 420.0, "adc_clk": 595.0}
    clocks = sorted({sink["clock"] for sink in sinks})
    rows = []
    for clock in clocks:
        kind = "adc_clk" if clock.startswith("adc_clk") else clock
        if kind not in limits:
            continue
        late = [sink["late"] for sink in sinks if sink["clock"] == clock]
        insertion = max(late) + above.get(kind, 0.0)
        note = f" with {above[kind]:.0f} ps above the pin" if kind in above else ""
        rows.append(f"{clock:<12} {len(late):>6} sinks  insertion {min(late):6.1f} to {max(late):6.1f} ps{note}, limit {limits[kind]:.0f}")
        if insertion > limits[kind]:
            faults.append(f"{clock}: insertion {insertion:.1f} ps over {limits[kind]:.0f}")
    for kind in ("clk_core", "adc_clk"):
        if not any(clock.startswith(kind) for clock in clocks):
            faults.append(f"no sinks of {kind}")
    print("\n".join(rows))

    # A level whose own registers see no tree has not been through clock tree synthesis.
    own = [sink["late"] for sink in sinks if sink["clock"] == "clk_core" and sink["part"] == arguments.level]
    if own and max(own) < 20.0:
        faults.append(f"{arguments.level}'s own registers see at most {max(own):.1f} ps of clk_core: no clock tree")

    # skew, scheduled endpoints aside
    core = [sink for sink in sinks if sink["clock"] == "clk_core"]
    base = [sink for sink in core if sink["group"] == "base"]
    parts = sorted({sink["part"] for sink in base})
    for part in parts:
        if part == arguments.level and len(parts) > 1:
            continue
        late = [sink["late"] for sink in base if sink["part"] == part]
        skew = max(late) - min(late)
        print(f"clk_core skew in {part}: {skew:.1f} ps over {len(late)} sinks (limit 80)")
        if skew > 80.0:
            faults.append(f"clk_core skew {skew:.1f} ps in {part}, over 80")
    if len(parts) > 1:
        late = [sink["late"] for sink in base]
        skew = max(late) - min(late)
        print(f"clk_core skew across the hierarchy: {skew:.1f} ps over {len(late)} sinks (limit 100)")
        if skew > 100.0:
            faults.append(f"clk_core skew {skew:.1f} ps across the hierarchy, over 100")

    # routed skew schedule
    # The base is the mean late arrival of the unscheduled clk_core sinks. An
    # SRAM pin counts on its own, an accumulator group per partition.
    schedule = []
    if base:
        reference = statistics.fmean(sink["late"] for sink in base)
        print(f"base: mean clk_core arrival {reference:.1f} ps")
        for sink in sorted((sink for sink in core if sink["group"] == "SRAM clock"), key=lambda sink: sink["pin"]):
            schedule.append(("SRAM clock", sink["pin"], 1, sink["late"] - reference))
        for part in sorted({sink["part"] for sink in core if sink["group"] == "accumulators"}):
            late = [sink["late"] for sink in core if sink["group"] == "accumulators" and sink["part"] == part]
            name = f"{part}/u_mask_fir acc_re_q, acc_im_q" if part != arguments.level else "u_mask_fir acc_re_q, acc_im_q"
            schedule.append(("accumulators", name, len(late), statistics.fmean(late) - reference))
            spread = max(abs(value - reference) for value in late)
            if spread > 150.0:
                faults.append(f"an accumulator of {part} sits {spread:.1f} ps from the base, over 150")
    for group, name, count, offset in schedule:
        if abs(offset) > 150.0:
            faults.append(f"{group} {name}: offset {offset:+.1f} ps, over 150")

    table = os.path.join(arguments.build, "skew_schedule.rst")
    width = max([len(name) for _, name, _, _ in schedule] + [9])
    rule = f"{'=' * 14}  {'=' * width}  {'=' * 5}  {'=' * 11}  {'=' * 70}"
    lines = [f"Routed skew schedule of {arguments.level}", "", rule,
             f"{'Group':<14}  {'Endpoints':<{width}}  {'Sinks':>5}  {'Offset (ps)':>11}  Reason", rule]
    for group, name, count, offset in schedule:
        lines.append(f"{group:<14}  {name:<{width}}  {count:>5}  {offset:>+11.1f}  {GROUP_REASONS[group]}")
    lines += [rule, "", "Offsets are against the mean late clk_core arrival of the unscheduled sinks at SS."]
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"skew schedule: {len(schedule)} entries written to {table}")
    for group, name, count, offset in schedule[:20]:
        print(f"  {group:<14} {name:<{width}} {count:>5} {offset:+7.1f} ps")

    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    print(f"clock tree {arguments.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
