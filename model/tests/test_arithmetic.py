import math
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import qrd_model as qrd

LSB = 2.0 ** -18


def circular_gain():
    return math.prod(math.sqrt(1 + 2.0 ** (-2 * s)) for s in qrd.CIRCULAR_SHIFTS)


def hyperbolic_gain():
    return math.prod(math.sqrt(1 - 2.0 ** (-2 * s)) for s in qrd.HYPERBOLIC_SHIFTS)


class Constants(unittest.TestCase):
    def test_shift_sequences(self):
        self.assertEqual(len(qrd.HYPERBOLIC_SHIFTS), qrd.ITERATIONS)
        self.assertEqual(qrd.HYPERBOLIC_SHIFTS[:6], (1, 2, 3, 4, 4, 5))
        self.assertEqual(qrd.HYPERBOLIC_SHIFTS[13:16], (13, 13, 14))
        self.assertEqual(qrd.HYPERBOLIC_SHIFTS[-1], 22)

    def test_gains(self):
        self.assertAlmostEqual(circular_gain(), 1.64676025812, places=10)
        self.assertAlmostEqual(hyperbolic_gain(), 0.82815936096, places=10)
        self.assertEqual(qrd.GAIN_CIRCULAR, round(2 ** 25 / circular_gain()))
        self.assertEqual(qrd.GAIN_HYPERBOLIC, round(2 ** 25 / hyperbolic_gain()))
        self.assertLess(qrd.GAIN_HYPERBOLIC, 1 << 26)


class Rounding(unittest.TestCase):
    def test_entry_round_half_away(self):
        cases = {0: 0, 1: 0, 2: 1, 3: 1, 6: 2, -1: 0, -2: -1, -3: -1, -6: -2, -5: -1}
        for lane, entry in cases.items():
            self.assertEqual(qrd.to_entry(lane), entry, lane)
        array = qrd.to_entry(np.array(list(cases), dtype=np.int64))
        self.assertEqual(list(array), list(cases.values()))

    def test_entry_saturation(self):
        self.assertEqual(qrd.to_entry(qrd.LANE_MAX), qrd.ENTRY_MAX)
        self.assertEqual(qrd.to_entry(qrd.LANE_MIN), qrd.ENTRY_MIN)
        self.assertEqual(qrd.from_entry(-3), -12)

    def test_forward_step_split_is_exact(self):
        rng = np.random.default_rng(5)
        entries = np.concatenate([rng.integers(qrd.ENTRY_MIN, qrd.ENTRY_MAX, 200), [qrd.ENTRY_MIN, qrd.ENTRY_MAX, -1, 1]])
        accumulators = rng.integers(qrd.LANE_MIN, qrd.LANE_MAX, entries.size)
        for zw in [qrd.LANE_MIN, qrd.LANE_MAX, -1, 0, 1, (1 << 18) - 1, -(1 << 18), 123456789, -987654321]:
            vector = qrd.fwd(accumulators.astype(np.int64), entries.astype(np.int64), zw)
            scalar = [qrd.fwd(int(a), int(e), zw) for a, e in zip(accumulators, entries)]
            self.assertEqual([int(v) for v in vector], scalar)

    def test_result_fields(self):
        beat = qrd.result_beat(True, False, True, False, 4097, 1 << 40, -(1 << 40), 0x1234 << 8)
        fields = qrd.decode_beat(beat)
        self.assertEqual(fields, dict(target=1, fault=0, degraded=1, warm=0, index=1, wz=32767, zz=-32768, ww=0x1234))

    def test_ace_boundary(self):
        tau = 1 << 15
        self.assertTrue(qrd.ace(100, 200, 100, tau))
        self.assertFalse(qrd.ace(99, 200, 100, tau))
        self.assertTrue(qrd.ace(-100, 200, 100, tau))


