#!/usr/bin/env python3
"""Writes the vectors of the tile smoke test: operands, expected sums, downdate payloads and final bank images."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import qrd_model as qm  # noqa: E402


def write_hex(path, values, bits):
    mask = (1 << bits) - 1
    with open(path, "w") as f:
        for v in values:
            f.write("%0*x\n" % ((bits + 3) // 4, int(v) & mask))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bands", type=int, default=48)
    parser.add_argument("--pixels", type=int, default=5)
    parser.add_argument("--warm", type=int, default=2, help="pixels before the window is full")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--d0", type=int, default=3000,
                        help="initial diagonal in scaled units, low enough for faults and turned downdates with m > 0")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    n = args.bands
    d0 = args.d0 << 16
    signature = rng.integers(0, 1 << 16, n)

    block = qm.Block(n)
    block.commit(0x4000, d0, signature, start=True)
    block.window[:] = rng.integers(0, 1 << 16, (qm.WINDOW, n))
    block.count = qm.WINDOW - args.warm

    xs, ys, warm, sums, faults, payloads = [], [], [], [], [], []
    for _ in range(args.pixels):
        x = rng.integers(0, 1 << 16, n)
        ys.extend(block.window[block.count % qm.WINDOW])
        warm.append(int(block.warm))
        xs.extend(x)
        result = block.pixel(x, trace=True)
        payloads.extend(row["hyp_payload"] for row in result["rows"])
        sums.extend([result["wz"], result["zz"], result["ww"]])
        faults.append(int(result["fault"]))

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "x.hex"), xs, 16)
    write_hex(os.path.join(args.out, "y.hex"), ys, 16)
    write_hex(os.path.join(args.out, "sig.hex"), signature, 16)
    write_hex(os.path.join(args.out, "warm.hex"), warm, 1)
    write_hex(os.path.join(args.out, "sums.hex"), sums, 64)
    write_hex(os.path.join(args.out, "fault.hex"), faults, 1)
    write_hex(os.path.join(args.out, "hyp.hex"), payloads, 32)
    write_hex(os.path.join(args.out, "d0.hex"), [d0], 32)
    turned = [p for p in payloads if p >> 31]
    shifted = [p for p in turned if (p >> 24) & 31]
    print("pixels %d, warm %d, faults %d, turned downdates %d (%d with m > 0)"
          % (args.pixels, sum(warm), sum(faults), len(turned), len(shifted)))
    banks = []
    for tile in range(8):
        banks.extend(block.bank_image(tile))
    write_hex(os.path.join(args.out, "bank.hex"), banks, 32)


if __name__ == "__main__":
    main()
