#!/usr/bin/env python3
"""Check scan_en's timing as data (scripts/scan_enable_timing.tcl) at every corner.

Fails on a missing or unparsed report, a negative setup or hold slack at either clock, or a scan
flop whose shift enable no timed path reaches.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^scan_en timing, corner (\w+), input delay max (-?[\d.]+) min (-?[\d.]+) ps$")
SLACK = re.compile(r"^(clk|hclk) (setup|hold) (-?[\d.]+) endpoints (\d+) worst (\S+)$")
OTHERS = re.compile(r"^other endpoints (\d+): (.*)$")
ENABLES = re.compile(r"^scan enables (\d+) timed (\d+)$")


def read_report(path, corner):
    """Return the slacks and enable counts of one corner's report, or raise ValueError."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise ValueError(str(error))
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header or header.group(1) != corner:
        raise ValueError(f"{path}: header '{lines[0]}' is not for corner {corner}")
    slacks, enables = {}, None
    for line in lines[1:]:
        if match := SLACK.match(line):
            slacks[(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(4)), match.group(5))
        elif match := ENABLES.match(line):
            enables = (int(match.group(1)), int(match.group(2)))
        elif not OTHERS.match(line):
            raise ValueError(f"{path}: unparsed line '{line}'")
    wanted = [(clock, check) for clock in ("clk", "hclk") for check in ("setup", "hold")]
    missing = [f"{clock} {check}" for clock, check in wanted if (clock, check) not in slacks]
    if missing or enables is None:
        raise ValueError(f"{path}: no line for {', '.join(missing) or 'scan enables'}")
    return slacks, enables, header.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report path with %%s for the corner")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    status = 0
    for corner in args.corners:
        try:
            slacks, (enables, timed), min_delay = read_report(args.report % corner, corner)
        except ValueError as error:
            print(f"FAIL  scan_en {corner}: {error}")
            status = 1
            continue
        for (clock, check), (slack, endpoints, pin) in sorted(slacks.items()):
            verdict = "PASS" if slack >= 0 else "FAIL"
            if slack < 0:
                status = 1
            print(f"{verdict}  scan_en {corner} {clock} {check}: {slack:+.1f} ps over {endpoints} endpoints, "
                  f"worst at {pin} (input delay min {min_delay} ps)")
        if timed != enables:
            print(f"FAIL  scan_en {corner}: {enables - timed} of {enables} scan flops' shift enables are not timed")
            status = 1
        else:
            print(f"PASS  scan_en {corner}: all {enables} scan flops' shift enables timed")
    print("scan_en timing: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