class Circular(unittest.TestCase):
    def test_vectoring_magnitude(self):
        rng = np.random.default_rng(1)
        for _ in range(300):
            x = int(rng.integers(1, 1 << 33))
            y = int(rng.integers(-(1 << 31), 1 << 31))
            r, _ = qrd.circ_vec(x, y)
            self.assertLess(abs(r - math.hypot(x, y)), 16 + 1e-7 * math.hypot(x, y))

    def test_rotation_of_the_diagonal_matches_vectoring(self):
        rng = np.random.default_rng(2)
        for _ in range(50):
            x = int(rng.integers(1, 1 << 33))
            y = int(rng.integers(-(1 << 33), 1 << 33))
            r, dirs = qrd.circ_vec(x, y)
            rx, ry = qrd.circ_rot(x, y, dirs)
            self.assertEqual(rx, r)
            self.assertLess(abs(ry), 64 + 2.0 ** -21 * r)

    def test_rotation_preserves_norm(self):
        rng = np.random.default_rng(3)
        x = rng.integers(-(1 << 32), 1 << 32, 100)
        y = rng.integers(-(1 << 31), 1 << 31, 100)
        _, dirs = qrd.circ_vec(1 << 30, 1 << 29)
        rx, ry = qrd.circ_rot(x, y, dirs)
        angle = math.atan2(1 << 29, 1 << 30)
        ex = x * math.cos(angle) + y * math.sin(angle)
        ey = -x * math.sin(angle) + y * math.cos(angle)
        self.assertLess(np.abs(rx - ex).max(), 64 + 1e-6 * np.abs(x).max())
        self.assertLess(np.abs(ry - ey).max(), 64 + 1e-6 * np.abs(x).max())


class Hyperbolic(unittest.TestCase):
    ratios = [0.8, 0.81, 0.9, 0.99, 0.999, 0.9999, 0.99999]
    magnitudes = [1 << 33, 1 << 30, 1 << 26, 1 << 22]

    def downdate_error(self, sign):
        worst = 0.0
        for x in self.magnitudes:
            for ratio in self.ratios:
                y = int(round(sign * ratio * x))
                r, _, m, skip, fault, n = qrd.hyp_vec(x, y)
                self.assertEqual((skip, fault, n), (0, 0, int(sign < 0)))
                self.assertLessEqual(m, 17)
                exact = math.sqrt(x * x - y * y)
                # 24 truncating iterations on the pre-rotated pair cost up to about 32 LSB
                worst = max(worst, abs(r - exact) / (64 + 2.0 ** -20 * exact))
        return worst

    def test_downdate_converges_for_positive_y(self):
        self.assertLessEqual(self.downdate_error(1), 1.0)

    def test_downdate_converges_for_negative_y(self):
        self.assertLessEqual(self.downdate_error(-1), 1.0)

    def test_prerotation_direction(self):
        self.assertEqual(qrd.prerotation_shift(1 << 20, 1 << 10), (5, 0))
        self.assertEqual(qrd.prerotation_shift(1 << 10, 1 << 20), (5, 1))
        self.assertEqual(qrd.prerotation_shift(7, 7), (0, 0))
        self.assertEqual(qrd.prerotation_shift(6, 7), (0, 1))

    def test_plain_range_without_prerotation(self):
        for sign in (1, -1):
            for ratio in (0.5, 0.8, 0.805):
                x = 1 << 30
                y = int(round(sign * ratio * x))
                r, _, m, _, _, _ = qrd.hyp_vec(x, y)
                exact = math.sqrt(x * x - y * y)
                self.assertLess(abs(r - exact), 64 + 2.0 ** -20 * exact, (sign, ratio))

    def test_fault_and_skip(self):
        self.assertEqual(qrd.hyp_vec(100, 100)[3:5], (1, 1))
        self.assertEqual(qrd.hyp_vec(100, -100)[3:5], (1, 1))
        self.assertEqual(qrd.hyp_vec(-5, 0)[3:5], (1, 1))
        self.assertEqual(qrd.hyp_vec(100, -100), (100, 0, 0, 1, 1, 0))
        self.assertEqual(qrd.hyp_vec(100, 50, skip=True), (100, 0, 0, 1, 0, 0))
        self.assertEqual(qrd.hyp_rot(7, 9, 0xABC, 3, 1, 1), (7, 9))

    def test_payload(self):
        self.assertEqual(qrd.hyp_payload(0xABCDEF, 17, 0, 0, 1), 0x91ABCDEF)
        self.assertEqual(qrd.hyp_payload(0, 0, 1, 1, 0), 0x60000000)

    def test_rotation_of_the_diagonal_matches_vectoring(self):
        rng = np.random.default_rng(4)
        for _ in range(50):
            x = int(rng.integers(1 << 20, 1 << 33))
            y = int(rng.uniform(-0.99999, 0.99999) * x)
            r, dirs, m, skip, _, n = qrd.hyp_vec(x, y)
            rx, ry = qrd.hyp_rot(x, y, dirs, m, skip, n)
            self.assertEqual(rx, r)
            self.assertLess(abs(ry), 64 + 2.0 ** -21 * r)

    def test_rotation_applies_the_downdate(self):
        rng = np.random.default_rng(6)
        x = 1 << 32
        for ratio in (0.999, -0.999):
            y = int(ratio * x)
            r, dirs, m, skip, _, n = qrd.hyp_vec(x, y)
            cosh = x / math.sqrt(x * x - y * y)
            sinh = y / math.sqrt(x * x - y * y)
            columns_x = rng.integers(-(1 << 26), 1 << 26, 40)
            columns_y = rng.integers(-(1 << 26), 1 << 26, 40)
            rx, ry = qrd.hyp_rot(columns_x, columns_y, dirs, m, skip, n)
            ex = cosh * columns_x - sinh * columns_y
            ey = -sinh * columns_x + cosh * columns_y
            scale = np.abs(ex).max() + np.abs(ey).max()
            self.assertLess(np.abs(rx - ex).max(), 1e-5 * scale, ratio)
            self.assertLess(np.abs(ry - ey).max(), 1e-5 * scale, ratio)
            scalar = [qrd.hyp_rot(int(a), int(b), dirs, m, skip, n) for a, b in zip(columns_x, columns_y)]
            self.assertEqual([(int(a), int(b)) for a, b in zip(rx, ry)], scalar)


