import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium.arith import rnd, sat, signed


class RoundTest(unittest.TestCase):
    def test_ties_away_from_zero(self):
        self.assertEqual(rnd(3, 1), 2)
        self.assertEqual(rnd(-3, 1), -2)
        self.assertEqual(rnd(5, 2), 1)
        self.assertEqual(rnd(6, 2), 2)
        self.assertEqual(rnd(-6, 2), -2)
        self.assertEqual(rnd(-5, 2), -1)
        self.assertEqual(rnd(-7, 0), -7)

    def test_against_fractions(self):
        from fractions import Fraction
        import math
        for v in range(-300, 301):
            for s in range(1, 6):
                exact = abs(Fraction(v, 1 << s))
                expected = math.floor(exact + Fraction(1, 2))
                if v < 0:
                    expected = -expected
                self.assertEqual(rnd(v, s), expected, (v, s))


class SaturateTest(unittest.TestCase):
    def test_symmetric(self):
        self.assertEqual(sat(200, 8), 127)
        self.assertEqual(sat(-128, 8), -127)
        self.assertEqual(sat(-127, 8), -127)
        self.assertEqual(sat(31, 6), 31)
        self.assertEqual(sat(-40, 6), -31)

    def test_signed_field(self):
        self.assertEqual(signed(0xFFF, 12), -1)
        self.assertEqual(signed(0x7FF, 12), 2047)
        self.assertEqual(signed(0x800, 12), -2048)


if __name__ == "__main__":
    unittest.main()
