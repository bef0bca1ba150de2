#!/usr/bin/env python3
"""Holds the share of SLVT cells among a level's standard cells."""

import argparse
import re
import sys
from collections import Counter

from placed_cells import placed_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    print(f"read: {arguments.def_file} and the kit's LEF")
    print("not read: cells inside hardened blocks, which their own level counts; fill, decap and tap cells")

    try:
        cells, faults = placed_cells(arguments.def_file, arguments.lef)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL: cannot read {arguments.def_file}: {error}")
        print(f"Vt mix {arguments.level}: FAIL")
        return 1

    # The flavour is the suffix of the kit's cell names.
    flavours = Counter()
    for name, master, _ in cells:
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(suffix.group(1)) if suffix else None
        if flavour is None:
            faults.append(f"{name}: no Vt flavour in {master}")
            continue
        flavours[flavour] += 1
    total = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / total if total else float("inf")
    print("cells " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    print(f"SLVT {share:.1f}% of {total} cells (limit {arguments.limit:.0f}%)")
    if share > arguments.limit:
        faults.append(f"SLVT cells are {share:.1f}% of cells, over {arguments.limit:.0f}%")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    print(f"Vt mix {arguments.level}: {'FAIL' if faults else 'PASS'} ({share:.1f}% SLVT)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