class Wrap(unittest.TestCase):
    # Out-of-range operands overflow in the first iteration. The value is registered, and wraps, only after
    # iteration 1, and d_1 reads the 37-bit value in between.

    def test_wraps_after_the_second_iteration(self):
        # x_1 = 2^36 - 2 and y_1 = 0 unwrapped, so y_2 = -(2^35 - 1) and d_2 = 0
        # (wrapping x_1 to -2 would give y_2 = 1 and d_2 = 1)
        _, dirs = qrd.circ_vec(qrd.LANE_MAX, qrd.LANE_MAX)
        self.assertEqual(dirs & 0b111, 0b011)

    def test_direction_from_the_unwrapped_value(self):
        # y_1 = 2^36 - 1 is positive before the register, -1 after it
        _, dirs = qrd.circ_vec(qrd.LANE_MIN, qrd.LANE_MAX)
        self.assertEqual(dirs & 0b111, 0b111)

    @staticmethod
    def iterate(x, y, shifts, hyperbolic, wrapped):
        # the iteration table as written, with the wrap placed by wrapped(n)
        dirs = 0
        for n, s in enumerate(shifts):
            d = y >= 0
            dirs |= d << n
            sign = 1 if d else -1
            x, y = x + (-sign if hyperbolic else sign) * (y >> s), y - sign * (x >> s)
            if wrapped(n):
                x = ((x + (1 << 35)) % (1 << 36)) - (1 << 35)
                y = ((y + (1 << 35)) % (1 << 36)) - (1 << 35)
        return x, dirs

    def test_vectoring_against_the_iteration_table(self):
        rng = np.random.default_rng(10)
        rules = dict(odd=lambda n: n & 1, every=lambda n: True, never=lambda n: False)
        differs = dict(every=0, never=0)
        for _ in range(300):
            x = int(rng.integers(qrd.LANE_MIN, qrd.LANE_MAX))
            y = int(rng.integers(qrd.LANE_MIN, qrd.LANE_MAX))
            results = {name: self.iterate(x, y, qrd.CIRCULAR_SHIFTS, False, rule) for name, rule in rules.items()}
            self.assertEqual(qrd.circ_vec(x, y), (qrd.compensate(results["odd"][0], qrd.GAIN_CIRCULAR),
                                                  results["odd"][1]))
            for name in differs:
                differs[name] += results[name] != results["odd"]
        self.assertGreater(min(differs.values()), 30, differs)

    def test_rotation_follows_vectoring_and_the_array_path(self):
        rng = np.random.default_rng(9)
        xs = rng.integers(qrd.LANE_MIN, qrd.LANE_MAX, 200)
        ys = rng.integers(qrd.LANE_MIN, qrd.LANE_MAX, 200)
        qrd.track()
        try:
            for x, y in zip(xs[:40], ys[:40]):
                r, dirs = qrd.circ_vec(int(x), int(y))
                self.assertEqual(qrd.circ_rot(int(x), int(y), dirs)[0], r)
            _, dirs = qrd.circ_vec(qrd.LANE_MIN, qrd.LANE_MAX)
            for rotate, payload in ((qrd.circ_rot, (dirs,)), (qrd.hyp_rot, (dirs, 3, 0, 1))):
                array = rotate(xs, ys, *payload)
                scalar = [rotate(int(x), int(y), *payload) for x, y in zip(xs, ys)]
                self.assertEqual([(int(a), int(b)) for a, b in zip(*array)], scalar)
            wraps = qrd.counters["wrap36"]
        finally:
            qrd.track(False)
        self.assertGreater(wraps, 0)


