#!/usr/bin/env python3
"""Setup and hold across the hierarchy, with every level's netlist and parasitics in one session."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# setup at SS, hold at SS and FF, in each mode
CHECKS = [("func", "SS", ("max", "min")), ("func", "FF", ("min",)),
          ("shift", "SS", ("max", "min")), ("shift", "FF", ("min",))]


def session(arguments, mode, corner):
    folder = os.path.join(arguments.build, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       LEVEL_TOP=arguments.level, LEVEL_CORNER=corner,
                       LEVEL_NETLISTS=" ".join(arguments.netlist),
                       LEVEL_SPEFS=" ".join(item.replace("=", " ", 1) for item in arguments.spef),
                       LEVEL_LIBS=" ".join(arguments.lib),
                       FLAT_SDC=arguments.sdc[mode], FLAT_MODE=mode, FLAT_PATHS=os.path.join(folder, "paths.txt"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(arguments.threads), "scripts/flat_timing.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    return status, open(log).read(), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="hardened blocks first")
    parser.add_argument("--spef", action="append", required=True, help="PATH=FILE, '.' for the level itself")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--max-unannotated", type=int, default=200,
                        help="drivers left without parasitics, such as tie cells")
    parser.add_argument("--estimated", action="store_true", help="the level's own parasitics are placement estimates")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.sdc = {"func": arguments.func_sdc, "shift": arguments.shift_sdc}
    os.makedirs(arguments.build, exist_ok=True)
    print(f"read: {', '.join(arguments.netlist)}, {', '.join(arguments.spef)}, {arguments.func_sdc}, {arguments.shift_sdc}")
    print("not read: the TT corner, paths from and to ports (sign-off times those against the top's own registers), and the macros' own timing beyond their typical Liberty view")
    if arguments.estimated:
        print("note: the level's own wires are placement estimates, so its figures are estimates")

    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        futures = {pool.submit(session, arguments, mode, corner): (mode, corner, sides) for mode, corner, sides in CHECKS}
        results = {futures[future]: future.result() for future in futures}

    rows = []
    for (mode, corner, sides), (status, text, log) in sorted(results.items(), key=lambda item: CHECKS.index(item[0])):
        annotation = re.search(r"annotation: (\d+) drivers", text)
        slacks = dict((side, (worst, total)) for side, worst, total in re.findall(r"^slack (max|min) (\S+) (\S+)$", text, re.M))
        if status or not annotation:
            faults.append(f"{mode} {corner}: the session did not finish, see {log}")
            continue
        if int(annotation.group(1)) > arguments.max_unannotated:
            faults.append(f"{mode} {corner}: {annotation.group(1)} drivers without parasitics")
        for side in sides:
            check = "setup" if side == "max" else "hold"
            worst, total = slacks.get(side, ("unread", "unread"))
            if worst == "unread" or total == "unread":
                faults.append(f"{mode} {corner} {check}: slack unread, see {log}")
                continue
            rows.append(f"{mode:<6} {corner:<3} {check:<6} WNS {worst:>8} ps  TNS {total:>10} ps  ({annotation.group(1)} drivers without parasitics)")
            if worst != "INF" and float(worst) < 0.0:
                faults.append(f"{mode} {corner} {check}: WNS {worst} ps, TNS {total} ps")
    print("\n".join(rows))

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"flat timing {arguments.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
