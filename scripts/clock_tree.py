#!/usr/bin/env python3

import argparse
import re
import sys

LINE = re.compile(r"clock (\S+) sinks (\d+) insertion min (\S+) mean (\S+) max (\S+) skew (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bound", action="append", default=[], metavar="CLOCK=PS",
                        help="largest skew of a clock in ps")
    args = parser.parse_args()
    bounds = {}
    for item in args.bound:
        clock, _, value = item.partition("=")
        bounds[clock] = float(value)
    if not bounds:
        print("FAIL clock tree: no clock bound given")
        return 1

    try:
        with open(args.report) as report:
            lines = [line.strip() for line in report if line.strip()]
    except OSError as error:
        print(f"FAIL clock tree: {error}")
        return 1

    found = {}
    failed = False
    for line in lines:
        match = LINE.match(line)
        if not match:
            print(f"FAIL clock tree: unparsed line '{line}'")
            failed = True
            continue
        clock = match.group(1)
        sinks = int(match.group(2))
        low, mean, high, skew = (float(value) for value in match.group(3, 4, 5, 6))
        found[clock] = True
        if clock not in bounds:
            print(f"FAIL clock {clock}: no bound given")
            failed = True
            continue
        ok = sinks > 0 and skew <= bounds[clock]
        print(f"{'PASS' if ok else 'FAIL'} clock {clock}: {sinks} register sinks, insertion mean {mean:.1f} ps, "
              f"max {high:.1f} ps, min {low:.1f} ps, skew {skew:.1f} ps, bound {bounds[clock]:.0f} ps")
        failed |= not ok

    for clock in bounds:
        if clock not in found:
            print(f"FAIL clock {clock}: no section in {args.report}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
