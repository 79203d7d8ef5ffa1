#!/usr/bin/env python3
"""Writes the polar decoder testbench's cases, with expected results from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from geranium import polar  # noqa: E402
from geranium.descriptor import MODE_PUNCTURING, MODE_REPETITION, MODE_SHORTENING  # noqa: E402
from geranium.ratematch import subblock_inverse  # noqa: E402
from geranium.transmit import code_map  # noqa: E402

RECORD_WORDS = 160
MAX_E = 1152


def pick_code(rng, log2n):
    size = 1 << log2n
    while True:
        a = rng.randrange(12, 54)
        k = a + polar.crc_params(a)[0] + (3 if a <= 19 else 0)
        if k > size:
            continue
        mode = rng.choice([MODE_REPETITION, MODE_PUNCTURING, MODE_SHORTENING])
        if mode == MODE_REPETITION:
            e = rng.randrange(size, min(2 * size, MAX_E) + 1)
        elif mode == MODE_PUNCTURING:
            low = max(k + 1, (16 * k + 6) // 7, size // 2)
            if low >= size:
                continue
            e = rng.randrange(low, size)
        else:
            low = max(k + 1, size // 2)
            high = min(size - 1, (16 * k - 1) // 7)
            if low > high:
                continue
            e = rng.randrange(low, high + 1)
        try:
            frozen, pc = code_map(a, e, log2n, mode)
        except ValueError:
            continue
        return a, e, mode, frozen, pc


def never_written(n_position, log2n, mode, e):
    size = 1 << log2n
    inverse = subblock_inverse(size)[n_position]
    if mode == MODE_PUNCTURING:
        return inverse < size - e
    if mode == MODE_SHORTENING:
        return inverse >= e
    return False


def decoder_input(value, n_position, log2n, mode, e):
    if never_written(n_position, log2n, mode, e):
        return 127 if mode == MODE_SHORTENING else 0
    return value


def clip(value):
    return max(-127, min(127, value))


def noisy_llrs(code_bits, sigma, scale, rng):
    return [clip(round(scale * ((1 - 2 * bit) + rng.gauss(0, sigma)))) for bit in code_bits]


def flipped_llrs(code_bits, magnitude, flips, rng):
    llrs = [magnitude if bit == 0 else -magnitude for bit in code_bits]
    for i in rng.sample(range(len(llrs)), flips):
        llrs[i] = -llrs[i]
    return llrs


def parent_moves_before_g(trace, log2n):
    """Information leaves after which a survivor takes another slot and a G node follows."""
    count = 0
    size = 1 << log2n
    for step in trace:
        position = step["position"]
        if step["kind"] != "info" or position == size - 1:
            continue
        if (position + 1) % 2 == 1:
            continue
        moved = any(parent != slot and step["active"][slot] for slot, parent in enumerate(step["parents"]))
        count += moved
    return count


def make_case(rng, log2n, a, e, mode, frozen, pc, hyps, buffer, map_index):
    size = 1 << log2n
    words = [0] * RECORD_WORDS
    words[0] = (log2n | e << 4 | mode << 15 | map_index << 17 | a << 21 | buffer << 27)
    channel = [[0, 0] for _ in range(512)]
    expected = []
    moves = 0
    for hyp, llrs in enumerate(hyps):
        decoder_llrs = []
        for n_position in range(size):
            if never_written(n_position, log2n, mode, e):
                channel[n_position][hyp] = rng.randrange(-127, 128)
            else:
                channel[n_position][hyp] = llrs[n_position]
            decoder_llrs.append(decoder_input(channel[n_position][hyp], n_position, log2n, mode, e))
        result = polar.decode(decoder_llrs, log2n, frozen, pc, a, trace=True)
        moves += parent_moves_before_g(result.trace, log2n)
        expected.append(result)
    for w in range(128):
        value = 0
        for i in range(4):
            whitened, unwhitened = channel[4 * w + i]
            value |= ((whitened & 0xFF) | (unwhitened & 0xFF) << 8) << (16 * i)
        words[1 + w] = value
    for word_index, flags in enumerate((frozen[:256], frozen[256:512], pc[:256], pc[256:512])):
        value = sum(bit << i for i, bit in enumerate(flags))
        for chunk in range(4):
            words[129 + 4 * word_index + chunk] = (value >> (64 * chunk)) & ((1 << 64) - 1)
    for hyp, result in enumerate(expected):
        payload = sum(bit << i for i, bit in enumerate(result.payload))
        words[145 + 2 * hyp] = int(result.crc_ok) << 16 | result.metric
        words[146 + 2 * hyp] = payload
    return words, expected, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected metric, for a run that must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    records = []
    summary = []
    total_moves = 0

    # saturation case with N = 512, 64 information and CRC bits, and magnitude 8 with 10% wrong signs
    frozen, pc = code_map(53, 512, 9, MODE_REPETITION)
    payload = [rng.randrange(2) for _ in range(53)]
    x = polar.encode(payload, 9, frozen, pc)
    hyps = [flipped_llrs(x, 8, 51, rng), flipped_llrs(x, 8, 51, rng)]
    words, expected, moves = make_case(rng, 9, 53, 512, MODE_REPETITION, frozen, pc, hyps, 0, 0)
    records.append(words)
    summary.append(("saturation", 9, 53, expected, moves))
    total_moves += moves

    for index in range(1, args.cases):
        log2n = 5 + (index - 1) % 5
        a, e, mode, frozen, pc = pick_code(rng, log2n)
        payload = [rng.randrange(2) for _ in range(a)]
        x = polar.encode(payload, log2n, frozen, pc)
        low_snr = index % 2 == 0
        sigma = 1.1 if low_snr else 0.4
        hyps = [noisy_llrs(x, sigma, 8.0, rng), noisy_llrs(x, sigma * 1.2, 6.0, rng)]
        words, expected, moves = make_case(rng, log2n, a, e, mode, frozen, pc, hyps, index % 2, index % 14)
        records.append(words)
        summary.append(("low" if low_snr else "high", log2n, a, expected, moves))
        total_moves += moves

    if args.corrupt:
        records[1][145] ^= 1

    with open(args.output, "w") as handle:
        for words in records:
            for word in words:
                handle.write("%016x\n" % word)
    crc_ok = sum(int(r.crc_ok) for _, _, _, expected, _ in summary for r in expected)
    normalised = sum(int(r.offset > 0) for _, _, _, expected, _ in summary for r in expected)
    print("cases %d, hypotheses with crc_ok %d of %d, normalised %d, parent moves before g nodes %d"
          % (len(records), crc_ok, 2 * len(records), normalised, total_moves))


if __name__ == "__main__":
    main()
