#!/usr/bin/env python3
"""Worst-case bound on the drift that the fixed-point update and downdate add to the factor, checked against drift.py."""

import os

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import argparse
import contextlib
import io
import math
import sys

import numpy as np

import drift
import qrd_model as qrd

ENTRY_FRACTION = 16
BAND_SCALE = 64
DIAGONAL_LIMIT = 2.0 ** 15
WRITE_BACK_ERROR = 2.0


# lane error terms, in lane LSB

def iteration_norm(shift, hyperbolic):
    return 1 + 2.0 ** -shift if hyperbolic else math.sqrt(1 + 2.0 ** (-2 * shift))


def stage_gain(shifts, hyperbolic):
    if hyperbolic:
        return math.prod(math.sqrt(1 - 2.0 ** (-2 * s)) for s in shifts)
    return math.prod(math.sqrt(1 + 2.0 ** (-2 * s)) for s in shifts)


def carried_error(shifts, hyperbolic, multiplier, start):
    total = start
    for s in shifts:
        total = total * iteration_norm(s, hyperbolic) + math.sqrt(2) * (1 - 2.0 ** -s)
    return multiplier * total + math.sqrt(2)


def vectoring_residual(shifts, hyperbolic, ratio, offset):
    # |Y| < ratio X + offset carried through the iterations, truncation included
    sign = -1 if hyperbolic else 1
    for s in shifts:
        h = 2.0 ** -s
        slack = 0.0 if s == 0 else 1.0
        turned = max((ratio - h) / (1 + sign * h * ratio), 0.0)
        offset = max(offset * (1 - sign * turned * h) + slack * (1 + turned), h * slack)
        ratio = max(turned, h)
    return ratio, offset


def shift_sequences(iterations):
    if iterations == qrd.ITERATIONS:
        return qrd.CIRCULAR_SHIFTS, qrd.HYPERBOLIC_SHIFTS
    hyperbolic = []
    shift = 1
    repeat = 4
    while len(hyperbolic) < iterations:
        hyperbolic.append(shift)
        if shift == repeat and len(hyperbolic) < iterations:
            hyperbolic.append(shift)
            repeat = 3 * repeat + 1
        shift += 1
    return tuple(range(iterations)), tuple(hyperbolic)


class Arithmetic:
    def __init__(self, bands, iterations, lane_fraction, gain_shift):
        self.bands = bands
        self.lsb = 2.0 ** -lane_fraction
        circular, hyperbolic = shift_sequences(iterations)
        circular_gain = stage_gain(circular, False)
        hyperbolic_gain = stage_gain(hyperbolic, True)
        if gain_shift == qrd.GAIN_SHIFT and iterations == qrd.ITERATIONS:
            constants = qrd.GAIN_CIRCULAR, qrd.GAIN_HYPERBOLIC
        else:
            constants = round(2 ** gain_shift / circular_gain), round(2 ** gain_shift / hyperbolic_gain)
        self.multiplier_c = constants[0] / 2 ** gain_shift
        self.multiplier_h = constants[1] / 2 ** gain_shift
        self.gain_c = self.multiplier_c * circular_gain
        self.gain_h = self.multiplier_h * hyperbolic_gain

        self.beta_c = carried_error(circular, False, self.multiplier_c, 0.0)
        self.beta_h = carried_error(hyperbolic, True, self.multiplier_h, math.sqrt(2))

        # circular vectoring: |Y_1| <= X_1 after the exact first iteration
        self.ratio_c, offset = vectoring_residual(circular[1:], False, 1.0, 0.0)
        self.offset_c = self.multiplier_c * offset
        # hyperbolic vectoring: the pre-rotation leaves U'/V' in (1/4, 4), so |Y_0| <= 3/5 X_0 + 0.8
        self.ratio_h, offset = vectoring_residual(hyperbolic, True, 0.6, 0.8)
        self.offset_h = self.multiplier_h * offset
        diagonal = DIAGONAL_LIMIT / self.lsb + 1
        self.rho_c = self.ratio_c * diagonal + self.offset_c
        self.rho_h = self.ratio_h * diagonal + self.offset_h

        root = math.sqrt(bands * (bands + 1) / 2)
        self.update_error = (root * self.beta_c + self.rho_c) * self.lsb
        self.downdate_error = (root * self.beta_h + self.rho_h) * self.lsb
        self.rounding_error = root * WRITE_BACK_ERROR * self.lsb

    def pixel(self, d0, leverage, stationarity, inflation, downdate):
        n = self.bands
        if not downdate:
            leverage = 0.0
        spread_update = inflation * n * (1 + leverage)
        spread_downdate = inflation * (1 + (n - 1) * leverage) if downdate else 0.0
        downdate_error = self.downdate_error if downdate else 0.0

        cross = 2 * math.sqrt(stationarity) / d0 * (
            max(1.0, self.gain_c) * math.sqrt(spread_update) * self.update_error
            + max(1.0, self.gain_h) * math.sqrt(spread_downdate) * downdate_error
            + math.sqrt(inflation) * self.rounding_error)
        square = (self.update_error ** 2 + downdate_error ** 2 + self.rounding_error ** 2) / d0 ** 2
        gain = stationarity * (abs(self.gain_c ** 2 - 1) * spread_update + abs(self.gain_h ** 2 - 1) * spread_downdate)
        return cross + square + gain

    def describe(self):
        return [
            "gain error      circular %+.3e  hyperbolic %+.3e" % (self.gain_c - 1, self.gain_h - 1),
            "carried error   circular %.2f LSB  hyperbolic %.2f LSB (one column pair)" % (self.beta_c, self.beta_h),
            "vectoring rest  circular %.3g X + %.2f LSB  hyperbolic %.3g X + %.2f LSB" % (
                self.ratio_c, self.offset_c, self.ratio_h, self.offset_h),
            "factor error    update %.3e  downdate %.3e  write-back %.3e (2-norm, scaled units)" % (
                self.update_error, self.downdate_error, self.rounding_error),
        ]


