#!/usr/bin/env python3
"""Writes the multiplier unit vectors to tests/cases/unit_mult/vectors.txt.

Each line holds the operation (op, a, b, p, acc) and the expected out_data, in hexadecimal, operands as 36-bit and
the result as 64-bit two's complement. The expected values follow the colonia-qrd
specification, section Arithmetic, and every vector is cross-checked against the reference model (model/qrd_model.py).
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUTPUT = ROOT / "tests" / "cases" / "unit_mult" / "vectors.txt"

SCALE = 0
FORWARD = 1
ACCUMULATE = 2

LANE_MAX = (1 << 35) - 1
LANE_MIN = -(1 << 35)
ENTRY_MAX = (1 << 31) - 1
ENTRY_MIN = -(1 << 31)


def sat36(v):
    return min(max(v, LANE_MIN), LANE_MAX)


def operate(op, a, b, p, acc):
    if op == SCALE:
        return sat36((a * b) >> (p + 5))
    if op == FORWARD:
        return sat36(acc - ((a * b) >> 16))
    return (a * b) >> 16


def lane_word(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.choice((LANE_MAX, LANE_MIN, 0, 1, -1, LANE_MAX - 1, LANE_MIN + 1))
    bits = rng.randint(1, 36)
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def entry(rng):
    if rng.random() < 0.1:
        return rng.choice((ENTRY_MAX, ENTRY_MIN, 0, 1, -1))
    bits = rng.randint(1, 32)
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def operations(rng):
    ops = []

    # scale over every p of a lane word, q from the reciprocal range and beyond
    for p in range(35):
        for _ in range(40):
            if rng.random() < 0.8:
                q = rng.randrange(1 << 23, 1 << 24)
            else:
                q = rng.randrange(0, 1 << 24)
            ops.append((SCALE, lane_word(rng), q, p, lane_word(rng)))
        for a in (LANE_MAX, LANE_MIN, -1, 1):
            ops.append((SCALE, a, (1 << 24) - 1, p, 0))
    for p in range(35, 64):
        ops.append((SCALE, lane_word(rng), rng.randrange(1 << 24), p, 0))

    # forward step, with saturation from both the product and the accumulator
    for _ in range(1200):
        ops.append((FORWARD, entry(rng), lane_word(rng), rng.getrandbits(6), lane_word(rng)))
    for e, z, acc in ((ENTRY_MAX, LANE_MAX, LANE_MIN), (ENTRY_MIN, LANE_MAX, LANE_MAX), (ENTRY_MIN, LANE_MIN, LANE_MIN),
                      (ENTRY_MAX, LANE_MIN, LANE_MAX), (1, 1 << 16, LANE_MIN), (-1, 1 << 16, LANE_MAX),
                      (1, 1, LANE_MIN), (-1, 1, 0), (0, 0, LANE_MAX)):
        ops.append((FORWARD, e, z, 0, acc))

    # accumulation products over the whole lane range
    for _ in range(1000):
        ops.append((ACCUMULATE, lane_word(rng), lane_word(rng), rng.getrandbits(6), lane_word(rng)))
    for a, b in ((LANE_MIN, LANE_MIN), (LANE_MAX, LANE_MAX), (LANE_MIN, LANE_MAX), (-1, 1), (-1, -1), (0, LANE_MIN)):
        ops.append((ACCUMULATE, a, b, 0, 0))

    rng.shuffle(ops)
    return ops


def model_check(model, op):
    kind, a, b, p, acc = op
    if kind == SCALE:
        return int(model.scale(a, (p << 24) | b))
    if kind == FORWARD:
        return int(model.fwd(acc, a, b))
    return int(model.acc_product(a, b))


def load_model():
    path = ROOT / "model" / "qrd_model.py"
    if not path.exists():
        return None
    sys.path.insert(0, str(path.parent))
    import qrd_model
    return qrd_model


def main():
    rng = random.Random(20261224)
    ops = operations(rng)
    model = load_model()
    disagreements = []
    saturated = 0
    lines = []
    for op in ops:
        kind, a, b, p, acc = op
        expected = operate(*op)
        if kind != ACCUMULATE and expected in (LANE_MAX, LANE_MIN):
            saturated += 1
        if model is not None:
            got = model_check(model, op)
            if got != expected:
                disagreements.append("op %s: model %d, unit %d" % (op, got, expected))
        lines.append("%x %09x %09x %02x %09x %016x" % (
            kind, a & 0xFFFFFFFFF, b & 0xFFFFFFFFF, p, acc & 0xFFFFFFFFF, expected & 0xFFFFFFFFFFFFFFFF))
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    header = "# written by tests/unit/mult/mult_vectors.py, one vector a line\n"
    OUTPUT.write_text(header + "".join(line + "\n" for line in lines))
    counts = [sum(1 for op in ops if op[0] == kind) for kind in (SCALE, FORWARD, ACCUMULATE)]
    print("wrote %d vectors to %s" % (len(ops), OUTPUT.relative_to(ROOT)))
    print("  scale %d, forward %d, accumulate %d, saturated results %d" % (*counts, saturated))
    if model is None:
        print("reference model not found, no cross-check")
        return 1
    for problem in disagreements[:20]:
        print("DISAGREE " + problem)
    print("model cross-check: %d vectors, %d disagreements" % (len(ops), len(disagreements)))
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
