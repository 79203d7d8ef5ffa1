import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium.descriptor import Descriptor


def random_descriptor(rng, fmt):
    desc = Descriptor(
        tag=rng.randrange(256), format=fmt, n_prb=rng.choice([1, 2, 4]),
        first_prb=rng.randrange(252), new_matrices=rng.randrange(2), code_map=rng.randrange(16),
        symbols=rng.randrange(4, 15) if fmt == 3 else rng.randrange(1, 3),
        dmrs_symbols=rng.choice([1, 2, 4]) if fmt == 3 else 0,
        a=rng.randrange(3, 54), log2n=rng.randrange(5, 10), rm_mode=rng.randrange(3),
        t_interleaver=rng.randrange(49), e=rng.randrange(2048), hshift=rng.randrange(8),
        zshift=rng.randrange(16), llrshift=rng.randrange(16),
        scr_x1=rng.getrandbits(31), scr_x2=rng.getrandbits(31))
    if fmt == 2:
        desc.dmrs_gold = [(rng.getrandbits(31), rng.getrandbits(31)) for _ in range(2)]
    else:
        desc.dmrs_f3 = [([rng.randrange(4) for _ in range(24)], rng.randrange(12), rng.randrange(47))
                        for _ in range(4)]
    return desc


class DescriptorTest(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(1)
        for _ in range(200):
            desc = random_descriptor(rng, rng.choice([2, 3]))
            words = desc.pack()
            self.assertEqual(len(words), 13)
            self.assertTrue(all(0 <= w < 1 << 32 for w in words))
            self.assertEqual(Descriptor.unpack(words), desc)
            self.assertEqual(Descriptor.unpack(words).pack(), words)

    def test_field_positions(self):
        desc = Descriptor(tag=0x5A, format=3, n_prb=4, first_prb=0x81, new_matrices=1, code_map=9,
                          symbols=14, dmrs_symbols=2, a=53, log2n=9, rm_mode=2, t_interleaver=48,
                          e=1152, hshift=5, zshift=11, llrshift=6, scr_x1=1, scr_x2=0x40000000,
                          dmrs_f3=[([1] * 16 + [2] * 8, 11, 0), ([0] * 24, 0, 46)])
        words = desc.pack()
        self.assertEqual(words[0], 0x5A | 1 << 8 | 4 << 9 | 0x81 << 16 | 1 << 24 | 9 << 28)
        self.assertEqual(words[1], 14 | 2 << 4 | 53 << 8 | 9 << 16 | 2 << 20 | 48 << 24)
        self.assertEqual(words[2], 1152 | 5 << 12 | 11 << 16 | 6 << 20)
        self.assertEqual(words[3], 1)
        self.assertEqual(words[4], 0x40000000)
        self.assertEqual(words[5], 0x55555555)
        self.assertEqual(words[6], 0xAAAA | 11 << 16)
        self.assertEqual(words[8], 46 << 24)
        self.assertEqual(words[9:], [0, 0, 0, 0])


if __name__ == "__main__":
    unittest.main()
