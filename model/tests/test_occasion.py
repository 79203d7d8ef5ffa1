import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium import occasion, rm, transmit
from geranium.descriptor import Descriptor, MODE_PUNCTURING, MODE_REPETITION, MODE_SHORTENING

CONFIGS = [
    (2, 1, 1, 1, 4), (2, 4, 2, 1, 11), (2, 1, 2, 1, 12), (2, 2, 2, 1, 19), (2, 3, 2, 1, 20),
    (2, 3, 2, 1, 40), (2, 4, 2, 1, 53), (3, 1, 4, 1, 7), (3, 1, 4, 1, 14), (3, 2, 10, 2, 33),
    (3, 4, 14, 2, 53), (3, 4, 14, 4, 24), (3, 4, 9, 1, 11),
]


def payload_for(rng, a):
    return [rng.randrange(2) for _ in range(a)]


class LatencyTest(unittest.TestCase):
    def test_table(self):
        cases = [(2, 5, 5, 256), (3, 5, 5, 552), (2, 20, 5, 64 + 136 + 168 + 80),
                 (3, 53, 9, 360 + 136 + 2856 + 80), (2, 12, 7, 64 + 136 + 648 + 80)]
        for fmt, a, log2n, expected in cases:
            self.assertEqual(occasion.latency(Descriptor(format=fmt, a=a, log2n=log2n)), expected)
        self.assertEqual(occasion.latency(Descriptor(format=3, a=53, log2n=9)), 3432)


class SelectionTest(unittest.TestCase):
    def test_polar(self):
        desc = Descriptor(a=12, tag=3)
        w, u = [1] + [0] * 11, [0] * 11 + [1]
        self.assertEqual(occasion.select(desc, (w, False, 10), (u, True, 300)).whitened, 0)
        self.assertEqual(occasion.select(desc, (w, True, 300), (u, False, 10)).whitened, 1)
        report = occasion.select(desc, (w, True, 300), (u, True, 299))
        self.assertEqual((report.whitened, report.metric, report.payload, report.crc_ok), (0, 255, 1 << 11, 1))
        report = occasion.select(desc, (w, False, 40), (u, False, 40))
        self.assertEqual((report.whitened, report.metric, report.payload, report.crc_ok), (1, 40, 1, 0))

    def test_reed_muller(self):
        desc = Descriptor(a=5, format=3, tag=9)
        w, u = [1, 0, 0, 0, 1], [0] * 5
        report = occasion.select(desc, (w, False, 400), (u, False, 401), scales=(800, 800))
        self.assertEqual((report.whitened, report.metric, report.payload), (0, 25, 0))
        report = occasion.select(desc, (w, False, 4064), (u, False, 4064), scales=(4064, 4064))
        self.assertEqual((report.whitened, report.metric, report.payload, report.crc_ok), (1, 254, 17, 0))
        self.assertEqual(report.ports()["rpt_format"], 1)
        self.assertEqual(report.ports()["rpt_tag"], 9)
        report = occasion.select(desc, (w, False, 4096), (u, False, 100), scales=(4096, 4096))
        self.assertEqual((report.whitened, report.metric), (1, 255))
        with self.assertRaises(ValueError):
            occasion.select(desc, (w, False, 400), (u, False, 401))

    def test_reed_muller_scaled_comparison(self):
        desc = Descriptor(a=11, format=2)
        w, u = [1] + [0] * 10, [0] * 10 + [1]
        report = occasion.select(desc, (w, False, 1000), (u, False, 2000), scales=(1100, 4000))
        self.assertEqual((report.whitened, report.metric, report.payload), (1, 62, 1))
        report = occasion.select(desc, (w, False, 2000), (u, False, 1000), scales=(4000, 1100))
        self.assertEqual((report.whitened, report.metric, report.payload), (0, 62, 1 << 10))

    def test_reed_muller_tie(self):
        desc = Descriptor(a=11, format=2)
        w, u = [1] + [0] * 10, [0] * 10 + [1]
        report = occasion.select(desc, (w, False, 600), (u, False, 900), scales=(1200, 1800))
        self.assertEqual((report.whitened, report.metric, report.payload, report.crc_ok), (1, 37, 1, 0))
        report = occasion.select(desc, (w, False, 599), (u, False, 900), scales=(1200, 1800))
        self.assertEqual((report.whitened, report.metric), (0, 56))

    def test_reed_muller_zero_scale(self):
        desc = Descriptor(a=7, format=2)
        w, u = [1] + [0] * 6, [0] * 6 + [1]
        report = occasion.select(desc, (w, False, 0), (u, False, 1500), scales=(0, 2048))
        self.assertEqual((report.whitened, report.metric, report.payload), (0, 93, 1 << 6))
        report = occasion.select(desc, (w, False, 0), (u, False, 0), scales=(0, 2048))
        self.assertEqual((report.whitened, report.metric), (0, 0))
        report = occasion.select(desc, (w, False, 1500), (u, False, 0), scales=(2048, 0))
        self.assertEqual((report.whitened, report.metric), (1, 93))
        report = occasion.select(desc, (w, False, 0), (u, False, 0), scales=(0, 0))
        self.assertEqual((report.whitened, report.metric), (1, 0))

    def test_scale_bounds_metric(self):
        rng = random.Random(23)
        for a in (3, 6, 7, 11):
            payload = payload_for(rng, a)
            clean = [-100 if bit else 100 for bit in rm.encode(payload)]
            self.assertEqual(rm.decode(clean, a), (payload, occasion.input_scale(clean)))
            noisy = [rng.randint(-128, 127) for _ in range(32)]
            self.assertLessEqual(rm.decode(noisy, a)[1], occasion.input_scale(noisy))


