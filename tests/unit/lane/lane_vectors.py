#!/usr/bin/env python3
"""Writes the CORDIC lane unit vectors to tests/cases/unit_lane/vectors.txt.

Each line holds the operation (mode, vectoring, skip, x, y, dirs, m) and the expected direction broadcast and
results (dir_bits, dir_m, dir_skip, dir_fault, out_x, out_y, out_recip), all in hexadecimal, lane words as 36-bit
two's complement. The expected values follow the colonia-qrd specification, section Arithmetic, and every vector is
cross-checked against the reference model (model/qrd_model.py).

The lane computes two iterations a stage and keeps the value between them exact, so a value out of the 36-bit
range wraps at the stage register (after iterations 1, 3, ..., 23) only. The specification keeps every value in
range, and the model wraps after every iteration; a disagreement with the model is accepted only where the same
arithmetic wrapping after every iteration agrees with the model.
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUTPUT = ROOT / "tests" / "cases" / "unit_lane" / "vectors.txt"

CIRCULAR = 0
HYPERBOLIC = 1
LINEAR = 2

LANE_MAX = (1 << 35) - 1
LANE_MIN = -(1 << 35)
CIRCULAR_SHIFTS = list(range(24))
HYPERBOLIC_SHIFTS = [1, 2, 3, 4, 4] + list(range(5, 14)) + [13] + list(range(14, 23))
GAIN_CIRCULAR = 20376027
GAIN_HYPERBOLIC = 40516878


def sat36(v):
    return min(max(v, LANE_MIN), LANE_MAX)


def wrap36(v):
    return ((v + (1 << 35)) & ((1 << 36) - 1)) - (1 << 35)


class Lane:
    """Lane arithmetic with a count of values that leave the 36-bit range."""

    def __init__(self, wrap_every_iteration=False):
        self.wraps = 0
        self.wrap_every_iteration = wrap_every_iteration

    def wrap(self, v):
        if v != wrap36(v):
            self.wraps += 1
        return wrap36(v)

    def iterate(self, mode, x, y, dirs, vectoring):
        shifts = HYPERBOLIC_SHIFTS if mode == HYPERBOLIC else CIRCULAR_SHIFTS
        used = 0
        for n, s in enumerate(shifts):
            d = int(y >= 0) if vectoring else (dirs >> n) & 1
            used |= d << n
            if mode == CIRCULAR:
                x, y = (x + (y >> s), y - (x >> s)) if d else (x - (y >> s), y + (x >> s))
            elif mode == HYPERBOLIC:
                x, y = (x - (y >> s), y - (x >> s)) if d else (x + (y >> s), y + (x >> s))
            else:
                y = y - (x >> s) if d else y + (x >> s)
            if n % 2 == 1 or self.wrap_every_iteration:
                x = self.wrap(x)
                y = self.wrap(y)
        return x, y, used

    def prerotate(self, x, y, m):
        u = x + y
        v = x - y
        u_shifted = u >> m
        v_shifted = sat36(v << m)
        return self.wrap((u_shifted + v_shifted) >> 1), self.wrap((u_shifted - v_shifted) >> 1)

    def operate(self, mode, vectoring, skip, x, y, dirs, m):
        """Returns (dir_bits, dir_m, dir_skip, dir_fault, out_x, out_y, out_recip)."""
        if mode == CIRCULAR:
            x24, y24, used = self.iterate(mode, x, y, dirs, vectoring)
            out_x = sat36((x24 * GAIN_CIRCULAR) >> 25)
            out_y = 0 if vectoring else sat36((y24 * GAIN_CIRCULAR) >> 25)
            return used, 0, 0, 0, out_x, out_y, 0
        if mode == HYPERBOLIC:
            fault = int(vectoring and not skip and (x + y <= 0 or x - y <= 0))
            if skip or fault:
                return 0, 0, 1, fault, x, 0 if vectoring else y, 0
            if vectoring:
                m = max(0, ((x + y).bit_length() - (x - y).bit_length()) >> 1)
            x0, y0 = self.prerotate(x, y, m)
            x24, y24, used = self.iterate(mode, x0, y0, dirs, vectoring)
            out_x = sat36((x24 * GAIN_HYPERBOLIC) >> 25)
            out_y = 0 if vectoring else sat36((y24 * GAIN_HYPERBOLIC) >> 25)
            return used, m, 0, 0, out_x, out_y, 0
        operand = max(x, 1)
        p = operand.bit_length() - 1
        _, _, used = self.iterate(LINEAR, operand << (34 - p), 1 << 34, 0, True)
        quotient = sum(((used >> n) & 1) << (23 - n) for n in range(24))
        q = 2 * quotient - ((1 << 24) - 1)
        assert 0 < q < (1 << 24)
        return used, 0, 0, 0, 0, 0, (p << 24) | q


def model_check(model, op, expected):
    """Returns a description of a disagreement with the reference model, or None."""
    mode, vectoring, skip, x, y, dirs, m = op
    dir_bits, dir_m, dir_skip, dir_fault, out_x, out_y, out_recip = expected
    if mode == CIRCULAR and vectoring:
        got = model.circ_vec(x, y)
        want = (out_x, dir_bits)
    elif mode == CIRCULAR:
        got = model.circ_rot(x, y, dirs)
        want = (out_x, out_y)
    elif mode == HYPERBOLIC and vectoring:
        got = model.hyp_vec(x, y, skip=bool(skip))
        want = (out_x, dir_bits, dir_m, dir_skip, dir_fault)
    elif mode == HYPERBOLIC:
        got = model.hyp_rot(x, y, dirs, m, bool(skip))
        want = (out_x, out_y)
    else:
        got = model.recip(x)
        want = out_recip
    got = tuple(int(v) for v in got) if isinstance(got, tuple) else int(got)
    if got != want:
        return "op %s: model %s, lane %s" % (op, got, want)
    return None


def random_magnitude(rng, low_bits, high_bits):
    bits = rng.randint(low_bits, high_bits)
    return rng.randrange(1 << (bits - 1), 1 << bits)


def hyperbolic_pair(rng):
    """A diagonal pair with |y/x| from 0 to 0.99999."""
    x = random_magnitude(rng, 12, 33)
    kind = rng.random()
    if kind < 0.4:
        ratio = rng.random()
    elif kind < 0.8:
        ratio = 1.0 - 10.0 ** -rng.uniform(0.0, 5.0)
    else:
        ratio = rng.random() * 1e-3
    ratio = min(ratio, 0.99999)
    y = int(ratio * x) * rng.choice((1, -1))
    return x, y


def operations(rng, lane):
    ops = []
    circular_limit = 3 << 32

    # circular vectoring
    for _ in range(700):
        x = rng.randrange(0, circular_limit)
        y = rng.randrange(-circular_limit, circular_limit)
        ops.append((CIRCULAR, 1, rng.randint(0, 1), x, y, rng.getrandbits(24), rng.getrandbits(5)))
    for x, y in ((0, 0), (1, 0), (0, 1), (0, -1), (circular_limit - 1, 0), (circular_limit - 1, -circular_limit)):
        ops.append((CIRCULAR, 1, 0, x, y, 0, 0))

    # circular rotation, random and vectoring directions
    for _ in range(700):
        x = rng.randrange(-circular_limit, circular_limit)
        y = rng.randrange(-circular_limit, circular_limit)
        if rng.random() < 0.5:
            dirs = rng.getrandbits(24)
        else:
            dirs = lane.operate(CIRCULAR, 1, 0, rng.randrange(circular_limit), y, 0, 0)[0]
        ops.append((CIRCULAR, 0, rng.randint(0, 1), x, y, dirs, rng.getrandbits(5)))

    # hyperbolic vectoring over the ratio range
    for _ in range(800):
        x, y = hyperbolic_pair(rng)
        ops.append((HYPERBOLIC, 1, 0, x, y, rng.getrandbits(24), rng.getrandbits(5)))
    for shift in range(0, 34):
        x = (1 << 33) - 1
        y = x - (1 << shift)
        ops.append((HYPERBOLIC, 1, 0, x, y, 0, 0))
        ops.append((HYPERBOLIC, 1, 0, x, -y, 0, 0))

    # hyperbolic vectoring faults (x <= |y|) and skipped rows
    for _ in range(150):
        x = rng.randrange(-(1 << 20), 1 << 33)
        y = rng.choice((1, -1)) * (max(x, 0) + rng.choice((0, 0, 1, rng.randrange(1 << 20))))
        ops.append((HYPERBOLIC, 1, 0, x, y, rng.getrandbits(24), rng.getrandbits(5)))
    for x, y in ((0, 0), (1, 1), (1, -1), (5, 5), (-3, 0), (LANE_MAX, LANE_MAX), (LANE_MIN, 0)):
        ops.append((HYPERBOLIC, 1, 0, x, y, 0, 0))
    for _ in range(100):
        if rng.random() < 0.5:
            x, y = hyperbolic_pair(rng)
        else:
            x = rng.randrange(0, 1 << 33)
            y = rng.choice((1, -1)) * (x + rng.randrange(1 << 10))
        ops.append((HYPERBOLIC, 1, 1, x, y, rng.getrandbits(24), rng.getrandbits(5)))

    # hyperbolic rotation with the broadcast of a diagonal vectoring
    for _ in range(800):
        x_diagonal, y_diagonal = hyperbolic_pair(rng)
        dirs, m = lane.operate(HYPERBOLIC, 1, 0, x_diagonal, y_diagonal, 0, 0)[:2]
        scale = x_diagonal.bit_length()
        x = rng.randrange(-(1 << scale), 1 << scale)
        y = rng.randrange(-(1 << scale), 1 << scale)
        if rng.random() < 0.3:
            y = int(x * rng.uniform(-1.0, 1.0))
        ops.append((HYPERBOLIC, 0, 0, x, y, dirs, m))

    # hyperbolic rotation with any m and directions, v << m saturating
    for _ in range(200):
        bits = rng.randint(4, 34)
        x = rng.randrange(-(1 << bits), 1 << bits)
        y = rng.randrange(-(1 << bits), 1 << bits)
        ops.append((HYPERBOLIC, 0, 0, x, y, rng.getrandbits(24), rng.getrandbits(5)))

    # skipped hyperbolic rotation
    for _ in range(100):
        x = rng.randrange(LANE_MIN, LANE_MAX + 1)
        y = rng.randrange(LANE_MIN, LANE_MAX + 1)
        ops.append((HYPERBOLIC, 0, 1, x, y, rng.getrandbits(24), rng.getrandbits(5)))

    # reciprocal over the whole range of x
    reciprocal_operands = list(range(-2, 70))
    reciprocal_operands += [1 << b for b in range(35)] + [(1 << b) - 1 for b in range(2, 36)]
    reciprocal_operands += [LANE_MIN, -1 << 20]
    reciprocal_operands += [random_magnitude(rng, 1, 35) for _ in range(700)]
    for x in reciprocal_operands:
        ops.append((LINEAR, 1, rng.randint(0, 1), x, rng.randrange(LANE_MIN, LANE_MAX + 1),
                    rng.getrandbits(24), rng.getrandbits(5)))

    rng.shuffle(ops)
    return ops


def load_model():
    path = ROOT / "model" / "qrd_model.py"
    if not path.exists():
        return None
    sys.path.insert(0, str(path.parent))
    import qrd_model
    return qrd_model


def main():
    rng = random.Random(20261223)
    lane = Lane()
    ops = operations(rng, lane)
    lane.wraps = 0
    model = load_model()
    every_iteration = Lane(wrap_every_iteration=True)
    disagreements = []
    explained = 0
    lines = []
    for op in ops:
        mode, vectoring, skip, x, y, dirs, m = op
        expected = lane.operate(*op)
        if model is not None:
            problem = model_check(model, op, expected)
            if problem and model_check(model, op, every_iteration.operate(*op)) is None:
                explained += 1
            elif problem:
                disagreements.append(problem)
        dir_bits, dir_m, dir_skip, dir_fault, out_x, out_y, out_recip = expected
        lines.append("%x %x %x %09x %09x %06x %02x %06x %02x %x %x %09x %09x %08x" % (
            mode, vectoring, skip, x & 0xFFFFFFFFF, y & 0xFFFFFFFFF, dirs, m,
            dir_bits, dir_m, dir_skip, dir_fault, out_x & 0xFFFFFFFFF, out_y & 0xFFFFFFFFF, out_recip))
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    header = "# written by tests/unit/lane/lane_vectors.py, one vector a line\n"
    OUTPUT.write_text(header + "".join(line + "\n" for line in lines))
    counts = {}
    for op in ops:
        key = ("circular", "hyperbolic", "linear")[op[0]] + (" vectoring" if op[1] else " rotation")
        counts[key] = counts.get(key, 0) + 1
    print("wrote %d vectors to %s" % (len(ops), OUTPUT.relative_to(ROOT)))
    for key in sorted(counts):
        print("  %-22s %d" % (key, counts[key]))
    print("  values wrapped at a stage register: %d" % lane.wraps)
    if model is None:
        print("reference model not found, no cross-check")
        return 1
    for problem in disagreements[:20]:
        print("DISAGREE " + problem)
    print("model cross-check: %d vectors, %d disagreements, %d more from wrapping between the iterations of a stage" % (
        len(ops), len(disagreements), explained))
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
