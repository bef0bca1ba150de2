#!/usr/bin/env python3
"""Insertion delay, skew and the scheduled offsets of a level's clock trees, from its layout."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys

ACCUMULATOR = re.compile(r"u_mask_fir[./]acc_(re|im)_q")
LIMITS = {"clk_core": 595.0, "clk_cfg": 420.0, "adc_clk": 595.0}
LANE_SKEW = 80.0
HIERARCHY_SKEW = 100.0
OFFSET_LIMIT = 150.0
NEIGHBOUR_LIMIT = 60.0
REASONS = {
    "SRAM clocks": "early, for the one-cycle read and bank select, and to move the macro's input hold away from zero",
    "accumulators": "late, for the product sum in front of the accumulator loop",
    "accumulators, no offset": "none built, because the accumulate stage closes on the base tree and the offset is kept as margin",
}


def run_sta(arguments):
    output = os.path.join(arguments.build, "sinks.tsv")
    environment = dict(os.environ,
                       LEVEL_TOP=arguments.level, LEVEL_CORNER="SS",
                       LEVEL_NETLISTS=" ".join(arguments.netlist),
                       LEVEL_SPEFS=" ".join(item.replace("=", " ", 1) for item in arguments.spef),
                       LEVEL_LIBS=" ".join(arguments.lib),
                       CLOCK_SDC=arguments.sdc, CLOCK_OUT=output,
                       CLOCK_EXCHANGE=os.path.join(arguments.build, "exchange.tsv"))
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
    if "exchange:" not in text:
        faults.append("the timer wrote no paths between clk_cfg and clk_core")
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
        if len(words) != 6:
            faults.append(f"cannot read: {line.strip()}")
            continue
        pin, clock, early, late, cell, drivers = words
        if (pin, clock) in seen:
            continue
        seen.add((pin, clock))
        prefix = re.match(rf"({arguments.partition}\d+)/", pin)
        part = prefix.group(1) if prefix else arguments.level
        if cell.startswith("fakeram"):
            group = "SRAM clocks"
        elif ACCUMULATOR.search(pin):
            group = "accumulators"
        else:
            group = "base"
        sinks.append({"pin": pin, "clock": clock, "late": float(late), "part": part, "group": group,
                      "drivers": [name for name in drivers.split(",") if name]})
    if not sinks:
        faults.append("no clock sinks")
    figures = {"level": arguments.level, "netlists": arguments.netlist, "sdc": arguments.sdc,
               "insertion": {}, "skew": {}, "schedule": []}

    # insertion delay
    clocks = sorted({sink["clock"] for sink in sinks})
    rows = []
    for clock in clocks:
        kind = "adc_clk" if clock.startswith("adc_clk") else clock
        if kind not in LIMITS:
            continue
        late = [sink["late"] for sink in sinks if sink["clock"] == clock]
        insertion = max(late) + above.get(kind, 0.0)
        note = f" with {above[kind]:.0f} ps above the pin" if kind in above else ""
        rows.append(f"{clock:<12} {len(late):>6} sinks  insertion {min(late):6.1f} to {max(late):6.1f} ps{note}, limit {LIMITS[kind]:.0f}")
        figures["insertion"][clock] = {"sinks": len(late), "low": min(late), "high": insertion, "limit": LIMITS[kind]}
        if insertion > LIMITS[kind]:
            faults.append(f"{clock}: insertion {insertion:.1f} ps over {LIMITS[kind]:.0f}")
    for kind in ("clk_core", "adc_clk"):
        if not any(clock.startswith(kind) for clock in clocks):
            faults.append(f"no sinks of {kind}")
    print("\n".join(rows))

    # A level whose own registers see no tree has not been through clock tree synthesis.
    own = [sink["late"] for sink in sinks if sink["clock"] == "clk_core" and sink["part"] == arguments.level]
    if own and max(own) < 20.0:
        faults.append(f"{arguments.level}'s own registers see at most {max(own):.1f} ps of clk_core: no clock tree")

    # every clk_core register by where it sits
    core = [sink for sink in sinks if sink["clock"] == "clk_core"]
    base = [sink for sink in core if sink["group"] == "base"]
    parts = sorted({sink["part"] for sink in core})
    for part in parts:
        counts = {group: sum(1 for sink in core if sink["part"] == part and sink["group"] == group)
                  for group in ("base", "SRAM clocks", "accumulators")}
        print(f"clk_core sinks in {part}: {counts['base']} registers, {counts['SRAM clocks']} SRAM clock pins, "
              f"{counts['accumulators']} accumulator registers")

    # skew, scheduled endpoints aside
    for part in parts:
        if part == arguments.level and len(parts) > 1:
            continue
        late = [sink["late"] for sink in base if sink["part"] == part]
        if not late:
            continue
        skew = max(late) - min(late)
        print(f"clk_core skew in {part}: {skew:.1f} ps over {len(late)} registers (limit {LANE_SKEW:.0f})")
        figures["skew"][part] = {"registers": len(late), "low": min(late), "high": max(late), "skew": skew, "limit": LANE_SKEW}
        if skew > LANE_SKEW:
            faults.append(f"clk_core skew {skew:.1f} ps in {part}, over {LANE_SKEW:.0f}")
    if len(parts) > 1 and base:
        late = [sink["late"] for sink in base]
        skew = max(late) - min(late)
        earliest = min(base, key=lambda sink: sink["late"])
        latest = max(base, key=lambda sink: sink["late"])
        print(f"clk_core skew across the hierarchy: {skew:.1f} ps over {len(late)} registers (limit {HIERARCHY_SKEW:.0f}), "
              f"earliest {earliest['pin']} {earliest['late']:.1f} ps, latest {latest['pin']} {latest['late']:.1f} ps")
        figures["skew"]["hierarchy"] = {"registers": len(late), "low": min(late), "high": max(late), "skew": skew,
                                        "limit": HIERARCHY_SKEW}
        if skew > HIERARCHY_SKEW:
            faults.append(f"clk_core skew {skew:.1f} ps across the hierarchy, over {HIERARCHY_SKEW:.0f}")

    # register block neighbours
    # Every pair of a clk_cfg register and a clk_core register with a path
    # between them, either way, is held to about 60 ps of clock arrival.
    cfg = {sink["pin"].rsplit("/", 1)[0]: sink["late"] for sink in sinks if sink["clock"] == "clk_cfg"}
    if cfg:
        by_instance = {sink["pin"].rsplit("/", 1)[0]: sink["late"] for sink in core}
        pairs = set()
        exchange = os.path.join(arguments.build, "exchange.tsv")
        for line in open(exchange) if os.path.exists(exchange) else []:
            words = line.rstrip("\n").split("\t")
            if len(words) != 2:
                continue
            start, end = words
            if start in cfg and end in by_instance:
                pairs.add((start, end, "to"))
            elif start in by_instance and end in cfg:
                pairs.add((end, start, "from"))
        if not pairs:
            faults.append("no path between a clk_cfg and a clk_core register was found")
        else:
            gaps = [by_instance[other] - cfg[register] for register, other, _ in pairs]
            worst = max(pairs, key=lambda pair: abs(by_instance[pair[1]] - cfg[pair[0]]))
            neighbours = {other for _, other, _ in pairs}
            print(f"clk_cfg neighbours: {len(pairs)} register pairs, {len(neighbours)} clk_core registers at "
                  f"{min(by_instance[other] for other in neighbours):.1f} to {max(by_instance[other] for other in neighbours):.1f} ps, "
                  f"clk_cfg registers at {min(cfg.values()):.1f} to {max(cfg.values()):.1f} ps")
            print(f"clk_cfg neighbours: core minus cfg arrival {min(gaps):+.1f} to {max(gaps):+.1f} ps (limit {NEIGHBOUR_LIMIT:.0f}), "
                  f"widest {worst[0]} {worst[2]} {worst[1]}")
            figures["neighbours"] = {"pairs": len(pairs), "core_registers": len(neighbours), "low": min(gaps),
                                     "high": max(gaps), "limit": NEIGHBOUR_LIMIT}
            if max(abs(gap) for gap in gaps) > NEIGHBOUR_LIMIT:
                faults.append(f"clk_cfg and clk_core neighbours {max(abs(gap) for gap in gaps):.1f} ps apart, over {NEIGHBOUR_LIMIT:.0f}")

    # divider gate enable
    for name, kind, slack in re.findall(r"^gate: (\S+) (setup|hold) slack (-?[0-9.]+)", text, re.M):
        print(f"divider gate {name}: enable {kind} slack {float(slack):.1f} ps (clock-gating check)")
        figures.setdefault("gate", {})[kind] = float(slack)

    # routed skew schedule
    # Offsets are against the mean arrival of the unscheduled clk_core
    # registers. The SRAM pins are grouped by the branch of their tree that
    # drives them, trim buffers aside, and the accumulators by lane. An
    # accumulator group without the lane flow's delay buffers got no offset.
    if base:
        reference = statistics.fmean(sink["late"] for sink in base)
        figures["base_mean"] = reference
        print(f"base: mean clk_core register arrival {reference:.1f} ps")
        groups = {}
        for sink in core:
            if sink["group"] == "SRAM clocks":
                branch = [name for name in sink["drivers"] if "sram_clock_trim" not in name]
                key = ("SRAM clocks", branch[1] if len(branch) > 1 else (branch[0] if branch else "?"))
            elif sink["group"] == "accumulators":
                key = ("accumulators", sink["part"])
            else:
                continue
            groups.setdefault(key, []).append(sink)
        for (group, key), members in sorted(groups.items(), key=lambda item: (item[0][0] != "SRAM clocks", item[0][1])):
            offsets = [sink["late"] - reference for sink in members]
            if group == "SRAM clocks":
                banks = sorted(int(found.group(1)) for found in (re.search(r"u_bank\[(\d+)\]", sink["pin"]) for sink in members) if found)
                endpoints = f"banks {', '.join(str(bank) for bank in banks)}" if len(banks) == len(members) else \
                    ", ".join(sorted(sink["pin"] for sink in members))
                reason = REASONS[group]
                trims = sum(1 for sink in members if any("sram_clock_trim" in name for name in sink["drivers"]))
                endpoints += f" (branch {key}" + (f", {trims} trimmed)" if trims else ")")
            else:
                endpoints = f"{key}/u_mask_fir acc_re_q, acc_im_q" if key != arguments.level else "u_mask_fir acc_re_q, acc_im_q"
                delayed = any(name.startswith("accumulator_clock") for sink in members for name in sink["drivers"][:1])
                reason = REASONS["accumulators" if delayed else "accumulators, no offset"]
            entry = {"group": group, "endpoints": endpoints, "count": len(members), "offset": statistics.fmean(offsets),
                     "low": min(offsets), "high": max(offsets), "reason": reason}
            figures["schedule"].append(entry)
            for sink, offset in zip(members, offsets):
                if abs(offset) > OFFSET_LIMIT:
                    faults.append(f"{group} {sink['pin']}: offset {offset:+.1f} ps, over {OFFSET_LIMIT:.0f}")
        for entry in figures["schedule"]:
            print(f"schedule: {entry['group']:<13} {entry['count']:>3} endpoints  offset {entry['offset']:+7.1f} ps "
                  f"({entry['low']:+.1f} to {entry['high']:+.1f})  {entry['endpoints']}")

    figures["faults"] = faults
    path = os.path.join(arguments.build, "figures.json")
    with open(path, "w") as handle:
        json.dump(figures, handle, indent=1)
    print(f"figures: {path}")
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    print(f"clock tree {arguments.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
