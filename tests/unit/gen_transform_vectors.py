#!/usr/bin/env python3
"""Full-scale random symbols and their inverse transforms for the transform testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from geranium import frontend  # noqa: E402

# format, PRBs, symbols, value kind
OCCASIONS = [
    (3, 4, 3, "random"), (3, 1, 2, "random"), (2, 2, 1, "random"), (3, 2, 3, "random"),
    (3, 4, 1, "peak"), (3, 4, 1, "alternate"), (3, 2, 1, "peak"), (3, 1, 1, "peak"),
    (2, 4, 2, "peak"), (3, 4, 2, "random"), (3, 1, 4, "alternate"), (3, 4, 1, "low"),
]


def values(rng, kind, count):
    if kind == "peak":
        return [(2047, -2047)] * count
    if kind == "alternate":
        return [((-2047, 2047) if i % 2 else (2047, -2047)) for i in range(count)]
    if kind == "low":
        return [(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(count)]
    return [(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(count)]


def word(value, bits):
    mask = (1 << bits) - 1
    return (value[0] & mask) | ((value[1] & mask) << bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected output")
    args = parser.parse_args()
    out = args.out
    os.makedirs(out, exist_ok=True)
    rng = random.Random(11)
    inputs, occasions, expected = [], [], []
    for fmt, n_prb, symbols, kind in OCCASIONS:
        m = 12 * n_prb if fmt == 3 else 8 * n_prb
        zw = values(rng, kind, m * symbols)
        zu = values(rng, "random", m * symbols)
        if fmt == 3:
            xw, xu = [], []
            for start in range(0, len(zw), m):
                xw += frontend.transform(zw[start:start + m], m)
                xu += frontend.transform(zu[start:start + m], m)
        else:
            xw, xu = zw, zu
        occasions.append("%01x%01x%03x" % (int(fmt == 3), n_prb, len(zw)))
        inputs += ["%06x%06x" % (word(u, 12), word(w, 12)) for u, w in zip(zu, zw)]
        expected += ["%010x%010x" % (word(u, 20), word(w, 20)) for u, w in zip(xu, xw)]
    if args.corrupt:
        expected[50] = "%020x" % (int(expected[50], 16) ^ (1 << 45))
    for name, lines in (("inputs", inputs), ("occasions", occasions), ("expected", expected)):
        with open(os.path.join(out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(occasions), len(inputs)))


if __name__ == "__main__":
    main()
