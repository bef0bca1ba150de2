#!/usr/bin/env python3
"""Port slacks of the hand-off SDC in a plain timing session against sign-off's."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

from handoff_sdc import CORNERS, MODES, kit_libraries

CHECK_ROLES = {"setup", "hold", "output setup", "output hold", "latch setup", "latch hold"}


def signoff_slacks(path):
    """Sign-off's setup and hold slacks of the endpoints of port paths, in ps, keyed by (side, endpoint)."""
    rows = [line.rstrip("\n").split("\t") for line in path.open()]
    ports = {row[1] for row in rows if row[0] == "port"}
    if not ports:
        raise ValueError(f"{path}: no ports listed")
    found = {}
    for row in rows:
        if row[0] != "slack" or row[2] not in CHECK_ROLES:
            continue
        side, role, at_port, slack, endpoint, startpoint = row[1:7]
        if at_port == "1" or startpoint in ports:
            found[(side, endpoint)] = (1000.0 * float(slack), startpoint)
    return found


def session_slacks(path):
    found = {}
    for line in path.open():
        side, endpoint, startpoint, slack = line.rstrip("\n").split("\t")
        found[(side, endpoint)] = (float(slack), startpoint)
    return found


def run_session(args, level, mode, corner):
    work = args.build / f"{level}.{mode}.{corner}"
    work.mkdir(parents=True, exist_ok=True)
    libs = kit_libraries(args.kit, corner, args.build)
    libs += [lib.replace("@CORNER@", corner) for lib in (args.top_libs if level == args.top else [])]
    env = dict(os.environ,
               PORT_LIBS=" ".join(libs),
               PORT_NETLIST=str(args.handoff / "netlist" / f"{level}.v"),
               PORT_TOP=level,
               PORT_SPEF=str(args.handoff / "spef" / f"{level}_{corner}.spef"),
               PORT_SDC=str(args.sdc / f"{level}.{mode}.sdc"),
               PORT_OUT=str(work / "ports.tsv"))
    with (work / "session.log").open("w") as log:
        status = subprocess.run([args.sta, "-no_splash", "-exit", str(args.script)], env=env, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    return work, status


def compare(args, level, mode, corner, work, status):
    """Faults of one session, and a line for the table."""
    label = f"{level} {mode} {corner}"
    reference = args.signoff[level] / "timing" / mode / corner / "sta.tsv"
    if status != 0 or not (work / "ports.tsv").exists():
        return [f"{label}: the session failed (see {work / 'session.log'})"], None
    if not reference.exists():
        return [f"{label}: no sign-off figures in {reference}"], None
    theirs = signoff_slacks(reference)
    ours = session_slacks(work / "ports.tsv")
    if not theirs:
        return [f"{label}: sign-off lists no port slacks"], None
    faults = []
    worst = (0.0, None)
    for key, (slack, start) in sorted(theirs.items()):
        side, endpoint = key
        if key not in ours:
            faults.append(f"{label}: {side} {start} to {endpoint} is not timed here (sign-off {slack:.1f} ps)")
            continue
        gap = ours[key][0] - slack
        if abs(gap) > abs(worst[0]):
            worst = (gap, key)
        if abs(gap) > args.tolerance:
            faults.append(f"{label}: {side} {start} to {endpoint}: {ours[key][0]:.1f} ps here from {ours[key][1]}, "
                          f"{slack:.1f} at sign-off")
    setup = [slack for (side, _), (slack, _) in theirs.items() if side == "max"]
    hold = [slack for (side, _), (slack, _) in theirs.items() if side == "min"]
    where = f"{worst[1][0]} {worst[1][1]}" if worst[1] else "-"
    line = (f"{level:9s} {mode:5s} {corner:2s} {len(theirs):6d} {min(setup):9.1f} {min(hold):9.1f} "
            f"{worst[0]:+8.2f}  {where}")
    return faults, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder (netlist/, spef/, sdc/)")
    parser.add_argument("--sdc", type=Path, help="folder of the SDC under test (default: the hand-off's)")
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "DIR"), required=True,
                        help="a sign-off --out folder of a slack run of LEVEL")
    parser.add_argument("--top", default="dfe_top")
    parser.add_argument("--top-lib", dest="top_libs", action="append", default=[],
                        help="Liberty of the top's macros, @CORNER@ for the corner")
    parser.add_argument("--kit", type=Path, required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--script", type=Path, default=Path("scripts/handoff_port_slack.tcl"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()
    args.sdc = args.sdc or args.handoff / "sdc"
    args.signoff = {level: Path(folder) for level, folder in args.signoff}

    sessions = [(level, mode, corner) for level in args.signoff for mode in MODES for corner in CORNERS]
    for corner in CORNERS:
        kit_libraries(args.kit, corner, args.build)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = dict(zip(sessions, pool.map(lambda key: run_session(args, *key), sessions)))

    faults = []
    print(f"SDC under test: {args.sdc}")
    print("level     mode  cn  paths  setup ps   hold ps  largest gap ps")
    for key in sessions:
        found, line = compare(args, *key, *done[key])
        faults += found
        if line:
            print(line)
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more")
    verdict = "PASS" if not faults else "FAIL"
    print(f"hand-off SDC port slacks against sign-off, within {args.tolerance} ps: {verdict} ({len(faults)} faults)")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
