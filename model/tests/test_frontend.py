import cmath
import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium import frontend
from geranium.descriptor import Descriptor, MODE_PUNCTURING, MODE_REPETITION, MODE_SHORTENING
from geranium.ratematch import subblock_inverse, triangle_size


def nr_gold(c_init, count):
    x1 = [1] + [0] * 30
    x2 = [c_init >> i & 1 for i in range(31)]
    total = 1600 + count + 31
    for n in range(total):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return x1, x2


def as_complex(value):
    return complex(value[0], value[1])


class PhaseTableTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(frontend.unit(0), (1024, 0))
        self.assertEqual(frontend.unit(564), (0, 1024))
        self.assertEqual(frontend.unit(1128), (-1024, 0))
        self.assertEqual(frontend.unit(188), (887, 512))
        self.assertEqual(frontend.twiddle(12), (0, 1024))

    def test_folding_matches_formula(self):
        for p in range(-2256, 2 * 2256):
            exact = 1024 * math.sin(2 * math.pi * p / 2256)
            self.assertEqual(frontend.sine(p), int(math.copysign(math.floor(abs(exact) + 0.5), exact)), p)
            fraction = abs(exact) - math.floor(abs(exact))
            self.assertGreater(abs(fraction - 0.5), 1e-6, p)


class GoldTest(unittest.TestCase):
    def test_against_nr_definition(self):
        rng = random.Random(15)
        for _ in range(5):
            c_init = rng.getrandbits(31)
            offset = rng.randrange(200)
            x1, x2 = nr_gold(c_init, offset + 100)
            start = 1600 + offset
            word1 = sum(x1[start + i] << i for i in range(31))
            word2 = sum(x2[start + i] << i for i in range(31))
            expected = [x1[start + n] ^ x2[start + n] for n in range(100)]
            self.assertEqual(frontend.gold(word1, word2, 100), expected)


class TransformTest(unittest.TestCase):
    def test_against_float_inverse_dft(self):
        rng = random.Random(16)
        for m in (12, 24, 48):
            for _ in range(30):
                z = [(rng.randrange(-2047, 2048), rng.randrange(-2047, 2048)) for _ in range(m)]
                out = frontend.transform(z, m)
                for k in range(m):
                    expected = sum(as_complex(z[n]) * cmath.exp(2j * math.pi * n * k / m) for n in range(m))
                    self.assertLess(abs(as_complex(out[k]) - expected), 16, (m, k))

    def test_fits_twenty_bits(self):
        for m in (12, 24, 48):
            for value in ((2047, 2047), (-2047, 2047)):
                out = frontend.transform([value] * m, m)
                self.assertTrue(all(abs(c) < 1 << 19 for x in out for c in x))


def random_matrix(rng):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for a in range(4):
        matrix[a][a] = (rng.randrange(200, 1000), 0)
        for b in range(a):
            matrix[a][b] = (rng.randrange(-500, 500), rng.randrange(-500, 500))
    return matrix


class WeightTest(unittest.TestCase):
    def test_matrix_word(self):
        rng = random.Random(17)
        matrix = random_matrix(rng)
        matrix[3][2] = (-2047, 2047)
        word = frontend.pack_matrix(matrix)
        self.assertLess(word, 1 << 192)
        self.assertEqual(frontend.unpack_matrix(word), matrix)
        self.assertEqual(word & 0xFFF, matrix[0][0][0])
        self.assertEqual(word >> 48 & 0xFFF, matrix[1][0][0] & 0xFFF)

    def test_weights_against_float(self):
        rng = random.Random(18)
        for _ in range(50):
            matrix = random_matrix(rng)
            h = [(rng.randrange(-1500, 1500), rng.randrange(-1500, 1500)) for _ in range(4)]
            hw, g = frontend.weights(h, matrix)
            w = [[as_complex(matrix[a][b]) / 1024 for b in range(4)] for a in range(4)]
            hf = [as_complex(v) for v in h]
            whf = [sum(w[a][b] * hf[b] for b in range(4)) for a in range(4)]
            gf = [sum(w[a][b].conjugate() * whf[a] for a in range(4)) for b in range(4)]
            for a in range(4):
                if max(abs(whf[a].real), abs(whf[a].imag)) < 2040:
                    self.assertLess(abs(as_complex(hw[a]) - whf[a]), 1.0)
                if max(abs(gf[a].real), abs(gf[a].imag)) < 2000 and all(
                        max(abs(v.real), abs(v.imag)) < 2040 for v in whf):
                    self.assertLess(abs(as_complex(g[a]) - gf[a]), 4.0)


