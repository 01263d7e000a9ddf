import copy
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import qrd_model as qrd

ENTRY = 2.0 ** -16
LANE = 2.0 ** -18


def scene(rng, count, bands, mean=2000, spread=1500):
    mixing = rng.normal(0, 1, (bands, bands)) / np.sqrt(bands)
    pixels = mean + spread * rng.normal(0, 1, (count, bands)) @ mixing
    return np.clip(np.rint(pixels), 0, 65535).astype(np.int64)


def covariance(block, window):
    d0 = block.d0 * ENTRY
    scaled = np.asarray(window, dtype=np.float64) / 64
    return d0 * d0 * np.eye(block.bands) + scaled.T @ scaled


def factor(block):
    return np.triu(block.factor).astype(np.float64) * ENTRY


def relative_error(block, window):
    exact = covariance(block, window)
    r = factor(block)
    return np.abs(r.T @ r - exact).max() / np.abs(exact).max()


def scalar_pixel(block, bands):
    # plain integer walk through the lane functions, one column at a time
    n = block.bands
    warm = block.warm
    index = block.index
    address = block.count % qrd.WINDOW
    x = [int(v) << 12 for v in bands]
    y = [int(v) << 12 for v in block.window[address]]
    b = list(x)
    c = [int(v) << 12 for v in block.signature]
    fault = 0
    sums = [0, 0, 0]
    for k in range(n):
        row = [qrd.from_entry(int(block.factor[k, j])) for j in range(k, n)]
        updated = [0] * (n - k)
        updated[0], circ_dirs = qrd.circ_vec(row[0], x[k])
        for j in range(k + 1, n):
            updated[j - k], x[j] = qrd.circ_rot(row[j - k], x[j], circ_dirs)
        diagonal, hyp_dirs, m, skip, row_fault, hyp_n = qrd.hyp_vec(updated[0], y[k], warm)
        fault |= row_fault
        downdated = [diagonal]
        for j in range(k + 1, n):
            value, y[j] = qrd.hyp_rot(updated[j - k], y[j], hyp_dirs, m, skip, hyp_n)
            downdated.append(value)
        entries = [qrd.to_entry(v) for v in downdated]
        block.factor[k, k:] = entries
        word = qrd.recip(diagonal)
        z = qrd.scale(b[k], word)
        w = qrd.scale(c[k], word)
        for j in range(k + 1, n):
            b[j] = qrd.fwd(b[j], entries[j - k], z)
            c[j] = qrd.fwd(c[j], entries[j - k], w)
        sums[0] += qrd.acc_product(w, z)
        sums[1] += qrd.acc_product(z, z)
        sums[2] += qrd.acc_product(w, w)
    block.window[address] = bands
    block.count += 1
    block.degraded |= bool(fault)
    target = qrd.ace(sums[0], sums[1], sums[2], block.tau)
    return qrd.result_beat(target, fault, block.degraded, warm, index, *sums)


