#!/usr/bin/env python3
"""Reed-Muller decoder vectors from the reference model.

Each case is 13 words of 64 bits: a header (bit 8 buffer, bits 5:0 A), the
eight channel LLR words of positions 0 to 31, and metric and payload of the
whitened and then the unwhitened hypothesis. The metric word carries the
hypothesis' input scale, the sum of |r(i)|, in bits 44:32.
"""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from geranium import rm  # noqa: E402


def clip(value):
    return max(-127, min(127, value))


def word(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def llr_sets(rng, a):
    payload = [rng.randint(0, 1) for _ in range(a)]
    code = rm.encode(payload)
    clean = [-127 if bit else 127 for bit in code]
    yield clean, [-value for value in clean]
    yield [0] * 32, [0] * 32
    yield [5] * 32, [-5] * 32
    yield [-128] * 32, [127] * 32
    for noise in (20, 60, 120):
        amplitude = rng.choice((16, 40, 90))
        yield ([clip((amplitude if bit == 0 else -amplitude) + rng.randint(-noise, noise)) for bit in code],
               [clip((amplitude if bit == 0 else -amplitude) + rng.randint(-noise, noise)) for bit in code])
    for _ in range(4):
        yield [rng.randint(-127, 127) for _ in range(32)], [rng.randint(-127, 127) for _ in range(32)]
    for _ in range(2):
        yield [rng.choice((-1, 0, 1)) * rng.choice((1, 127)) for _ in range(32)], \
              [rng.choice((-2, 2)) for _ in range(32)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected payload")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = []
    cases = 0
    for a in range(3, 12):
        for whitened, unwhitened in llr_sets(rng, a):
            buffer = cases % 2
            words.append(buffer << 8 | a)
            for index in range(8):
                value = 0
                for lane in range(4):
                    position = 4 * index + lane
                    pair = (whitened[position] & 0xFF) | (unwhitened[position] & 0xFF) << 8
                    value |= pair << (16 * lane)
                words.append(value)
            for llrs in (whitened, unwhitened):
                payload, metric = rm.decode(llrs, a)
                words.append(metric | sum(abs(value) for value in llrs) << 32)
                words.append(word(payload))
            cases += 1
    if args.corrupt:
        words[10] ^= 1
    with open(args.output, "w") as handle:
        handle.write("%016x\n" % cases)
        for value in words:
            handle.write("%016x\n" % value)


if __name__ == "__main__":
    main()
