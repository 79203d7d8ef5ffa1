#!/usr/bin/env python3
"""Writes polar decoder testbench cases that drive the hypothesis offset as high as they can."""

import argparse
import random
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))
sys.path.insert(0, str(root / "tests" / "unit"))

from geranium import polar  # noqa: E402
from geranium.descriptor import MODE_REPETITION  # noqa: E402
from geranium.transmit import code_map  # noqa: E402
from polar_vectors import make_case  # noqa: E402

# largest magnitude of a channel LLR word, and the largest that the front end writes at N = 512
MEMORY_MAGNITUDE = 127
FRONT_END_MAGNITUDE = 93
LEVELS = (-127, -96, -64, -32, 0, 32, 64, 96, 127)


def against_frozen(log2n, frozen, pc, magnitude):
    """LLRs of the word whose frozen and PC bits are all ones and whose information bits are zero."""
    u = [1 if frozen[i] or pc[i] else 0 for i in range(1 << log2n)]
    return [magnitude if bit == 0 else -magnitude for bit in polar.polar_transform(u)]


def offset_of(llrs, log2n, frozen, pc, a):
    result = polar.decode(llrs, log2n, frozen, pc, a)
    smallest = min(metric for metric, active in zip(result.slot_metrics, result.active) if active)
    return result.offset, smallest


def climb(log2n, frozen, pc, a, steps, rng):
    """Random search that keeps a change when the offset, then the smallest metric, does not fall."""
    size = 1 << log2n
    best = None
    for _ in range(10):
        llrs = [rng.choice((64, -64)) for _ in range(size)]
        score = offset_of(llrs, log2n, frozen, pc, a)
        if best is None or score > best[0]:
            best = (score, llrs)
    for _ in range(steps):
        llrs = list(best[1])
        for _ in range(rng.choice((1, 2, 4, 8))):
            llrs[rng.randrange(size)] = rng.choice(LEVELS)
        score = offset_of(llrs, log2n, frozen, pc, a)
        if score >= best[0]:
            best = (score, llrs)
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--steps", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # A = 12 leaves the most frozen positions at every N
    a = 12
    cases = []
    for log2n in range(5, 10):
        frozen, pc = code_map(a, 1 << log2n, log2n, MODE_REPETITION)
        cases.append(("frozen against, 127 and 93", log2n, frozen, pc,
                      [against_frozen(log2n, frozen, pc, MEMORY_MAGNITUDE),
                       against_frozen(log2n, frozen, pc, FRONT_END_MAGNITUDE)]))

    frozen, pc = code_map(a, 512, 9, MODE_REPETITION)
    cases.append(("random signs, 64 and 127", 9, frozen, pc,
                  [[rng.choice((64, -64)) for _ in range(512)],
                   [rng.choice((127, -127)) for _ in range(512)]]))
    cases.append(("searched, two seeds", 9, frozen, pc,
                  [climb(9, frozen, pc, a, args.steps, rng), climb(9, frozen, pc, a, args.steps, rng)]))

    largest = 0
    with open(args.output, "w") as handle:
        for index, (name, log2n, frozen, pc, hyps) in enumerate(cases):
            words, expected, _ = make_case(rng, log2n, a, 1 << log2n, MODE_REPETITION, frozen, pc, hyps,
                                           index % 2, index % 14)
            for word in words:
                handle.write("%016x\n" % word)
            offsets = [result.offset for result in expected]
            largest = max(largest, *offsets)
            print("case %d, N = %d, %s: offsets %d and %d"
                  % (index, 1 << log2n, name, offsets[0], offsets[1]))
    print("cases %d, largest offset of the reference model %d" % (len(cases), largest))


if __name__ == "__main__":
    main()
