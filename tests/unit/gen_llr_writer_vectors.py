#!/usr/bin/env python3
"""Random values and expected channel LLR images for the llr_writer testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from geranium import frontend  # noqa: E402
from geranium.descriptor import Descriptor  # noqa: E402
from geranium.ratematch import triangle_size  # noqa: E402
from geranium.transmit import choose_code  # noqa: E402

# format, payload bits, E
OCCASIONS = [
    (2, 5, 16), (3, 30, 1152), (2, 11, 128), (3, 12, 96), (2, 53, 96), (3, 20, 288),
    (3, 8, 1152), (2, 40, 64), (3, 53, 576), (2, 19, 32), (3, 12, 1152), (3, 24, 144),
]


def field(value, bits):
    return value & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--corrupt", action="store_true", help="spoil one word of the second image")
    args = parser.parse_args()
    out = args.out
    os.makedirs(out, exist_ok=True)
    rng = random.Random(7)
    values, occasions, images = [], [], []
    for index, (fmt, a, e) in enumerate(OCCASIONS):
        desc = Descriptor(format=fmt, a=a, e=e, llrshift=rng.randrange(16),
                          scr_x1=rng.getrandbits(31), scr_x2=rng.getrandbits(31))
        if desc.polar:
            desc.log2n, desc.rm_mode = choose_code(a, e)
            desc.t_interleaver = triangle_size(e)
        limit = 393216 if fmt == 3 else 2047
        if index % 3 == 0:
            desc.llrshift = 0
        pairs_w = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(e // 2)]
        pairs_u = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(e // 2)]
        llrs_w = frontend.descramble(desc, frontend.demap(pairs_w, desc.llrshift))
        llrs_u = frontend.descramble(desc, frontend.demap(pairs_u, desc.llrshift))
        image = frontend.chllr_image(desc, llrs_w, llrs_u)

        occasion = (field(desc.llrshift, 4) << 4 | (fmt == 3) << 8 | field(e, 11) << 12
                    | (not desc.polar) << 23 | field(desc.log2n, 4) << 24 | field(desc.rm_mode, 2) << 28
                    | field(desc.t_interleaver, 8) << 30 | desc.scr_x1 << 38 | desc.scr_x2 << 69
                    | (index % 2) << 100)
        occasions.append("%026x%03x" % (occasion, len(pairs_w)))
        for (wr, wi), (ur, ui) in zip(pairs_w, pairs_u):
            word = (field(wr, 20) | field(wi, 20) << 20 | field(ur, 20) << 40 | field(ui, 20) << 60)
            values.append("%020x" % word)
        for w in range(128):
            value = 0
            for lane in range(4):
                pair = image.get(4 * w + lane, (0, 0))
                value |= ((pair[0] & 0xFF) | ((pair[1] & 0xFF) << 8)) << (16 * lane)
            images.append("%016x" % value)

    if args.corrupt:
        images[128 + 1] = "%016x" % (int(images[128 + 1], 16) ^ (1 << 20))
    for name, lines in (("values", values), ("occasions", occasions), ("images", images)):
        with open(os.path.join(out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(occasions), len(values)))


if __name__ == "__main__":
    main()
