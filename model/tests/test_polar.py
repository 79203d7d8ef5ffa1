import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from geranium import polar
from geranium.transmit import code_map


def max_payload(log2n):
    size = 1 << log2n
    return [a for a in range(12, 54) if a + polar.crc_params(a)[0] + (3 if a <= 19 else 0) <= size]


def channel(code_bits, magnitude, flips, rng):
    llrs = [magnitude if bit == 0 else -magnitude for bit in code_bits]
    for i in rng.sample(range(len(llrs)), flips):
        llrs[i] = -llrs[i]
    return llrs


def noisy(code_bits, sigma, rng, scale=8.0):
    llrs = []
    for bit in code_bits:
        value = (1 - 2 * bit) + rng.gauss(0, sigma)
        llrs.append(max(-127, min(127, round(scale * value))))
    return llrs


def poly_remainder(bits, generator):
    remainder = bits[:]
    degree = len(generator) - 1
    for i in range(len(remainder) - degree):
        if remainder[i]:
            for j, g in enumerate(generator):
                remainder[i + j] ^= g
    return remainder[-degree:]


class CrcTest(unittest.TestCase):
    def test_against_polynomial_division(self):
        rng = random.Random(3)
        generators = {6: [1, 1, 0, 0, 0, 0, 1], 11: [1, 1, 1, 0, 0, 0, 1, 0, 0, 0, 0, 1]}
        for a in (12, 15, 19, 20, 33, 53):
            payload = [rng.randrange(2) for _ in range(a)]
            length = polar.crc_params(a)[0]
            expected = poly_remainder(payload + [0] * length, generators[length])
            self.assertEqual(polar.crc_bits(payload), expected)
            register = 0
            for bit in payload + expected:
                register = polar.crc_step(register, bit, polar.crc_params(a))
            self.assertEqual(register, 0)


class ScheduleTest(unittest.TestCase):
    def test_cycles_and_window(self):
        table = {5: (64, 84), 6: (140, 160), 7: (304, 324), 8: (656, 676), 9: (1408, 1428)}
        for n, (count, window) in table.items():
            self.assertEqual(polar.cycles(n), count)
            self.assertEqual(polar.window(n), window)
        with self.assertRaises(ValueError):
            polar.cycles(512)


class EncoderTest(unittest.TestCase):
    def test_transform_is_involution(self):
        rng = random.Random(4)
        bits = [rng.randrange(2) for _ in range(64)]
        self.assertEqual(polar.polar_transform(polar.polar_transform(bits)), bits)

    def test_pc_bits_follow_register(self):
        rng = random.Random(24)
        frozen, pc = code_map(12, 64, 6, 0)
        for _ in range(20):
            payload = [rng.randrange(2) for _ in range(12)]
            u = polar.polar_transform(polar.encode(payload, 6, frozen, pc))
            y = [0] * 5
            info = []
            for i in range(64):
                y = y[1:] + y[:1]
                if frozen[i]:
                    self.assertEqual(u[i], 0)
                elif pc[i]:
                    self.assertEqual(u[i], y[0])
                    y[0] = 0
                else:
                    info.append(u[i])
                    y[0] ^= u[i]
            self.assertEqual(info[:12], payload)
            self.assertEqual(info[12:], polar.crc_bits(payload))


