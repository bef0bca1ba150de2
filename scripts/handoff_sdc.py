#!/usr/bin/env python3
"""Stand-alone hand-off SDC of one routed level, with its port references written in by name."""

import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SIGNOFF_TCL = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else path.open()


def ungated_copy(source, target):
    """The kit's sequential Liberty with no condition on each clock gate's CLK to GCLK arc.

    OpenSTA passes no clock through an ICG whose ENA or SE is held at 1, so
    in shift mode, where scan_en drives SE, every register behind a clock gate
    would lose its clock. Sign-off reads the kit's cells the same way.
    """
    lines = []
    in_gate_output = False
    dropped = 0
    with open_text(source) as text:
        for line in text:
            if line.strip().startswith("pin (GCLK)"):
                in_gate_output = True
            elif in_gate_output and line.strip().startswith("when :"):
                in_gate_output = False
                dropped += 1
                continue
            lines.append(line)
    if not dropped:
        raise ValueError(f"{source}: no clock gate condition found")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))


def kit_libraries(kit, corner, work):
    """The kit's LVT and SLVT Liberty of one corner, the sequential ones as ungated copies in work."""
    libs = []
    for vt in ("L", "SL"):
        for lib in sorted(kit.glob(f"asap7sc7p5t_*_{vt}VT_{corner}_nldm_2*.lib*")):
            if "_SEQ_" in lib.name:
                copy = work / "liberty" / lib.name.removesuffix(".gz")
                if not copy.exists() or copy.stat().st_mtime < lib.stat().st_mtime:
                    ungated_copy(lib, copy)
                lib = copy
            libs.append(str(lib))
    if not libs:
        raise ValueError(f"no {corner} Liberty in {kit}")
    return libs


def find_references(args, mode, corner):
    arrivals = args.work / f"{args.level}.{mode}.{corner}.tsv"
    log = arrivals.with_suffix(".log")
    libs = kit_libraries(args.kit, corner, args.work) + [lib.replace("@CORNER@", corner) for lib in args.lib]
    env = dict(os.environ,
               HANDOFF_SDC_LIBS=" ".join(libs),
               HANDOFF_SDC_LEFS=" ".join(args.lef),
               HANDOFF_DEF=str(args.def_file),
               HANDOFF_SPEF=args.spef.replace("@CORNER@", corner),
               HANDOFF_SDC_SOURCE=str(args.constraints / f"{args.level}.{mode}.sdc"),
               HANDOFF_SDC_ARRIVALS=str(arrivals))
    arrivals.unlink(missing_ok=True)
    with log.open("w") as out:
        status = subprocess.run([args.openroad, "-exit", "-no_splash", "-threads", "1", str(args.script)],
                                env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not arrivals.exists():
        raise RuntimeError(f"{args.level} {mode} {corner}: the session failed, see {log}")
    return arrivals


def read_arrivals(path):
    """Per SDC variable: its clock, the chosen register, the mean, and every register's (early, late)."""
    found = {}
    for line in path.open():
        kind, variable, clock, *rest = line.rstrip("\n").split("\t")
        entry = found.setdefault(variable, {"clock": clock, "registers": {}})
        if kind == "chosen":
            entry["chosen"] = rest[0]
            entry["chosen_arrival"] = (float(rest[1]), float(rest[2]))
        elif kind == "mean":
            entry["mean"] = float(rest[0])
        elif kind == "register":
            entry["registers"][rest[0]] = (float(rest[1]), float(rest[2]))
    return found


def pick(corners):
    """The register whose early and late arrivals stay nearest those of each corner's choice."""
    common = set.intersection(*(set(entry["registers"]) for entry in corners.values()))
    if not common:
        raise ValueError("no register is clocked at every corner")

    def distance(name):
        return max(abs(corners[corner]["registers"][name][side] - corners[corner]["chosen_arrival"][side])
                   for corner in corners for side in (0, 1))

    best = min(sorted(common), key=distance)
    return best, distance(best)


def write_sdc(source, target, references):
    lines = []
    for line in source.read_text().split("\n"):
        if SIGNOFF_TCL.match(line):
            lines += ["# propagated clocks", "set_propagated_clock [all_clocks]"]
            continue
        match = REFERENCE.match(line)
        if not match:
            if "at_mean_arrival" in line or "mean_clock_arrival" in line or "sdc.tcl" in line:
                raise ValueError(f"{source}: no stand-alone form for: {line}")
            lines.append(line)
            continue
        indent, variable, clock = match.groups()
        name, distance, means = references[variable]
        figures = ", ".join(f"{corner} {mean:.1f}" for corner, mean in means.items())
        lines += [f"{indent}# Port budgets count from the {clock} arrival at this register. The mean arrival",
                  f"{indent}# at the registers is {figures} ps, and this register lies within",
                  f"{indent}# {distance:.2f} ps, early and late, of the one nearest the mean at each corner.",
                  f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{name}}}]]"]
    target.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics, @CORNER@ for the corner")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--lib", action="append", default=[], help="macro Liberty, @CORNER@ for the corner")
    parser.add_argument("--kit", type=Path, required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--script", type=Path, default=Path("scripts/handoff_reference.tcl"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        kit_libraries(args.kit, corner, args.work)

    # One session for each mode and corner, as sign-off times them
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        files = dict(zip(sessions, pool.map(lambda key: find_references(args, *key), sessions)))

    for mode in MODES:
        by_corner = {corner: read_arrivals(files[(mode, corner)]) for corner in CORNERS}
        references = {}
        for variable in by_corner["SS"]:
            corners = {corner: found[variable] for corner, found in by_corner.items()}
            name, distance = pick(corners)
            means = {corner: entry["mean"] for corner, entry in corners.items()}
            references[variable] = (name, distance, means)
            chosen = ", ".join(f"{corner} {entry['chosen']}" for corner, entry in corners.items())
            print(f"{args.level} {mode} {corners['SS']['clock']}: reference {name}, within {distance:.2f} ps "
                  f"of the register nearest the mean ({chosen})")
        target = args.out / f"{args.level}.{mode}.sdc"
        write_sdc(args.constraints / f"{args.level}.{mode}.sdc", target, references)
        print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
