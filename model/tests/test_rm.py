import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium import rm


def exhaustive(llrs, k):
    best = None
    for mv in range(1 << max(k - 6, 0)):
        for w in range(1 << min(k - 1, 5)):
            for a0 in (0, 1):
                bits = [a0] + [w >> (j - 1) & 1 for j in range(1, min(k, 6))]
                bits += [mv >> j & 1 for j in range(k - 6)]
                code = rm.encode(bits)
                score = sum(r if b == 0 else -r for r, b in zip(llrs, code))
                if best is None or score > best[0]:
                    best = (score, bits)
    return best[1], best[0]


class ReedMullerTest(unittest.TestCase):
    def test_row_index_is_permutation(self):
        self.assertEqual(sorted(rm.ROW_INDEX), list(range(32)))
        self.assertEqual(len(rm.BASIS), 32)
        self.assertTrue(all(len(row) == 11 and row[0] == 1 for row in rm.BASIS))

    def test_basis_columns(self):
        columns = [0xFFFFFFFF, 0x4BA5A933, 0x7D910E5A, 0x6D26339C, 0x71C7C3E0, 0x7E0FFC00,
                   0x731D8E64, 0x6B44F5B0, 0x7DC218EC, 0x4DA1B746, 0x42F0FFFF]
        for k, expected in enumerate(columns):
            self.assertEqual(sum(rm.BASIS[i][k] << i for i in range(32)), expected, k)

    def test_zero_input_decides_zero(self):
        for k in (3, 6, 7, 11):
            self.assertEqual(rm.decode([0] * 32, k), ([0] * k, 0))

    def test_hadamard_equals_exhaustive(self):
        rng = random.Random(11)
        for k in range(3, 12):
            for trial in range(12):
                if trial < 2:
                    llrs = [rng.choice([-1, 0, 1]) for _ in range(32)]
                else:
                    llrs = [rng.randrange(-127, 128) for _ in range(32)]
                self.assertEqual(rm.decode(llrs, k), exhaustive(llrs, k), (k, trial))

    def test_clean_round_trip(self):
        rng = random.Random(12)
        for k in range(3, 12):
            for _ in range(5):
                payload = [rng.randrange(2) for _ in range(k)]
                llrs = [20 if b == 0 else -20 for b in rm.encode(payload)]
                bits, metric = rm.decode(llrs, k)
                self.assertEqual(bits, payload)
                self.assertEqual(metric, 640)

    def test_metric_fits_thirteen_bits(self):
        payload = [1, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0]
        llrs = [-127 if b else 127 for b in rm.encode(payload)]
        self.assertEqual(rm.decode(llrs, 11), (payload, 4064))


if __name__ == "__main__":
    unittest.main()
