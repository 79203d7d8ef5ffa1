#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE report_latency_cycles (\d+)$", re.M)


def bench_runs(script):
    with open(script) as source:
        text = source.read()
    runs = re.search(r"^all_runs=\(([^)]*)\)", text, re.M)
    four_state = re.search(r"^four_state_run=\$\{FOUR_STATE_RUN:-(\w+)\}", text, re.M)
    if not runs or not four_state:
        raise ValueError(f"{script}: no run list")
    return runs.group(1).split() + ["four_state_" + four_state.group(1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/tb/logs")
    parser.add_argument("--bench", default="tests/run_bench.sh")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--limit", type=int, default=3500)
    args = parser.parse_args()

    try:
        runs = bench_runs(args.bench)
        sources = subprocess.run([sys.executable, "flow/design_files.py", "design.json"], check=True,
                                 capture_output=True, text=True).stdout.split()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL report latency: {error}")
        return 1
    sources += ["tb/geranium_pucch_tb.sv", args.bench]
    newest = max(os.path.getmtime(path) for path in sources)

    failed = False
    for run in runs:
        log = os.path.join(args.logs, run + ".log")
        if not os.path.isfile(log):
            print(f"FAIL {run}: no log {log}")
            failed = True
            continue
        cases = glob.glob(os.path.join(args.cases, run.removeprefix("four_state_"), "*"))
        if os.path.getmtime(log) < max([newest] + [os.path.getmtime(path) for path in cases]):
            print(f"FAIL {run}: {log} is older than the RTL, the bench or its cases")
            failed = True
            continue
        with open(log, errors="replace") as text:
            figures = [int(value) for value in FIGURE.findall(text.read())]
        if len(figures) != 1:
            print(f"FAIL {run}: {len(figures)} report_latency_cycles figures in {log}")
            failed = True
            continue
        ok = 0 < figures[0] <= args.limit
        print(f"{'PASS' if ok else 'FAIL'} {run}: largest report latency {figures[0]} cycles, limit {args.limit}")
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