class Accuracy(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = np.random.default_rng(11)
        cls.bands = 48
        cls.pixels = scene(rng, 300, cls.bands)
        cls.signature = scene(rng, 1, cls.bands)[0]
        cls.block = qrd.Block(cls.bands)
        cls.block.commit(tau=int(0.25 * 65536), d0=64 << 16, sig=cls.signature)
        cls.results = [cls.block.pixel(p) for p in cls.pixels[:-1]]
        cls.last = cls.block.pixel(cls.pixels[-1], trace=True)

    def test_flags(self):
        warm = [r["warm"] for r in self.results]
        self.assertEqual(warm, [True] * 256 + [False] * (len(self.results) - 256))
        self.assertEqual([r["index"] for r in self.results], list(range(len(self.results))))
        self.assertFalse(any(r["fault"] or r["degraded"] for r in self.results))

    def test_factor_matches_window_covariance(self):
        # stated tolerance: 2^-14 of the largest covariance entry after 44 downdates
        window = self.pixels[-256:]
        self.assertLess(relative_error(self.block, window), 2.0 ** -14)
        self.assertTrue(np.all(np.diag(self.block.factor) > 0))

    def test_forward_substitution_matches_triangular_solve(self):
        r = factor(self.block)
        z = np.linalg.solve(r.T, self.pixels[-1] / 64.0)
        w = np.linalg.solve(r.T, self.signature / 64.0)
        rows = self.last["rows"]
        model_z = np.array([row["z"] for row in rows]) * LANE
        model_w = np.array([row["w"] for row in rows]) * LANE
        # stated tolerance: 2^-12 of the largest element, which allows the truncating steps and the 16-bit entries
        self.assertLess(np.abs(model_z - z).max(), 2.0 ** -12 * np.abs(z).max())
        self.assertLess(np.abs(model_w - w).max(), 2.0 ** -12 * np.abs(w).max())
        sums = np.array([self.last["wz"], self.last["zz"], self.last["ww"]]) * 2.0 ** -20
        exact = np.array([w @ z, z @ z, w @ w])
        self.assertLess(np.abs(sums - exact).max(), 2.0 ** -10 * np.abs(exact).max())

    def test_decision_follows_the_sums(self):
        fields = qrd.decode_beat(self.last["beat"])
        exact = self.last["wz"] ** 2 / (self.last["ww"] * self.last["zz"])
        self.assertEqual(bool(fields["target"]), exact >= self.block.tau / 65536)
        self.assertEqual(fields["zz"], min(self.last["zz"] >> 8, 32767))

    def test_vector_path_matches_scalar_functions(self):
        vector = copy.deepcopy(self.block)
        reference = copy.deepcopy(self.block)
        rng = np.random.default_rng(12)
        for p in scene(rng, 2, self.bands):
            self.assertEqual(vector.pixel(p)["beat"], scalar_pixel(reference, p))
        self.assertTrue(np.array_equal(vector.factor, reference.factor))


class FullRange(unittest.TestCase):
    def run_scene(self, pixels, d0=28000):
        bands = pixels.shape[1]
        qrd.track()
        try:
            block = qrd.Block(bands)
            block.commit(tau=0, d0=d0 << 16, sig=[65535] * bands)
            results = [block.pixel(p) for p in pixels]
            events = dict(qrd.counters)
        finally:
            qrd.track(False)
        return block, results, events

    def check(self, block, results, events, pixels):
        self.assertEqual(events["wrap36"], 0)
        self.assertEqual(events["sat32"], 0)
        self.assertEqual(events["prerotation"], 0)
        self.assertFalse(any(r["fault"] for r in results))
        self.assertLess(int(np.diag(block.factor).max()), 1 << 31)
        self.assertLess(relative_error(block, pixels[-256:]), 2.0 ** -14)

    def test_every_band_at_full_scale(self):
        pixels = np.full((264, 40), 65535, dtype=np.int64)
        block, results, events = self.run_scene(pixels)
        self.check(block, results, events, pixels)
        self.assertGreater(int(block.factor[0, 0]), 32000 << 16)

    def test_one_band_at_full_scale_and_a_checkerboard(self):
        rng = np.random.default_rng(13)
        pixels = rng.integers(0, 4096, (300, 40))
        pixels[:, 5] = 65535
        pixels[::2, 20] = 65535
        pixels[1::2, 20] = 0
        block, results, events = self.run_scene(pixels)
        self.check(block, results, events, pixels)

    def test_every_band_at_4096(self):
        pixels = np.full((264, 40), 4096, dtype=np.int64)
        block, results, events = self.run_scene(pixels, d0=1)
        self.check(block, results, events, pixels)


class NegativeDowndate(unittest.TestCase):
    def test_leaving_outlier_turns_the_prerotation(self):
        # band 1 is 0 in one pixel and 1000 in all others, so when that pixel leaves y[1] is close to -R'[1][1]
        bands = 40
        block = qrd.Block(bands)
        block.commit(0, 1 << 12, [1] * bands)
        outlier = np.full(bands, 1000)
        outlier[1] = 0
        block.pixel(outlier)
        for _ in range(255):
            block.pixel([1000] * bands)

        before = factor(block)
        x = np.full(bands, 1000 / 64)
        y = outlier / 64
        exact = np.linalg.cholesky(before.T @ before + np.outer(x, x) - np.outer(y, y)).T
        reference = copy.deepcopy(block)
        result = block.pixel([1000] * bands, trace=True)
        self.assertEqual(result["beat"], scalar_pixel(reference, [1000] * bands))
        self.assertTrue(np.array_equal(block.factor, reference.factor))

        payload = result["rows"][1]["hyp_payload"]
        self.assertEqual(payload >> 29, 0b100)
        self.assertGreater((payload >> 24) & 31, 0)
        self.assertFalse(result["fault"])
        # R''[1][1] is about 0.35 after cancelling against R'[1][1] of 15.6, which magnifies the lane error 45 times
        self.assertLess(np.abs(factor(block) - exact).max(), 2.0 ** -10)


class Control(unittest.TestCase):
    bands = 40

    def test_pixel_needs_a_set(self):
        block = qrd.Block(self.bands)
        with self.assertRaises(RuntimeError):
            block.pixel([0] * self.bands)
        block.commit(0, 1 << 16, [0] * self.bands)
        block.pixel([0] * self.bands)
        block.core_reset()
        with self.assertRaises(RuntimeError):
            block.pixel([0] * self.bands)

    def test_fault_sets_degraded_until_a_start(self):
        block = qrd.Block(self.bands)
        block.commit(0, 1, [1] * self.bands)
        # a lone pixel leaves the window with d0 at one LSB, so R'[5][5] rounds to y[5] and the row faults
        lone = [0] * self.bands
        lone[5] = lone[6] = 65535
        block.pixel(lone)
        for _ in range(255):
            self.assertFalse(block.pixel([0] * self.bands)["degraded"])
        result = block.pixel([0] * self.bands, trace=True)
        self.assertTrue(result["fault"])
        self.assertTrue(result["degraded"])
        self.assertEqual(qrd.decode_beat(result["beat"])["fault"], 1)
        faulted = [row for row in result["rows"] if (row["hyp_payload"] >> 30) & 1]
        self.assertEqual(faulted[0]["row"], 5)
        self.assertEqual(faulted[0]["hyp_payload"], (1 << 29) | (1 << 30))
        self.assertEqual(faulted[0]["entries"], [qrd.to_entry(v) for v in faulted[0]["updated"]])

        following = block.pixel([0] * self.bands)
        self.assertTrue(following["degraded"])
        block.commit(0, 1 << 16, [1] * self.bands, start=True)
        restarted = block.pixel([0] * self.bands)
        self.assertFalse(restarted["degraded"])
        self.assertTrue(restarted["warm"])
        self.assertEqual(restarted["index"], 0)

    def test_start_and_sets(self):
        block = qrd.Block(self.bands)
        block.commit(0, 5 << 16, [1] * self.bands)
        self.assertEqual(int(block.factor[3, 3]), 5 << 16)
        block.pixel([100] * self.bands)
        block.commit(0, 9 << 16, [1] * self.bands)
        self.assertNotEqual(int(block.factor[3, 3]), 9 << 16)
        self.assertEqual(block.pixel([100] * self.bands)["index"], 1)
        block.core_reset()
        block.commit(0, 9 << 16, [1] * self.bands)
        self.assertTrue(np.array_equal(np.diag(block.factor), np.full(self.bands, 9 << 16)))
        self.assertEqual(block.pixel([100] * self.bands)["index"], 0)

    def test_tau_applies_from_the_next_pixel(self):
        signature = list(range(100, 100 + self.bands))
        pixels = [[1000 + 37 * ((i * j) % 11) for j in range(self.bands)] for i in range(3)]
        block = qrd.Block(self.bands)
        block.commit(0, 1 << 16, signature)
        results = [block.pixel(p) for p in pixels]
        self.assertTrue(all(r["target"] for r in results))
        last = results[-1]
        ratio = (last["wz"] ** 2 << 16) // (last["ww"] * last["zz"])
        self.assertLess(ratio, 0xFFFF)

        for tau, target in ((ratio, True), (ratio + 1, False)):
            block = qrd.Block(self.bands)
            block.commit(0, 1 << 16, signature)
            block.pixel(pixels[0])
            block.commit(tau, 1 << 16, signature)
            block.pixel(pixels[1])
            self.assertEqual(block.pixel(pixels[2])["target"], target)

    def test_index_wraps(self):
        block = qrd.Block(self.bands)
        block.commit(0, 1 << 16, [0] * self.bands)
        block.count = 4095
        self.assertEqual(block.pixel([0] * self.bands)["index"], 4095)
        result = block.pixel([0] * self.bands)
        self.assertEqual(result["index"], 0)
        self.assertFalse(result["warm"])

    def test_bank_image(self):
        block = qrd.Block(self.bands)
        block.commit(0, 3 << 16, [0] * self.bands)
        image = block.bank_image(2)
        self.assertEqual(image[qrd.bank_address(2, 2)], 3 << 16)
        self.assertEqual(image[qrd.bank_address(10, 10)], 3 << 16)
        self.assertEqual(sum(1 for word in image if word), len(range(2, self.bands, 8)))


if __name__ == "__main__":
    unittest.main()