# run of drift.py with the exact window alongside

def whitened(matrix, lower):
    half = np.linalg.solve(lower, matrix)
    return np.linalg.norm(np.linalg.solve(lower, half.T), 2)


def gram(factor):
    upper = np.triu(factor).astype(np.longdouble) / (1 << ENTRY_FRACTION)
    return upper.T @ upper


class Recorder:
    def __init__(self):
        self.windows = []
        self.local = []
        self.previous = []
        self.leverage = []
        self.downdated = []
        self.faults = 0
        self.diagonal = 0.0
        self.state = None

    def observe(self, block, values, leaving, warm, before, result):
        n = block.bands
        if self.state is None:
            d0 = block.d0 / (1 << ENTRY_FRACTION)
            self.state = dict(sums=np.zeros((n, n), dtype=np.int64), base=np.longdouble(d0) ** 2 * np.eye(n),
                              gram=gram(before))
        self.state["sums"] += np.outer(values, values) - np.outer(leaving, leaving)
        window = self.state["base"] + self.state["sums"].astype(np.longdouble) / BAND_SCALE ** 2
        lower = np.linalg.cholesky(window.astype(np.float64))

        x = values.astype(np.longdouble) / BAND_SCALE
        y = leaving.astype(np.longdouble) / BAND_SCALE
        old = self.state["gram"]
        new = gram(block.factor)
        local = new - old - np.outer(x, x) + np.outer(y, y)
        error = old - (window - np.outer(x, x) + np.outer(y, y))
        self.state["gram"] = new

        self.windows.append(window.astype(np.float64))
        self.local.append(whitened(local.astype(np.float64), lower))
        self.previous.append(whitened(error.astype(np.float64), lower))
        self.leverage.append(float(np.sum(np.linalg.solve(lower, y.astype(np.float64)) ** 2)))
        self.downdated.append(not warm)
        self.faults += int(result["fault"])
        self.diagonal = max(self.diagonal, float(np.abs(np.diag(block.factor)).max()) / (1 << ENTRY_FRACTION))

    def wrap(self, method):
        recorder = self

        def pixel(block, bands, trace=False):
            values = np.array(bands, dtype=np.int64)
            leaving = block.window[block.count % qrd.WINDOW].copy()
            warm = block.warm
            before = block.factor.copy()
            result = method(block, bands, trace)
            recorder.observe(block, values, leaving, warm, before, result)
            return result

        return pixel


def run_drift(arguments):
    recorder = Recorder()
    original = qrd.Block.pixel
    argv = sys.argv
    output = io.StringIO()
    qrd.Block.pixel = recorder.wrap(original)
    sys.argv = ["drift.py"] + arguments
    counters = qrd.track()
    try:
        with contextlib.redirect_stdout(output):
            status = drift.main()
    finally:
        qrd.Block.pixel = original
        sys.argv = argv
        qrd.track(False)
    rows = []
    for line in output.getvalue().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            rows.append((int(fields[0]), float(fields[3])))
    return status, output.getvalue(), rows, recorder, counters


