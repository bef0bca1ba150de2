#!/usr/bin/env python3
"""Holds the ready-to-data latency that the testbench measures to the baseband's limit."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the testbench's log of +test=latency")
    parser.add_argument("--limit", type=int, default=5, help="core cycles")
    arguments = parser.parse_args()
    print(f"read: {arguments.log}")
    print("not read: the other runs, and latency under write contention, which the limit does not bound")

    try:
        text = open(arguments.log).read()
    except OSError as error:
        print(f"FAIL: {error}")
        print("link latency: FAIL (no log)")
        return 1

    faults = []
    lines = [line for line in text.splitlines() if "link_latency_cycles" in line]
    figures = [re.fullmatch(r"FIGURE link_latency_cycles (\d+)", line.strip()) for line in lines]
    if not lines:
        faults.append("the log has no FIGURE link_latency_cycles")
    for line, figure in zip(lines, figures):
        if figure is None:
            faults.append(f"cannot read: {line.strip()}")
    cycles = [int(figure.group(1)) for figure in figures if figure]
    if len(cycles) > 1:
        faults.append(f"{len(cycles)} latency figures, one expected")

    # A figure from a run that failed its own checks is not taken.
    verdict = text.rstrip().splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in verdict) and "BENCH FAIL" not in text
    if not passed:
        faults.append("the run did not end in BENCH PASS")
    for value in cycles:
        print(f"ready to data: {value} core cycles (limit {arguments.limit})")
        if value > arguments.limit:
            faults.append(f"latency {value} cycles is over {arguments.limit}")

    for fault in faults:
        print(f"FAIL: {fault}")
    figure = f"{max(cycles)} cycles" if cycles else "no figure"
    print(f"link latency: {'FAIL' if faults else 'PASS'} ({figure})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