class OccasionTest(unittest.TestCase):
    def test_payload_recovered_under_interference(self):
        rng = random.Random(20)
        modes = set()
        for fmt, n_prb, symbols, dmrs_symbols, a in CONFIGS:
            payload = payload_for(rng, a)
            stimulus = transmit.build(payload, fmt=fmt, n_prb=n_prb, symbols=symbols,
                                      dmrs_symbols=dmrs_symbols, snr_db=12, inr_db=20,
                                      seed=rng.randrange(1 << 20), tag=a, first_prb=rng.randrange(200),
                                      selective=fmt == 2)
            if a >= 12:
                modes.add(stimulus.desc.rm_mode)
            report = occasion.run(stimulus.desc, stimulus.res, stimulus.matrices, stimulus.code_maps)
            name = (fmt, n_prb, symbols, a)
            self.assertEqual(report.payload_bits, payload, name)
            self.assertEqual(report.crc_ok, int(a >= 12), name)
            if a >= 12:
                self.assertEqual(report.whitened, 1, name)
            self.assertEqual((report.tag, report.format, report.length), (a, fmt, a), name)
        self.assertEqual(modes, {MODE_REPETITION, MODE_PUNCTURING, MODE_SHORTENING})

    def test_low_snr_reports_are_well_formed(self):
        rng = random.Random(21)
        for fmt, n_prb, symbols, dmrs_symbols, a in CONFIGS[::2]:
            stimulus = transmit.build(payload_for(rng, a), fmt=fmt, n_prb=n_prb, symbols=symbols,
                                      dmrs_symbols=dmrs_symbols, snr_db=-6, inr_db=10,
                                      seed=rng.randrange(1 << 20))
            words = stimulus.desc.pack()
            first = occasion.run(Descriptor.unpack(words), stimulus.res, stimulus.matrices, stimulus.code_maps)
            second = occasion.run(stimulus.desc, stimulus.res, stimulus.matrices, stimulus.code_maps)
            self.assertEqual(first, second)
            self.assertLess(first.payload, 1 << a)
            self.assertTrue(0 <= first.metric <= 255)

    def test_wrong_length_is_refused(self):
        stimulus = transmit.build([1, 0, 1], fmt=2, n_prb=1, symbols=1, seed=1)
        with self.assertRaises(ValueError):
            occasion.run(stimulus.desc, stimulus.res[:-1], stimulus.matrices, stimulus.code_maps)
        stimulus.desc.e += 2
        with self.assertRaises(ValueError):
            occasion.run(stimulus.desc, stimulus.res, stimulus.matrices, stimulus.code_maps)


class CodeMapTest(unittest.TestCase):
    def test_pc_positions_are_least_reliable(self):
        frozen, pc = transmit.code_map(15, 128, 7, MODE_REPETITION)
        chosen = [i for i in range(128) if not frozen[i]]
        self.assertEqual(len(chosen), 15 + 6 + 3)
        weakest = sorted(chosen, key=lambda i: (transmit.polarization_weight(i), i))[:3]
        self.assertEqual([i for i in range(512) if pc[i]], sorted(weakest))
        frozen, pc = transmit.code_map(20, 128, 7, MODE_REPETITION)
        self.assertEqual(sum(pc), 0)
        self.assertEqual(128 - sum(frozen[:128]), 31)
        self.assertEqual(sum(frozen[128:]), 384)


class WhiteningTest(unittest.TestCase):
    def test_matrix_whitens_covariance(self):
        rng = random.Random(22)
        interferer = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        matrix = transmit.whitening_matrix(0.1, interferer, 10.0)
        w = [[complex(*matrix[a][b]) / 1024 for b in range(4)] for a in range(4)]
        covariance = [[(0.1 if a == b else 0) + 10.0 * interferer[a] * interferer[b].conjugate()
                       for b in range(4)] for a in range(4)]
        for a in range(4):
            self.assertEqual(matrix[a][a][1], 0)
            for b in range(4):
                value = sum(w[a][i] * covariance[i][j] * w[b][j].conjugate() for i in range(4) for j in range(4))
                self.assertAlmostEqual(abs(value - (0.081 if a == b else 0)), 0, delta=0.01)
                if b > a:
                    self.assertEqual(matrix[a][b], (0, 0))


if __name__ == "__main__":
    unittest.main()
