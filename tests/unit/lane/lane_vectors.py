#!/usr/bin/env python3
"""Writes the CORDIC lane unit vectors to tests/cases/unit_lane/vectors.txt.

Each line holds the operation (mode, vectoring, skip, x, y, dirs, m, n) and the expected direction broadcast and
results (dir_bits, dir_m, dir_m_neg, dir_skip, dir_fault, out_x, out_y, out_recip), all in hexadecimal, lane words
as 36-bit two's complement. The expected values come from the reference model (model/qrd_model.py), which follows
the colonia-qrd specification, section Arithmetic. A rotation raises no direction broadcast, so its direction
fields are written as 0.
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
LANE_MASK = (1 << 36) - 1

sys.path.insert(0, str(ROOT / "model"))
import qrd_model as model  # noqa: E402


def reciprocal_directions(word):
    """Direction bits d_n in bit n behind a reciprocal word, from q = 2 D - (2^24 - 1)."""
    q = word & 0xFFFFFF
    quotient = (q + (1 << 24) - 1) >> 1
    return sum(((quotient >> (23 - n)) & 1) << n for n in range(24))


def expect(op):
    """Returns (dir_bits, dir_m, dir_m_neg, dir_skip, dir_fault, out_x, out_y, out_recip) from the model."""
    mode, vectoring, skip, x, y, dirs, m, n = op
    if mode == CIRCULAR and vectoring:
        out_x, used = model.circ_vec(x, y)
        return used, 0, 0, 0, 0, out_x, 0, 0
    if mode == CIRCULAR:
        out_x, out_y = model.circ_rot(x, y, dirs)
        return 0, 0, 0, 0, 0, out_x, out_y, 0
    if mode == HYPERBOLIC and vectoring:
        out_x, used, shift, skipped, fault, turn = model.hyp_vec(x, y, skip=bool(skip))
        return used, shift, turn, skipped, fault, out_x, 0, 0
    if mode == HYPERBOLIC:
        out_x, out_y = model.hyp_rot(x, y, dirs, m, bool(skip), n)
        return 0, 0, 0, 0, 0, out_x, out_y, 0
    word = model.recip(x)
    return reciprocal_directions(word), 0, 0, 0, 0, 0, 0, word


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


def turned_pair(rng, shift):
    """A diagonal pair with y < 0 whose pre-rotation is n = 1 and m = shift."""
    v_length = rng.randint(2 * shift + 1, 36)
    u_length = max(1, v_length - 2 * shift - rng.randint(0, 1))
    while True:
        u = random_magnitude(rng, u_length, u_length)
        v = random_magnitude(rng, v_length, v_length)
        v ^= (u ^ v) & 1
        if u < v and (u + v) >> 1 <= LANE_MAX:
            return (u + v) >> 1, (u - v) >> 1


def broadcast(x, y):
    """(dirs, m, n) that a hyperbolic vectoring of (x, y) broadcasts."""
    _, dirs, shift, _, _, turn = model.hyp_vec(x, y)
    return dirs, shift, turn


def operations(rng):
    ops = []
    circular_limit = 3 << 32

    def junk():
        return rng.getrandbits(24), rng.getrandbits(5), rng.getrandbits(1)

    # circular vectoring
    for _ in range(700):
        x = rng.randrange(0, circular_limit)
        y = rng.randrange(-circular_limit, circular_limit)
        ops.append((CIRCULAR, 1, rng.randint(0, 1), x, y) + junk())
    for x, y in ((0, 0), (1, 0), (0, 1), (0, -1), (circular_limit - 1, 0), (circular_limit - 1, -circular_limit)):
        ops.append((CIRCULAR, 1, 0, x, y, 0, 0, 0))

    # circular rotation, random and vectoring directions
    for _ in range(700):
        x = rng.randrange(-circular_limit, circular_limit)
        y = rng.randrange(-circular_limit, circular_limit)
        if rng.random() < 0.5:
            dirs = rng.getrandbits(24)
        else:
            dirs = model.circ_vec(rng.randrange(circular_limit), y)[1]
        ops.append((CIRCULAR, 0, rng.randint(0, 1), x, y, dirs, rng.getrandbits(5), rng.getrandbits(1)))

    # hyperbolic vectoring over the ratio range, either sign of y
    for _ in range(800):
        x, y = hyperbolic_pair(rng)
        ops.append((HYPERBOLIC, 1, 0, x, y) + junk())
    for shift in range(0, 34):
        x = (1 << 33) - 1
        y = x - (1 << shift)
        ops.append((HYPERBOLIC, 1, 0, x, y, 0, 0, 0))
        ops.append((HYPERBOLIC, 1, 0, x, -y, 0, 0, 1))

    # hyperbolic vectoring with y/x from -0.8 to -0.99999
    for _ in range(400):
        x = random_magnitude(rng, 12, 35)
        x = min(x, LANE_MAX)
        ratio = 1.0 - 10.0 ** -rng.uniform(0.69897, 5.0)
        ops.append((HYPERBOLIC, 1, 0, x, -int(ratio * x)) + junk())

    # hyperbolic vectoring faults (x <= |y|) and skipped rows
    for _ in range(150):
        x = rng.randrange(-(1 << 20), 1 << 33)
        y = rng.choice((1, -1)) * (max(x, 0) + rng.choice((0, 0, 1, rng.randrange(1 << 20))))
        ops.append((HYPERBOLIC, 1, 0, x, y) + junk())
    for x, y in ((0, 0), (1, 1), (1, -1), (5, 5), (-3, 0), (LANE_MAX, LANE_MAX), (LANE_MIN, 0)):
        ops.append((HYPERBOLIC, 1, 0, x, y, 0, 0, 1))
    for _ in range(100):
        if rng.random() < 0.5:
            x, y = hyperbolic_pair(rng)
        else:
            x = rng.randrange(0, 1 << 33)
            y = rng.choice((1, -1)) * (x + rng.randrange(1 << 10))
        ops.append((HYPERBOLIC, 1, 1, x, y) + junk())

    # hyperbolic rotation with the broadcast of a diagonal vectoring
    for _ in range(800):
        x_diagonal, y_diagonal = hyperbolic_pair(rng)
        dirs, shift, turn = broadcast(x_diagonal, y_diagonal)
        scale = x_diagonal.bit_length()
        x = rng.randrange(-(1 << scale), 1 << scale)
        y = rng.randrange(-(1 << scale), 1 << scale)
        if rng.random() < 0.3:
            y = int(x * rng.uniform(-1.0, 1.0))
        ops.append((HYPERBOLIC, 0, 0, x, y, dirs, shift, turn))

    # turned pre-rotation, n = 1 for every m the diagonal can reach
    for shift in range(18):
        for _ in range(4):
            x_diagonal, y_diagonal = turned_pair(rng, shift)
            dirs, measured, turn = broadcast(x_diagonal, y_diagonal)
            assert (measured, turn) == (shift, 1), (x_diagonal, y_diagonal, measured, turn)
            ops.append((HYPERBOLIC, 1, 0, x_diagonal, y_diagonal) + junk())
            scale = x_diagonal.bit_length()
            for _ in range(3):
                x = rng.randrange(-(1 << scale), 1 << scale)
                y = rng.randrange(-(1 << scale), 1 << scale)
                ops.append((HYPERBOLIC, 0, 0, x, y, dirs, shift, 1))
        for _ in range(12):
            bits = rng.randint(4, 35)
            x = rng.randrange(-(1 << bits), 1 << bits)
            y = rng.randrange(-(1 << bits), 1 << bits)
            ops.append((HYPERBOLIC, 0, 0, x, y, rng.getrandbits(24), shift, 1))

    # hyperbolic rotation with any m, n and directions, the left shift saturating
    for _ in range(200):
        bits = rng.randint(4, 34)
        x = rng.randrange(-(1 << bits), 1 << bits)
        y = rng.randrange(-(1 << bits), 1 << bits)
        ops.append((HYPERBOLIC, 0, 0, x, y) + junk())
    for x, y in ((LANE_MAX, LANE_MIN), (LANE_MIN, LANE_MAX), (LANE_MAX, LANE_MAX), (LANE_MIN, LANE_MIN)):
        for shift in (0, 1, 17, 31):
            for turn in (0, 1):
                ops.append((HYPERBOLIC, 0, 0, x, y, rng.getrandbits(24), shift, turn))

    # skipped hyperbolic rotation
    for _ in range(100):
        x = rng.randrange(LANE_MIN, LANE_MAX + 1)
        y = rng.randrange(LANE_MIN, LANE_MAX + 1)
        ops.append((HYPERBOLIC, 0, 1, x, y) + junk())

    # reciprocal over the whole range of x
    reciprocal_operands = list(range(-2, 70))
    reciprocal_operands += [1 << b for b in range(35)] + [(1 << b) - 1 for b in range(2, 36)]
    reciprocal_operands += [LANE_MIN, -1 << 20]
    reciprocal_operands += [random_magnitude(rng, 1, 35) for _ in range(700)]
    for x in reciprocal_operands:
        ops.append((LINEAR, 1, rng.randint(0, 1), x, rng.randrange(LANE_MIN, LANE_MAX + 1)) + junk())

    rng.shuffle(ops)
    return ops


def main():
    rng = random.Random(20261223)
    ops = operations(rng)
    counters = model.track()
    lines = []
    counts = {}
    turned = {}
    for op in ops:
        mode, vectoring, skip, x, y, dirs, m, n = op
        expected = expect(op)
        dir_bits, dir_m, dir_m_neg, dir_skip, dir_fault, out_x, out_y, out_recip = expected
        lines.append("%x %x %x %09x %09x %06x %02x %x %06x %02x %x %x %x %09x %09x %08x" % (
            mode, vectoring, skip, x & LANE_MASK, y & LANE_MASK, dirs, m, n,
            dir_bits, dir_m, dir_m_neg, dir_skip, dir_fault, out_x & LANE_MASK, out_y & LANE_MASK, out_recip))
        key = ("circular", "hyperbolic", "linear")[mode] + (" vectoring" if vectoring else " rotation")
        counts[key] = counts.get(key, 0) + 1
        if mode == HYPERBOLIC and not skip and (dir_m_neg if vectoring else n):
            shift = dir_m if vectoring else m
            turned[key] = turned.get(key, set()) | {shift}
            counts[key + ", n = 1"] = counts.get(key + ", n = 1", 0) + 1
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    header = "# written by tests/unit/lane/lane_vectors.py, one vector a line\n"
    OUTPUT.write_text(header + "".join(line + "\n" for line in lines))
    print("wrote %d vectors to %s" % (len(ops), OUTPUT.relative_to(ROOT)))
    for key in sorted(counts):
        print("  %-32s %d" % (key, counts[key]))
    for key in sorted(turned):
        print("  %-32s m = %s" % (key + ", n = 1", ",".join(str(v) for v in sorted(turned[key]))))
    print("  model range events: %s" % ", ".join("%s %d" % item for item in sorted(counters.items())))
    missing = [v for v in range(18) if v not in turned.get("hyperbolic rotation", set())]
    missing += [v for v in range(18) if v not in turned.get("hyperbolic vectoring", set())]
    if missing:
        print("FAIL: no n = 1 vector for m = %s" % missing)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
