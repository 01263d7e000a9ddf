#!/usr/bin/env python3
"""Long run of the pixel model on a steady scene, measuring how far the factor drifts from the window covariance."""

import argparse
import sys
import time

import numpy as np

import qrd_model as qrd


def scene(rng, bands, endmembers=5, level=8000, noise=100):
    spectra = rng.uniform(0.2, 1.0, (endmembers, bands)) * level
    smooth = np.cumsum(rng.normal(0, 1, (endmembers, bands)), axis=1)
    spectra *= 1 + 0.1 * smooth / np.abs(smooth).max()

    def pixel():
        abundances = rng.dirichlet(np.ones(endmembers))
        value = abundances @ spectra + rng.normal(0, noise, bands)
        return np.clip(np.rint(value), 0, 65535).astype(np.int64)

    return pixel, spectra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bands", type=int, default=48)
    parser.add_argument("--seconds", type=float, default=300)
    parser.add_argument("--pixels", type=int, default=0, help="run exactly this many pixels in place of --seconds")
    parser.add_argument("--every", type=int, default=2000)
    parser.add_argument("--d0", type=float, default=16.0, help="initial diagonal in scaled units")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    pixel, spectra = scene(rng, args.bands)
    block = qrd.Block(args.bands)
    d0 = int(round(args.d0 * 65536))
    block.commit(tau=int(0.5 * 65536), d0=d0, sig=np.rint(spectra[0]).astype(np.int64))
    window = np.zeros((qrd.WINDOW, args.bands))

    print("bands %d, d0 %.1f, seed %d, report every %d pixels" % (args.bands, args.d0, args.seed, args.every))
    print("%8s %10s %10s %10s %10s %10s %7s %9s" % ("pixels", "max rel", "frob rel", "whitened", "min diag",
                                                      "cond", "faults", "ms/pixel"))
    begin = time.time()
    mark = begin
    faults = 0
    count = 0
    while (count < args.pixels) if args.pixels else (time.time() - begin < args.seconds or count % args.every):
        value = pixel()
        result = block.pixel(value)
        window[count % qrd.WINDOW] = value
        faults += result["fault"]
        count += 1
        if count % args.every == 0:
            scaled = window / 64
            exact = (d0 / 65536) ** 2 * np.eye(args.bands) + scaled.T @ scaled
            r = np.triu(block.factor) / 65536
            error = r.T @ r - exact
            # error in the metric of the exact covariance, which is what the whitening in ACE sees
            lower = np.linalg.cholesky(exact)
            half = np.linalg.solve(lower, error)
            whitened = np.linalg.norm(np.linalg.solve(lower, half.T), 2)
            now = time.time()
            print("%8d %10.3e %10.3e %10.3e %10.4f %10.3g %7d %9.1f" % (
                count, np.abs(error).max() / np.abs(exact).max(), np.linalg.norm(error) / np.linalg.norm(exact),
                whitened, np.diag(r).min(), np.linalg.cond(exact), faults, 1000 * (now - mark) / args.every),
                flush=True)
            mark = now
    return 0


if __name__ == "__main__":
    sys.exit(main())
