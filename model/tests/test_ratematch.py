import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium import polar, ratematch
from geranium.descriptor import Descriptor, MODE_PUNCTURING, MODE_REPETITION, MODE_SHORTENING
from geranium.transmit import choose_code, code_map


def polar_descriptor(a, e):
    log2n, mode = choose_code(a, e)
    return Descriptor(a=a, e=e, log2n=log2n, rm_mode=mode, t_interleaver=ratematch.triangle_size(e))


def test_cases():
    cases = []
    for a in (12, 16, 19, 20, 30, 53):
        for e in (32, 48, 64, 96, 100, 144, 192, 200, 288, 480, 576, 768, 1152):
            if e >= a + polar.crc_params(a)[0] + 3 + 8:
                cases.append((a, e))
    return cases


class InterleaverTest(unittest.TestCase):
    def test_subblock_is_permutation(self):
        for log2n in range(5, 10):
            size = 1 << log2n
            self.assertEqual(sorted(ratematch.subblock(s, size) for s in range(size)), list(range(size)))

    def test_subblock_spot_values(self):
        for size, s, expected in ((32, 3, 4), (32, 4, 3), (32, 9, 16), (32, 10, 9), (32, 14, 11),
                                  (32, 16, 12), (32, 22, 15), (32, 23, 23), (32, 27, 28),
                                  (64, 30, 38), (64, 31, 39), (512, 300, 220)):
            self.assertEqual(ratematch.subblock(s, size), expected, (size, s))

    def test_triangle(self):
        self.assertEqual(ratematch.triangle_size(1152), 48)
        self.assertEqual(ratematch.triangle_size(1176), 48)
        self.assertEqual(ratematch.triangle_size(1177), 49)
        for e in (16, 100, 1152):
            order = ratematch.channel_order(e, ratematch.triangle_size(e))
            self.assertEqual(sorted(order), list(range(e)))

    def test_small_triangle_by_hand(self):
        self.assertEqual(ratematch.channel_order(5, 3), (0, 3, 1, 4, 2))
        self.assertEqual(ratematch.interleave_forward(list("abcde"), 3), list("adbec"))


class RateMatchTest(unittest.TestCase):
    def test_forward_equals_inverse(self):
        rng = random.Random(13)
        modes = set()
        for a, e in test_cases():
            desc = polar_descriptor(a, e)
            modes.add(desc.rm_mode)
            code = [rng.randrange(2) for _ in range(desc.n)]
            self.assertEqual(ratematch.transmit_bits(code, desc), ratematch.rate_match(code, desc), (a, e))
        self.assertEqual(modes, {MODE_REPETITION, MODE_PUNCTURING, MODE_SHORTENING})

    def test_reed_muller_positions(self):
        desc = Descriptor(a=7, e=48)
        self.assertEqual(ratematch.positions(desc), tuple(list(range(32)) + list(range(16))))

    def test_written_positions(self):
        for a, e in test_cases():
            desc = polar_descriptor(a, e)
            size = desc.n
            written = set(ratematch.positions(desc))
            inverse = ratematch.subblock_inverse(size)
            if desc.rm_mode == MODE_REPETITION:
                self.assertEqual(written, set(range(size)))
            elif desc.rm_mode == MODE_PUNCTURING:
                self.assertEqual(written, {n for n in range(size) if inverse[n] >= size - e})
            else:
                self.assertEqual(written, {n for n in range(size) if inverse[n] < e})
                for n in range(size):
                    self.assertEqual(ratematch.shortened(n, desc), n not in written)

    def test_shortened_code_bits_are_zero(self):
        rng = random.Random(14)
        for a, e in test_cases():
            desc = polar_descriptor(a, e)
            if desc.rm_mode != MODE_SHORTENING:
                continue
            frozen, pc = code_map(a, e, desc.log2n, desc.rm_mode)
            payload = [rng.randrange(2) for _ in range(a)]
            code = polar.encode(payload, desc.log2n, frozen, pc)
            for n in range(desc.n):
                if ratematch.shortened(n, desc):
                    self.assertEqual(code[n], 0, (a, e, n))


if __name__ == "__main__":
    unittest.main()
