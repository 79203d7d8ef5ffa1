#!/usr/bin/env python3
"""Run scripts/slack_agreement.py on made-up slacks: within the bound, then with the flow's setup negative."""

import json
import pathlib
import subprocess
import sys
import tempfile

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def run(folder, flow_setup):
    figures = {}
    for mode in ("func", "shift"):
        for corner, kit_corner in CORNERS.items():
            setup = flow_setup if (mode, corner) == ("func", "slow") else 40.0
            (folder / f"6_final.{mode}.{corner}.slack").write_text(f"setup {setup:.3f}\nhold 9.000\n")
            # sign-off reads 5 ps better, within the bound of the check
            figures[f"setup_slack_{mode}_{kit_corner}_ns"] = (setup + 5.0) / 1000.0
            figures[f"hold_slack_{mode}_{kit_corner}_ns"] = 9.0 / 1000.0
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    return subprocess.run([sys.executable, "scripts/slack_agreement.py", "--signoff", str(folder / "report.json"),
                           "--reports", str(folder), "--bound", "5"], capture_output=True, text=True)


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        good = run(folder, 2.0)
        bad = run(folder, -3.0)
    print(bad.stdout, end="")
    if good.returncode != 0:
        print("FAIL  agreement selftest: the check fails a layout whose slacks agree and are met")
        return 1
    if bad.returncode == 0 or "FAIL  func slow  the flow's setup slack is negative" not in bad.stdout:
        print("FAIL  agreement selftest: a negative flow slack with sign-off +2 ps passed")
        return 1
    print("PASS  agreement selftest: flow -3.0 ps against sign-off +2.0 ps fails, and +2.0 against +7.0 passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