class DataMappingTest(unittest.TestCase):
    def test_prb_of_data_re(self):
        desc = Descriptor(format=2, n_prb=3, symbols=2)
        self.assertEqual([frontend.data_prb(desc, i) for i in (0, 7, 8, 23, 24, 31, 47)], [0, 0, 1, 2, 0, 0, 2])
        desc = Descriptor(format=3, n_prb=4, symbols=5, dmrs_symbols=1)
        self.assertEqual([frontend.data_prb(desc, i) for i in (0, 11, 12, 47, 48, 60)], [0, 0, 1, 3, 0, 1])


class ChannelLlrTest(unittest.TestCase):
    def test_reed_muller_accumulates_and_saturates(self):
        desc = Descriptor(a=5, e=1152)
        llrs = [31] * 1152
        image = frontend.chllr_image(desc, llrs, [-l for l in llrs])
        self.assertEqual(image[0], (127, -127))
        desc = Descriptor(a=5, e=48)
        image = frontend.chllr_image(desc, [10] * 32 + [-3] * 16, [5] * 48)
        self.assertEqual(image[0], (7, 10))
        self.assertEqual(image[31], (10, 5))
        whitened, unwhitened = frontend.decoder_inputs(desc, image)
        self.assertEqual(len(whitened), 32)

    def test_substitution(self):
        for mode, e in ((MODE_PUNCTURING, 100), (MODE_SHORTENING, 100), (MODE_REPETITION, 200)):
            desc = Descriptor(a=20, e=e, log2n=7, rm_mode=mode, t_interleaver=triangle_size(e))
            image = frontend.chllr_image(desc, [5] * e, [-5] * e)
            whitened, unwhitened = frontend.decoder_inputs(desc, image)
            inverse = subblock_inverse(128)
            for n in range(128):
                if mode == MODE_PUNCTURING and inverse[n] < 28:
                    self.assertEqual((whitened[n], unwhitened[n]), (0, 0))
                elif mode == MODE_SHORTENING and inverse[n] >= 100:
                    self.assertEqual((whitened[n], unwhitened[n]), (127, 127))
                elif mode == MODE_REPETITION and inverse[n] < 72:
                    self.assertEqual((whitened[n], unwhitened[n]), (10, -10))
                else:
                    self.assertEqual((whitened[n], unwhitened[n]), (5, -5))


class EstimateTest(unittest.TestCase):
    def test_format2_noise_free(self):
        rng = random.Random(19)
        desc = Descriptor(format=2, n_prb=2, first_prb=7, symbols=2, hshift=1,
                          dmrs_gold=[(rng.getrandbits(31), rng.getrandbits(31)) for _ in range(2)])
        truth = [[complex(rng.uniform(-300, 300), rng.uniform(-300, 300)) for _ in range(4)] for _ in range(2)]
        res = []
        for prb, reference in frontend.dmrs_reference(desc):
            symbol = as_complex(reference) / 1024
            res.append([(round((truth[prb][a] * symbol).real), round((truth[prb][a] * symbol).imag))
                        for a in range(4)])
        identity = [[(1024, 0) if a == b else (0, 0) for b in range(4)] for a in range(4)]
        matrices = {7: frontend.pack_matrix(identity), 8: frontend.pack_matrix(identity)}
        h, g = frontend.estimate(desc, res, matrices)
        for k in range(2):
            for a in range(4):
                self.assertLess(abs(as_complex(h[k][a]) - 4 * truth[k][a]), 8)
                self.assertEqual(g[k][a], h[k][a])

    def test_format3_reference_is_low_papr_sequence(self):
        pattern = [1, 3, 0, 2, 3, 1, 1, 0, 2, 3, 0, 1]
        desc = Descriptor(format=3, n_prb=1, symbols=4, dmrs_symbols=1, dmrs_f3=[(pattern, 5, 0)])
        for n, (prb, reference) in enumerate(frontend.dmrs_reference(desc)):
            angle = math.pi / 4 * (2 * pattern[n] - 3) + 2 * math.pi * 5 * n / 12
            self.assertLess(abs(as_complex(reference) - 1024 * cmath.exp(1j * angle)), 1.0)
        desc = Descriptor(format=3, n_prb=4, symbols=4, dmrs_symbols=1, dmrs_f3=[([], 3, 17)])
        for n, (prb, reference) in enumerate(frontend.dmrs_reference(desc)):
            m = n % 47
            angle = -math.pi * 17 * m * (m + 1) / 47 + 2 * math.pi * 3 * n / 12
            self.assertLess(abs(as_complex(reference) - 1024 * cmath.exp(1j * angle)), 1.0)
            self.assertEqual(prb, n // 12)


if __name__ == "__main__":
    unittest.main()
