"""Compare the layout flow's final slacks with the sign-off's, mode by mode and corner by corner.

The flow's figures come from scripts/mode_timing.tcl (reports/6_final.MODE.CORNER.slack), the
sign-off's from its report.json. Prints a table and one PASS or FAIL line per mode and corner,
and exits 1 if any pair differs by more than the bound, if any of the flow's slacks is negative,
or if any figure is missing. The flow's repairs aim at its own slack, so that must be met as well.
"""
import argparse
import json
import pathlib
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")


def flow_slacks(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(setup|hold) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise ValueError(f"{path}: can't read '{line}'")
        found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        raise ValueError(f"{path}: setup or hold missing")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--bound", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    failed = 0
    try:
        figures = json.loads(pathlib.Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  sign-off figures  {error}")
        return 1
    print(f"{'mode':<6} {'corner':<7} {'check':<6} {'flow ps':>9} {'sign-off ps':>12} {'difference':>11}")
    for mode in MODES:
        for corner, kit_corner in CORNERS.items():
            path = pathlib.Path(args.reports) / f"6_final.{mode}.{corner}.slack"
            try:
                flow = flow_slacks(path)
            except (OSError, ValueError) as error:
                print(f"FAIL  {mode} {corner}  {error}")
                failed += 1
                continue
            worst = 0.0
            negative = [check for check in ("setup", "hold") if flow[check] < 0.0]
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{kit_corner}_ns"
                if key not in figures:
                    print(f"FAIL  {mode} {corner}  the sign-off has no figure {key}")
                    failed += 1
                    continue
                signoff = 1000.0 * figures[key]
                difference = flow[check] - signoff
                worst = max(worst, abs(difference))
                print(f"{mode:<6} {corner:<7} {check:<6} {flow[check]:>9.1f} {signoff:>12.1f} {difference:>+11.1f}")
            ok = worst <= args.bound
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {mode} {corner}  largest difference {worst:.1f} ps, bound {args.bound:.0f} ps")
            for check in negative:
                print(f"FAIL  {mode} {corner}  the flow's {check} slack is negative ({flow[check]:.1f} ps)")
                failed += 1
    print(f"slack agreement: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
