#!/usr/bin/env python3
"""Holds the area of HB delay cells to a share of a level's standard-cell area."""

import argparse
import sys

from placed_cells import placed_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of standard-cell area")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    print(f"read: {arguments.def_file} and the kit's LEF sizes")
    print("not read: cells inside hardened blocks, which their own level counts; fill, decap and tap cells")

    try:
        cells, faults = placed_cells(arguments.def_file, arguments.lef)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL: cannot read {arguments.def_file}: {error}")
        print(f"hold buffers {arguments.level}: FAIL")
        return 1

    # Every HB cell counts, whether hold repair or another step placed it.
    area = sum(size for _, _, size in cells)
    hold = [(name, size) for name, master, size in cells if master.startswith("HB")]
    hold_area = sum(size for _, size in hold)
    repair = [size for name, size in hold if name.startswith("hold")]
    share = 100.0 * hold_area / area if area else float("inf")
    print(f"standard cells {len(cells)}, {area:.1f} um2")
    print(f"HB cells {len(hold)}, {hold_area:.1f} um2, {share:.2f}% (limit {arguments.limit:.0f}%)")
    print(f"of which named by hold repair {len(repair)}, {sum(repair):.1f} um2, {100.0 * sum(repair) / area:.2f}%")
    if share > arguments.limit:
        faults.append(f"HB cells take {share:.2f}% of standard-cell area, over {arguments.limit:.0f}%")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    print(f"hold buffers {arguments.level}: {'FAIL' if faults else 'PASS'} ({share:.2f}%)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