class Reciprocal(unittest.TestCase):
    def test_twenty_significant_bits(self):
        rng = np.random.default_rng(7)
        values = [int(2 ** e) for e in rng.uniform(0, 33, 5000)]
        for p in range(34):
            values += [1 << p, (1 << p) + 1, (2 << p) - 1, (3 << p) >> 1]
        worst = 0.0
        for x in values:
            word = qrd.recip(x)
            self.assertEqual(word >> 30, 0)
            p, q = qrd.recip_fields(word)
            self.assertEqual(p, x.bit_length() - 1)
            worst = max(worst, abs(q * 2.0 ** (-23 - p) * x - 1))
        self.assertLess(worst, 2.0 ** -20)

    def test_zero_and_negative_take_one(self):
        self.assertEqual(qrd.recip(0), qrd.recip(1))
        self.assertEqual(qrd.recip(-5), qrd.recip(1))
        self.assertEqual(qrd.recip(1), (0 << 24) | ((1 << 23) + 1))

    def test_scale_divides(self):
        rng = np.random.default_rng(8)
        for _ in range(200):
            divisor = int(2 ** rng.uniform(4, 33))
            dividend = int(rng.integers(-(1 << 33), 1 << 33))
            quotient = qrd.scale(dividend, qrd.recip(divisor))
            exact = dividend * 2 ** 18 / divisor
            if abs(exact) < qrd.LANE_MAX:
                self.assertLess(abs(quotient - exact), 2 + 2.0 ** -20 * abs(exact))
            else:
                self.assertEqual(abs(quotient), qrd.LANE_MAX + (quotient < 0))


class BankMap(unittest.TestCase):
    def test_addresses_do_not_collide(self):
        for bands in range(40, 53):
            for tile in range(8):
                used = set()
                for column in range(tile, bands, 8):
                    for row in range(column + 1):
                        used.add(qrd.bank_address(row, column))
                    spare = qrd.recip_address(column)
                    self.assertNotIn(spare, used)
                    used.add(spare)
                count = sum(column + 1 for column in range(tile, bands, 8)) + len(range(tile, bands, 8))
                self.assertEqual(len(used), count)
                self.assertLess(max(used), 256)

    def test_largest_bank(self):
        entries = sum(column + 1 for column in range(3, 52, 8))
        self.assertEqual(entries, 196)
        self.assertEqual(len(range(3, 52, 8)), 7)


if __name__ == "__main__":
    unittest.main()
