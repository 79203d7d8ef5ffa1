#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\(", re.M)
OVERLAP = 256


def chain_lengths(path):
    lengths = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line")
            chain = int(fields[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


# The kit models only the RVT cells, so the LVT and SLVT names are copied from them. Several model
# files define the same primitives, which are kept once, and dff.v is left out because it redefines
# flops of the sequential file without their scan or timing behaviour.
def cell_library(model_dir, out_path):
    blocks = {}
    names = set()
    for path in sorted(glob.glob(os.path.join(model_dir, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        with open(path) as source:
            for match in BLOCK.finditer(source.read()):
                blocks.setdefault(match.group(2), match.group(0))
    with open(out_path, "w") as library:
        library.write("// made from the kit's cell models by scripts/scan_shift.py\n`timescale 1ns/10ps\n")
        for name, text in blocks.items():
            library.write(text + "\n")
            if name.endswith("_ASAP7_75t_R"):
                for flavour in ("L", "SL"):
                    renamed = name[:-1] + flavour
                    library.write(text.replace(name, renamed, 1) + "\n")
                    names.add(renamed)
            names.add(name)
    return names


def unmodelled(netlist, known):
    with open(netlist) as source:
        used = set(INSTANCE.findall(source.read()))
    return sorted(used - known)


def compare(inputs, outputs):
    """Delays and polarities at which the output repeats the input over the whole trace."""
    found = []
    count = len(inputs)
    for delay in range(1, count - OVERLAP + 1):
        for inverted in (0, 1):
            if all(outputs[t] == str(int(inputs[t - delay]) ^ inverted) for t in range(delay, count)):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the SRAM models")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    try:
        lengths = chain_lengths(args.chains)
    except (OSError, ValueError) as error:
        verdict(False, f"scan chains: {error}")
        return 1
    if sorted(lengths) != list(range(16)):
        verdict(False, f"scan chains: chains {sorted(lengths)}, expected 0 to 15")
        return 1

    if not args.simulator:
        verdict(False, "scan shift: no simulator command")
        return 1
    for path in (args.netlist, args.bench):
        if not os.path.isfile(path):
            verdict(False, f"scan shift: {path} missing")
            return 1

    os.makedirs(args.work, exist_ok=True)
    library = os.path.join(args.work, "cells.v")
    known = cell_library(args.models, library)
    macros = sorted(glob.glob(os.path.join(args.macros, "*.sv")))
    known |= {os.path.splitext(os.path.basename(path))[0] for path in macros}
    missing = unmodelled(args.netlist, known)
    if missing:
        verdict(False, f"scan shift: no model for {' '.join(missing[:10])}")
        return 1

    file_list = os.path.join(args.work, "scan_shift.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join([library, *macros, args.netlist, args.bench]) + "\n")

    cycles = max(lengths.values()) + 2 * OVERLAP
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb", f"+cycles={cycles}"]
    log_path = os.path.join(args.work, "scan_shift.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        verdict(False, f"scan shift: simulation over {args.timeout} s, see {log_path}")
        return 1
    except OSError as error:
        verdict(False, f"scan shift: {error}")
        return 1

    traces = {"clk": [], "hclk": []}
    ended = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if fields[:2] == ["TRACE", "end"]:
                ended = True
            elif fields[:1] == ["TRACE"] and len(fields) == 5 and fields[1] in traces:
                traces[fields[1]].append((fields[3], fields[4]))
    if status != 0 or not ended:
        verdict(False, f"scan shift: simulator exit {status}, trace {'complete' if ended else 'cut short'}, see {log_path}")
        return 1
    for domain, rows in traces.items():
        if len(rows) != cycles:
            verdict(False, f"scan shift: {len(rows)} {domain} cycles traced, expected {cycles}")
            return 1

    for chain in range(16):
        domain = "hclk" if chain == 15 else "clk"
        bit = 15 - chain
        inputs = [row[0][bit] for row in traces[domain]]
        outputs = [row[1][bit] for row in traces[domain]]
        length = lengths[chain]
        expected = (length, length % 2)
        found = compare(inputs, outputs)
        shown = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted in found) or "none"
        verdict(found == [expected],
                f"chain {chain:2d} on {domain:4s}: {length} flops, "
                f"{'inverting' if expected[1] else 'non-inverting'} expected, shifts at {shown}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
