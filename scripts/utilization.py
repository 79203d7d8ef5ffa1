#!/usr/bin/env python3

import argparse
import json
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def area(fields):
    x0, y0, x1, y1 = (float(value) for value in fields)
    return (x1 - x0) * (y1 - y0)


def final_areas(path):
    core = None
    cells = macros = 0.0
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "core":
                    core = area(fields[1].split())
                elif fields[0] == "cell" and not fields[2].startswith(PHYSICAL):
                    cells += area(fields[5].split())
                elif fields[0] == "macro":
                    macros += area(fields[5].split())
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed {fields[0]} line")
    if core is None:
        raise ValueError(f"{path}: no core line")
    return core, cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan summary (JSON)")
    parser.add_argument("--facts", required=True, help="facts of the final layout")
    parser.add_argument("--target", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()
    failed = False

    try:
        with open(args.floorplan) as summary:
            start = float(json.load(summary)["utilization"])
        ok = abs(start - args.target) <= args.tolerance
        print(f"{'PASS' if ok else 'FAIL'} floorplan utilization: {start:.1%}, "
              f"target {args.target:.0%} within {args.tolerance:.0%}")
        failed |= not ok
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL floorplan utilization: {error}")
        failed = True

    try:
        core, cells, macros = final_areas(args.facts)
        final = (cells + macros) / core
        ok = 0 < final <= 1
        print(f"{'PASS' if ok else 'FAIL'} final utilization: {final:.1%} of {core:.0f} um2 "
              f"(cells {cells:.0f} um2, macros {macros:.0f} um2, fill, decap and taps aside)")
        failed |= not ok
    except (OSError, ValueError) as error:
        print(f"FAIL final utilization: {error}")
        failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