def stationarity(windows, last):
    # largest eigenvalue of A_T^-1 A_t over t <= T
    lower = np.linalg.cholesky(windows[last])
    inverse = np.linalg.inv(lower)
    stack = inverse @ np.array(windows[:last + 1]) @ inverse.T
    return float(np.linalg.eigvalsh(stack)[:, -1].max())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bands", type=int, default=48)
    parser.add_argument("--pixels", type=int, default=4096)
    parser.add_argument("--every", type=int, default=512)
    parser.add_argument("--d0", type=float, default=16.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--leverage", type=float, default=0.5, help="assumed bound on y' A^-1 y of a leaving pixel")
    parser.add_argument("--stationarity", type=float, default=4.0, help="assumed bound on A_t <= k A_T over the run")
    parser.add_argument("--drift-limit", type=float, default=0.1, help="assumed bound on the whitened drift")
    parser.add_argument("--iterations", type=int, default=qrd.ITERATIONS)
    parser.add_argument("--lane-fraction", type=int, default=ENTRY_FRACTION + qrd.ENTRY_SHIFT)
    parser.add_argument("--gain-shift", type=int, default=qrd.GAIN_SHIFT)
    args = parser.parse_args()

    arithmetic = Arithmetic(args.bands, args.iterations, args.lane_fraction, args.gain_shift)
    inflation = (1 + args.drift_limit) / (1 - args.drift_limit)
    steady = arithmetic.pixel(args.d0, args.leverage, args.stationarity, inflation, True)
    warm = arithmetic.pixel(args.d0, args.leverage, args.stationarity, inflation, False)
    local_steady = arithmetic.pixel(args.d0, args.leverage, 1.0, inflation, True)
    local_warm = arithmetic.pixel(args.d0, args.leverage, 1.0, inflation, False)

    def accumulated(count):
        warm_count = min(count, qrd.WINDOW)
        return warm_count * warm + (count - warm_count) * steady

    proved = 0
    while accumulated(proved + 1) + local_steady <= args.drift_limit:
        proved += 1

    print("bands %d, d0 %.1f, %d iterations, lane fraction %d, gain shift %d" % (
        args.bands, args.d0, args.iterations, args.lane_fraction, args.gain_shift))
    for line in arithmetic.describe():
        print(line)
    print("assumed         leverage %.3g  stationarity %.3g  drift %.3g" % (
        args.leverage, args.stationarity, args.drift_limit))
    print("bound a pixel   %.3e after the window fills, %.3e before (own window %.3e)" % (
        steady, warm, local_steady))
    print("bound           %.3e at 4096 pixels, closes up to %d pixels" % (accumulated(4096), proved))
    print()

    failures = []
    drift_arguments = ["--bands", str(args.bands), "--pixels", str(args.pixels), "--every", str(args.every),
                       "--d0", str(args.d0), "--seed", str(args.seed)]
    try:
        status, text, rows, recorder, counters = run_drift(drift_arguments)
    except Exception as error:
        print("drift.py failed: %s: %s" % (type(error).__name__, error))
        return 1
    print(text, end="")
    if status:
        failures.append("drift.py returned %s" % status)
    if len(rows) != args.pixels // args.every or len(recorder.local) != args.pixels:
        failures.append("drift.py reported %d rows over %d pixels" % (len(rows), len(recorder.local)))

    # assumptions on this run
    # sat16 clamps only the result fields
    events = {name: count for name, count in counters.items() if name != "sat16" and count}
    if events:
        failures.append("range events in the lane or the banks: %s" % events)
    if recorder.faults:
        failures.append("%d faults" % recorder.faults)
    if recorder.diagonal >= DIAGONAL_LIMIT:
        failures.append("diagonal %.1f reaches the limit" % recorder.diagonal)
    leverage = max((v for v, d in zip(recorder.leverage, recorder.downdated) if d), default=0.0)
    if leverage > args.leverage:
        failures.append("leverage %.3g above the assumed %.3g" % (leverage, args.leverage))
    local_limits = [local_steady if d else local_warm for d in recorder.downdated]
    previous = max(p + b for p, b in zip(recorder.previous, local_limits)) if local_limits else 0.0
    if previous > args.drift_limit:
        failures.append("drift %.3g above the assumed %.3g" % (previous, args.drift_limit))
    excess = [(v / b, t + 1) for t, (v, b) in enumerate(zip(recorder.local, local_limits)) if v > b]
    if excess:
        failures.append("%d pixels above the bound for one pixel, worst %.3g times at pixel %d" % (
            len(excess), *max(excess)))

    print()
    print("run: diagonal below %.1f, leverage up to %.3g, drift before a pixel up to %.3g" % (
        recorder.diagonal, leverage, max(recorder.previous, default=0.0)))
    ratios = [v / b for v, b in zip(recorder.local, local_limits)]
    if ratios:
        print("one pixel: largest added drift %.3e, at most %.3g of its bound" % (max(recorder.local), max(ratios)))
    print("%8s %10s %12s %10s %10s" % ("pixels", "measured", "stationarity", "bound", "ratio"))
    for count, measured in rows:
        kappa = stationarity(recorder.windows, count - 1)
        bound = accumulated(count)
        print("%8d %10.3e %12.3f %10.3e %10.3g" % (count, measured, kappa, bound, bound / measured))
        if kappa > args.stationarity:
            failures.append("stationarity %.3g above the assumed %.3g at %d pixels" % (kappa, args.stationarity, count))
        if not measured <= bound:
            failures.append("measured %.3e above the bound %.3e at %d pixels" % (measured, bound, count))

    print()
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