class DecoderTest(unittest.TestCase):
    def test_round_trip_all_lengths(self):
        rng = random.Random(5)
        for log2n in range(5, 10):
            lengths = max_payload(log2n)
            if log2n >= 8:
                lengths = sorted(set([lengths[0], 19, 20, 37, lengths[-1]]) & set(lengths))
            for a in lengths:
                frozen, pc = code_map(a, 1 << log2n, log2n, 0)
                payload = [rng.randrange(2) for _ in range(a)]
                x = polar.encode(payload, log2n, frozen, pc)
                result = polar.decode(noisy(x, 0.35, rng), log2n, frozen, pc, a)
                self.assertTrue(result.crc_ok, (log2n, a))
                self.assertEqual(result.payload, payload, (log2n, a))
                self.assertEqual(polar.encode(result.payload, log2n, frozen, pc), x)

    def test_list_changes_parents_at_low_snr(self):
        rng = random.Random(6)
        frozen, pc = code_map(20, 128, 7, 0)
        payload = [rng.randrange(2) for _ in range(20)]
        x = polar.encode(payload, 7, frozen, pc)
        result = polar.decode(noisy(x, 1.0, rng), 7, frozen, pc, 20, trace=True)
        forks = 0
        for step in result.trace:
            if step["kind"] == "info" and all(step["active"]):
                if len(set(step["parents"])) < 8:
                    forks += 1
        self.assertGreater(forks, 0)
        moves = sum(1 for step in result.trace for slot, parent in enumerate(step["parents"])
                    if parent != slot and step["active"][slot])
        self.assertGreater(moves, 0)

    def test_normalisation_long_code(self):
        for seed in (7, 8, 9):
            rng = random.Random(seed)
            frozen, pc = code_map(53, 512, 9, 0)
            self.assertEqual(512 - sum(frozen[:512]), 64)
            payload = [rng.randrange(2) for _ in range(53)]
            x = polar.encode(payload, 9, frozen, pc)
            result = polar.decode(channel(x, 8, 51, rng), 9, frozen, pc, 53)
            self.assertTrue(result.crc_ok, seed)
            self.assertEqual(result.payload, payload, seed)
            self.assertGreater(result.offset, 0, seed)
            self.assertEqual(result.metric, result.offset + result.slot_metrics[result.slot])

    def test_final_choice(self):
        rng = random.Random(23)
        frozen, pc = code_map(16, 64, 6, 0)
        outcomes = set()
        for _ in range(60):
            payload = [rng.randrange(2) for _ in range(16)]
            x = polar.encode(payload, 6, frozen, pc)
            result = polar.decode(noisy(x, 1.1, rng), 6, frozen, pc, 16)
            active = [slot for slot in range(8) if result.active[slot]]
            passing = [slot for slot in active if result.crc_registers[slot] == 0]
            pool = passing or active
            expected = min(pool, key=lambda slot: (result.slot_metrics[slot], slot))
            self.assertEqual(result.slot, expected)
            self.assertEqual(result.crc_ok, bool(passing))
            best = min(active, key=lambda slot: (result.slot_metrics[slot], slot))
            outcomes.add((bool(passing), expected == best))
        self.assertIn((True, False), outcomes)
        self.assertIn((False, True), outcomes)

    def test_metrics_against_genie(self):
        rng = random.Random(10)
        log2n = 5
        info_positions = [23, 27, 29]
        frozen = [0 if i in info_positions else 1 for i in range(512)]
        pc = [0] * 512
        llrs = [rng.randrange(-6, 7) for _ in range(32)]
        result = polar.decode(llrs, log2n, frozen, pc, 12, trace=True)
        self.assertEqual(result.offset, 0)
        expected = {}
        for value in range(8):
            u = [0] * 32
            for j, position in enumerate(info_positions):
                u[position] = value >> j & 1
            expected[tuple(u)] = genie_metric(llrs, u)
        final = result.trace[-1]
        got = {}
        for slot in range(8):
            got_u = tuple(path_history(result.trace, slot))
            got[got_u] = final["metrics"][slot]
        self.assertEqual(got, expected)


def path_history(trace, slot):
    decisions = []
    for step in reversed(trace):
        decisions.append(step["decisions"][slot])
        slot = step["parents"][slot]
    return list(reversed(decisions))


def genie_metric(llrs, u):
    def node(values, bits):
        if len(values) == 1:
            return polar.penalty(values[0], bits[0]), bits
        half = len(values) // 2
        left = [polar.f_node(values[i], values[i + half]) for i in range(half)]
        cost_left, x_left = node(left, bits[:half])
        right = [polar.g_node(values[i], values[i + half], x_left[i]) for i in range(half)]
        cost_right, x_right = node(right, bits[half:])
        return cost_left + cost_right, [x_left[i] ^ x_right[i] for i in range(half)] + x_right
    return node(llrs, u)[0]


if __name__ == "__main__":
    unittest.main()
