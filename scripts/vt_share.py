#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.32)
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        print(f"FAIL slvt share: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, flavour in INSTANCE.findall(text):
        if not cell.startswith(PHYSICAL):
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt share: no standard cells found in {args.netlist}")
        return 1

    share = counts["SL"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} slvt share: {counts['SL']} of {total} cells ({share:.1%}), "
          f"limit {args.limit:.0%}; lvt {counts['L']}, rvt {counts['R']}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
