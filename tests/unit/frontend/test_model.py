#!/usr/bin/env python3
"""Basis unit model against floating-point references."""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import frontend  # noqa: E402


def lagrange(window, mu):
    weights = (-mu * (mu - 1) * (mu - 2) / 6,
               (mu + 1) * (mu - 1) * (mu - 2) / 2,
               -(mu + 1) * mu * (mu - 2) / 2,
               (mu + 1) * mu * (mu - 1) / 6)
    return sum(w * v for w, v in zip(weights, window))


class InterpolatorTest(unittest.TestCase):

    def test_within_one_lsb_of_the_cubic(self):
        rng = random.Random(11)
        worst = 0.0
        for _ in range(100000):
            window = [rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(4)]
            frac = rng.randint(0, 255)
            exact = lagrange(window, frac / 256)
            if -32768 <= exact <= 32767:
                worst = max(worst, abs(frontend.farrow(*window, frac) - exact))
        print(f"  interpolator: worst error {worst:.3f} LSB", flush=True)
        self.assertLess(worst, 1.0)

    def test_zero_fraction_returns_the_sample(self):
        ref = [(n, -n) for n in range(1024)]
        x = frontend.interp(ref, 7, 0)
        self.assertEqual(x[10], ref[27])

    def test_indices_outside_the_window_read_zero(self):
        ref = [(1000, 1000)] * 1024
        self.assertEqual(frontend.interp(ref, 0, 0)[0], (1000, 1000))
        self.assertNotEqual(frontend.interp(ref, 0, 128)[0], (1000, 1000))
        self.assertNotEqual(frontend.interp(ref, 31, 128)[511], (1000, 1000))


class TermTest(unittest.TestCase):

    def test_terms_follow_the_scaled_powers(self):
        rng = random.Random(12)
        x = [(rng.randint(-11500, 11500), rng.randint(-11500, 11500)) for _ in range(2000)]
        terms = frontend.base_terms(x)
        for n, (i, q) in enumerate(x):
            power = (i * i + q * q) / 2 ** 30
            for j in range(4):
                scale = (4 * power) ** j
                for part, value in ((0, i), (1, q)):
                    self.assertLessEqual(abs(terms[j][n][part] - value * scale), 2.0)

    def test_terms_saturate_through_the_power(self):
        terms = frontend.base_terms([(-32768, -32768), (32767, 0)])
        for j in range(4):
            for sample in terms[j]:
                for value in sample:
                    self.assertLessEqual(abs(value), 32768)
        self.assertEqual(terms[0][0], (-32768, -32768))


class FilterTest(unittest.TestCase):

    def test_symmetric_fir_matches_direct_sum(self):
        rng = random.Random(13)
        stream = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        taps = (-1100, 1900, 6300, 9600)
        full = list(taps) + list(reversed(taps))
        out = frontend.fir(stream, taps)
        for n in range(64):
            for part in (0, 1):
                total = sum(full[k] * stream[n - k][part] for k in range(8) if n - k >= 0)
                self.assertEqual(out[n][part], frontend.sat16((total + 2 ** 14) >> 15))

    def test_fir_saturates(self):
        out = frontend.fir([(32767, -32768)] * 8, (32767, 32767, 32767, 32767))
        self.assertEqual(out[7], (32767, -32768))


class StoreTest(unittest.TestCase):

    def test_memory_taps_and_packing(self):
        rng = random.Random(14)
        ref = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(1024)]
        obs = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(512)]
        terms, target = frontend.build(ref, obs, 5, 100, (0, 0, 0, 16384))
        for j in range(4):
            for m in range(4):
                self.assertEqual(terms[4 * j + m][:m], [(0, 0)] * m)
                self.assertEqual(terms[4 * j + m][m:], terms[4 * j][:512 - m])
        self.assertEqual(frontend.unpack_basis_words(frontend.basis_words(terms)), terms)
        words = frontend.observation_words(target)
        self.assertEqual(frontend.unpack_observation_words(words), target)
        self.assertEqual(frontend.reference_words(ref)[3] >> 96, frontend.pack_sample(ref[12]))


if __name__ == "__main__":
    unittest.main(verbosity=2)
