#!/usr/bin/env python3

import argparse
import re
import sys

HEADER = "electrical checks, slow corner, scan_en and test_mode free"
VIOLATION = re.compile(r"^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as report:
            lines = report.read().splitlines()
    except OSError as error:
        print(f"FAIL free electrical: {error}")
        return 1
    if not lines or lines[0] != HEADER:
        print(f"FAIL free electrical: {args.report} does not start with '{HEADER}'")
        return 1

    section, found = None, []
    for line in lines[1:]:
        if re.match(r"^max (slew|capacitance|fanout)", line.strip()):
            section = line.strip()
        elif "VIOLATED" in line:
            match = VIOLATION.match(line)
            if not match:
                print(f"FAIL free electrical: unparsed line '{line.strip()}'")
                return 1
            found.append((section, match.group(1), float(match.group(4))))
    if found:
        worst = min(found, key=lambda item: item[2])
        print(f"FAIL free electrical: {len(found)} violations, worst {worst[1]} ({worst[0]}, slack {worst[2]:.1f})")
        return 1
    print("PASS free electrical: no slew or capacitance violation with scan_en and test_mode free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
