#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--min", type=float, default=0.0, help="least worst slack, in ps")
    args = parser.parse_args()

    try:
        with open(args.report) as report:
            text = report.read()
    except OSError as error:
        print(f"FAIL path-metric loop: {error}")
        return 1

    registers = re.search(r"^path-metric loop registers (\d+)$", text, re.M)
    slack = re.search(r"^path-metric loop worst slack (\S+)$", text, re.M)
    if not registers or int(registers.group(1)) == 0:
        print(f"FAIL path-metric loop: no loop registers in {args.report}")
        return 1
    if not slack:
        print(f"FAIL path-metric loop: no worst slack in {args.report}")
        return 1
    try:
        value = float(slack.group(1))
    except ValueError:
        print(f"FAIL path-metric loop: unparsed slack '{slack.group(1)}'")
        return 1

    ok = value >= args.min
    print(f"{'PASS' if ok else 'FAIL'} path-metric loop: worst setup slack {value:.1f} ps "
          f"over {registers.group(1)} registers, at least {args.min:.1f} ps wanted")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
